#!/usr/bin/env python3
"""Combined static IR drop of tile and quadrant"""

import argparse
import json
import re
import sys

RAILS = ("VDD", "VSS")
POWER_SCALE = 1.2
LIMIT_PCT = 3.0
DROP_TEXT = re.compile(r"^\s*(-?\d+(?:\.\d+)?(?:[eE][-+]?\d+)?) %")


class Unreadable(Exception):
    pass


def read_drops(path):
    """Drop per rail in percent of the supply, and the status of each item, from a sign-off report."""
    try:
        with open(path) as handle:
            report = json.load(handle)
    except OSError as error:
        raise Unreadable(f"{path}: cannot open the report ({error.strerror})") from None
    except json.JSONDecodeError as error:
        raise Unreadable(f"{path}: not JSON ({error})") from None

    # Find the ir check
    checks = report.get("checks") if isinstance(report, dict) else None
    if not isinstance(checks, dict):
        raise Unreadable(f"{path}: no 'checks' object")
    check = checks.get("ir")
    if check is None:
        not_run = " (listed as not run)" if "ir" in report.get("not_run", []) else ""
        raise Unreadable(f"{path}: no ir check{not_run}")
    items = check.get("items") if isinstance(check, dict) else None
    if not isinstance(items, list):
        raise Unreadable(f"{path}: the ir check has no 'items' list")

    # Read each rail's drop from its item's text
    drops = {}
    for rail in RAILS:
        found = [item for item in items if isinstance(item, dict) and item.get("name") == f"drop/{rail}"]
        if not found:
            errors = [f"{item.get('name')}: {item.get('text')}" for item in items
                      if isinstance(item, dict) and item.get("status") == "error"]
            reason = f", and the check reports {'; '.join(errors)}" if errors else ""
            raise Unreadable(f"{path}: the ir check has no item drop/{rail}{reason}")
        if len(found) > 1:
            raise Unreadable(f"{path}: the ir check has {len(found)} items drop/{rail}")
        text = found[0].get("text")
        match = DROP_TEXT.match(text) if isinstance(text, str) else None
        if not match:
            raise Unreadable(f"{path}: item drop/{rail} gives no drop in percent: {text!r}")
        drops[rail] = (float(match.group(1)), found[0].get("status", "?"))
    return drops


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--tile", default="build/signoff/ecc_tile.full/report.json",
                        help="the tile's sign-off report.json")
    parser.add_argument("--quadrant", default="build/signoff/ecc_quadrant.full/report.json",
                        help="the quadrant's sign-off report.json")
    args = parser.parse_args()

    # Read both levels
    levels = {}
    for level, path in (("tile", args.tile), ("quadrant", args.quadrant)):
        print(f"ir_combined: reading the {level}'s drop from {path}")
        try:
            levels[level] = read_drops(path)
        except Unreadable as error:
            print(f"ir_combined: ERROR {error}")
            return 2

    # Add the drops and scale them to 1.2 times the power
    print()
    print(f"Static IR drop in % of the supply, summed over both levels, at {POWER_SCALE} times the workload's power")
    print(f"{'rail':<5} {'tile':>7} {'quadrant':>9} {'sum':>7} {f'{POWER_SCALE} x sum':>9} {'limit':>6}  result")
    over = []
    for rail in RAILS:
        tile, quadrant = levels["tile"][rail][0], levels["quadrant"][rail][0]
        total = tile + quadrant
        scaled = total * POWER_SCALE
        result = "pass" if scaled <= LIMIT_PCT else "FAIL"
        if result == "FAIL":
            over.append(f"{rail} {scaled:.3f}%")
        print(f"{rail:<5} {tile:>7.3f} {quadrant:>9.3f} {total:>7.3f} {scaled:>9.3f} {LIMIT_PCT:>6.2f}  {result}")
    print()

    # Note a level that misses its own bar
    for level, drops in levels.items():
        for rail, (_, status) in drops.items():
            if status != "pass":
                print(f"ir_combined: note: the {level}'s own item drop/{rail} says {status}")

    if over:
        print(f"ir_combined: FAIL {', '.join(over)} at {POWER_SCALE} times the power, over {LIMIT_PCT}%")
        return 1
    print(f"ir_combined: PASS both rails within {LIMIT_PCT}% at {POWER_SCALE} times the power")
    return 0


if __name__ == "__main__":
    sys.exit(main())
