#!/usr/bin/env python3
"""Hold at the tiles' input pins after global routing against the routed reading

Compares the table of flow/grt_pin_hold.tcl (the layout tool's estimate after global routing) with the
view reading of the routed quadrant on sign-off's extraction (flow/pin_timing.tcl, the functional mode at
FF), pin by pin and edge by edge. A positive difference means that global routing read hold better than
the routed layout, which the repair's TILE_HOLD_ALLOWANCE has to cover. The allowance needed is the hold that sign-off is to keep
plus the largest difference of any single pin and edge; with --allowance the script fails where the
allowance given is smaller. Every input pin of the routed table must be found after
global routing; an unmatched or unreadable row fails.
"""

import argparse
import csv
import math
import sys


def key(tile, pin):
    return tile.replace("\\", ""), pin.replace("\\", "")


def number(text, where):
    if text == "none":
        return None
    try:
        return float(text)
    except ValueError:
        raise SystemExit(f"grt_hold_compare: FAIL {where}: unreadable value {text!r}")


def read(path, need):
    try:
        handle = open(path)
    except OSError as error:
        raise SystemExit(f"grt_hold_compare: FAIL {error}")
    with handle:
        reader = csv.DictReader(handle, delimiter="\t")
        if not reader.fieldnames or not need <= set(reader.fieldnames):
            raise SystemExit(f"grt_hold_compare: FAIL {path}: columns {reader.fieldnames}, need {sorted(need)}")
        return list(reader)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("grt", help="table of flow/grt_pin_hold.tcl")
    parser.add_argument("routed", help="view reading of flow/pin_timing.tcl, func at FF")
    parser.add_argument("--show", type=int, default=10, help="pins to list, worst first")
    parser.add_argument("--keep", type=float, default=5.0, help="hold that sign-off is to keep (ps)")
    parser.add_argument("--allowance", type=float, help="the repair's allowance (ps), failed if too small")
    args = parser.parse_args()

    grt = {}
    for line, row in enumerate(read(args.grt, {"tile", "pin", "edge", "hold"}), 2):
        grt[key(row["tile"], row["pin"]) + (row["edge"],)] = number(row["hold"], f"{args.grt}:{line}")
    if not grt:
        raise SystemExit(f"grt_hold_compare: FAIL {args.grt} has no rows")

    differences = []
    missing = []
    for line, row in enumerate(read(args.routed, {"tile", "pin", "direction", "edge", "hold"}), 2):
        if row["direction"] != "input":
            continue
        routed = number(row["hold"], f"{args.routed}:{line}")
        where = key(row["tile"], row["pin"]) + (row["edge"],)
        if where not in grt:
            missing.append(where)
            continue
        if routed is None or grt[where] is None:
            continue
        differences.append((grt[where] - routed, grt[where], routed, where))
    if missing:
        raise SystemExit(f"grt_hold_compare: FAIL {len(missing)} routed input pins not read after global routing, "
                         f"the first {'/'.join(missing[0])}")
    if not differences:
        raise SystemExit("grt_hold_compare: FAIL no pin was read in both tables")

    differences.sort(reverse=True)
    for difference, early, late, (tile, pin, edge) in differences[:args.show]:
        print(f"grt_hold_compare: {tile}/{pin} {edge}: global route {early:+.1f} ps, routed {late:+.1f} ps, "
              f"difference {difference:+.1f} ps")
    over = sum(1 for item in differences if item[0] > 0)
    print(f"grt_hold_compare: {len(differences)} pins and edges; global routing read {over} of them better, "
          f"by up to {differences[0][0]:+.1f} ps, and the least {differences[-1][0]:+.1f} ps")
    difference, early, late, (tile, pin, edge) = differences[0]
    needed = math.ceil(args.keep + max(0.0, difference) - 1e-9)
    print(f"grt_hold_compare: allowance needed: {args.keep:g} ps kept plus {max(0.0, difference):.1f} ps "
          f"({tile}/{pin} {edge}), rounded up: {needed} ps")
    if args.allowance is not None:
        if args.allowance < needed:
            print(f"grt_hold_compare: FAIL the repair's allowance of {args.allowance:g} ps is under the {needed} ps needed")
            return 1
        print(f"grt_hold_compare: pass, the repair's allowance of {args.allowance:g} ps covers the {needed} ps needed")
    return 0


if __name__ == "__main__":
    sys.exit(main())
