#!/usr/bin/env python3
"""Copy of a netlist with two scan inputs of one chain swapped"""

import argparse
import csv
import re
import sys


def verilog_name(name):
    if re.fullmatch(r"[A-Za-z_][\w$]*", name):
        return name
    return "\\" + name + " "


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--chains", required=True)
    parser.add_argument("--chain", type=int, required=True)
    parser.add_argument("--positions", type=int, nargs=2, required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    # Find the two flip-flops in the order table
    with open(args.chains, newline="") as handle:
        order = {(int(row["chain"]), int(row["position"])): row["instance"].replace("\\", "")
                 for row in csv.DictReader(handle, delimiter="\t")}
    positions = sorted(args.positions)
    names = [order.get((args.chain, position)) for position in positions]
    if None in names:
        print(f"scan break: FAIL chain {args.chain} has no positions {positions}")
        return 1
    with open(args.netlist) as handle:
        text = handle.read()

    # Swap the nets on their SI pins
    spans = []
    for name in names:
        statement = re.search(r"^\s*\w+\s+" + re.escape(verilog_name(name)) + r"\s*\((.*?)\);", text, re.S | re.M)
        if statement is None:
            print(f"scan break: FAIL no instance {name} in {args.netlist}")
            return 1
        pin = re.compile(r"\.SI\(([^)]*)\)").search(text, statement.start(1), statement.end(1))
        if pin is None:
            print(f"scan break: FAIL {name} has no SI pin")
            return 1
        spans.append(pin)
    first, second = sorted(spans, key=lambda match: match.start())
    text = (text[:first.start(1)] + second.group(1) + text[first.end(1):second.start(1)] + first.group(1)
            + text[second.end(1):])
    with open(args.out, "w") as handle:
        handle.write(text)
    low, high = positions
    print(f"scan break: chain {args.chain}, SI of positions {low} ({names[0]}) and {high} ({names[1]}) swapped, "
          f"so the chain is {high - low} flip-flops shorter; written to {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
