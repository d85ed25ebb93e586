#!/usr/bin/env python3
"""Nets whose wiring an ECO changed, with the reason for each"""

import argparse
import hashlib
import re
import sys


def net_wiring(path):
    """Digest of each regular net's connections and wiring in a DEF."""
    nets = {}
    inside = False
    name = None
    text = []
    with open(path) as handle:
        for line in handle:
            if not inside:
                if re.match(r"^NETS \d+ ;", line):
                    inside = True
                continue
            if line.startswith("END NETS"):
                break
            stripped = line.strip()
            if stripped.startswith("- ") and name is None:
                name = stripped.split()[1]
                text = [stripped]
            elif name is not None:
                text.append(stripped)
            if name is not None and stripped.endswith(";"):
                body = " ".join(text)
                pins, _, wires = body.partition("+ ROUTED")
                nets[name] = (hashlib.sha256(pins.encode()).hexdigest(), hashlib.sha256(wires.encode()).hexdigest())
                name = None
    if not inside:
        raise SystemExit(f"eco_nets: FAIL {path} has no NETS section")
    return nets


def main():
    parser = argparse.ArgumentParser(description="Compare the nets of a start DEF and an ECO's DEF")
    parser.add_argument("start")
    parser.add_argument("eco")
    parser.add_argument("--touched", required=True, help="nets whose pins the edit changed, one a line")
    parser.add_argument("--out", required=True, help="table of rerouted nets")
    args = parser.parse_args()

    start = net_wiring(args.start)
    eco = net_wiring(args.eco)
    with open(args.touched) as handle:
        touched = {line.strip().replace("\\", "") for line in handle if line.strip()}
    print(f"eco_nets: {len(start)} nets in the start, {len(eco)} in the ECO")

    # Classify each net whose wiring or pins differ
    rows = []
    counts = {}
    for name in sorted(set(start) | set(eco)):
        plain = name.replace("\\", "")
        if name not in start:
            reason = "new net of the patch"
        elif name not in eco:
            reason = "removed with the gates that nothing reads"
        elif start[name] == eco[name]:
            continue
        elif plain in touched:
            reason = "pins changed by the patch"
        elif start[name][0] != eco[name][0]:
            reason = "pins changed by the patch"
        else:
            reason = "not touched by the patch: moved aside by the router to reach the new pins"
        counts[reason] = counts.get(reason, 0) + 1
        rows.append((plain, reason))
    with open(args.out, "w") as handle:
        handle.write("net\treason\n")
        for name, reason in rows:
            handle.write(f"{name}\t{reason}\n")
    for reason, count in sorted(counts.items(), key=lambda item: -item[1]):
        print(f"eco_nets: {count:5d} {reason}")
    print(f"eco_nets: {len(rows)} nets changed, table in {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
