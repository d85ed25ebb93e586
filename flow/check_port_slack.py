#!/usr/bin/env python3
"""Port slack of a constraints view against its source"""

import argparse
import csv
import math
import sys

COLUMNS = ["port", "direction", "check", "slack_ps", "other_end"]


def read_table(path):
    with open(path, newline="") as handle:
        reader = csv.DictReader(handle, delimiter="\t")
        if reader.fieldnames != COLUMNS:
            raise ValueError(f"{path}: columns {reader.fieldnames}, expected {COLUMNS}")
        table = {}
        for row in reader:
            key = (row["port"], row["check"])
            if key in table:
                raise ValueError(f"{path}: {row['port']} {row['check']} appears twice")
            table[key] = row
    if not table:
        raise ValueError(f"{path}: no rows")
    return table


def slack(row, path):
    value = float(row["slack_ps"])
    if not math.isfinite(value):
        raise ValueError(f"{path}: {row['port']} {row['check']} has no slack ({row['slack_ps']})")
    return value


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--source", required=True, help="slack table timed with the source constraints")
    parser.add_argument("--view", required=True, help="slack table timed with the view")
    parser.add_argument("--tolerance-ps", type=float, required=True)
    parser.add_argument("--label", default="")
    args = parser.parse_args()

    try:
        source = read_table(args.source)
        view = read_table(args.view)
        if source.keys() != view.keys():
            raise ValueError(f"the tables time different ports: {sorted(source.keys() ^ view.keys())}")
        failed = 0
        print(f"check_port_slack: {args.label} port, check, source slack, view slack, difference (ps)")
        for key, row in source.items():
            expected = slack(row, args.source)
            found = slack(view[key], args.view)
            difference = found - expected
            verdict = "ok" if abs(difference) <= args.tolerance_ps else "FAIL"
            failed += verdict == "FAIL"
            print(f"check_port_slack: {verdict} {key[0]} {key[1]} {expected:.3f} {found:.3f} {difference:+.3f}")
    except (OSError, ValueError, KeyError) as error:
        print(f"check_port_slack: FAIL {args.label} {error}")
        return 1

    if failed:
        print(f"check_port_slack: FAIL {args.label} {failed} of {len(source)} checks off by more than {args.tolerance_ps} ps")
        return 1
    print(f"check_port_slack: pass {args.label} {len(source)} checks within {args.tolerance_ps} ps")
    return 0


if __name__ == "__main__":
    sys.exit(main())
