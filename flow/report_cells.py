#!/usr/bin/env python3
"""Threshold mix and placed utilization of a routed level"""

import argparse
import glob
import os
import re
import sys

from check_plan import read_def, read_macro_sizes, statements

SLVT_LIMIT = 25.0
UTILIZATION_BAND = (51.0, 53.0)
KEEP_OUT_SHARE = 0.30
FLAVOURS = {"R": "RVT", "L": "LVT", "SL": "SLVT"}
PHYSICAL_ONLY = ("FILLER", "DECAP", "TAPCELL")


def physical_only(master):
    return master.startswith(PHYSICAL_ONLY)


def count_flavours(def_file):
    with open(def_file) as handle:
        text = handle.read()
    counts = {"logic": {name: 0 for name in FLAVOURS.values()},
              "physical": {name: 0 for name in FLAVOURS.values()},
              "kinds": {prefix: 0 for prefix in PHYSICAL_ONLY}, "macros": {}}

    # Sort each instance by its master's suffix
    for entry in statements(text, "COMPONENTS"):
        master = entry.split()[1]
        match = re.search(r"_ASAP7_75t_(R|L|SL)$", master)
        if not match:
            counts["macros"][master] = counts["macros"].get(master, 0) + 1
            continue
        flavour = FLAVOURS[match.group(1)]
        if physical_only(master):
            counts["physical"][flavour] += 1
            counts["kinds"][next(p for p in PHYSICAL_ONLY if master.startswith(p))] += 1
        else:
            counts["logic"][flavour] += 1
    return counts


def check_flavours(counts, report):
    logic = counts["logic"]
    physical = counts["physical"]
    cells = sum(logic.values())
    extra = sum(physical.values())
    if cells == 0:
        raise ValueError("no standard cells with an _R, _L or _SL master in COMPONENTS")
    print("cells by threshold, physical-only cells (fillers, decaps, taps) not counted: "
          + ", ".join(f"{name} {logic[name]}" for name in FLAVOURS.values()) + f", total {cells}", flush=True)
    print(f"physical-only cells, not counted: {extra} ("
          + ", ".join(f"{kind.lower()} {number}" for kind, number in counts["kinds"].items()) + "; "
          + ", ".join(f"{name} {physical[name]}" for name in FLAVOURS.values()) + ")", flush=True)
    if counts["macros"]:
        print("macros, not counted: " + ", ".join(f"{master} {number}"
                                                 for master, number in sorted(counts["macros"].items())), flush=True)

    # Judge the share of the logic cells alone
    share = 100.0 * logic["SLVT"] / cells
    with_physical = 100.0 * (logic["SLVT"] + physical["SLVT"]) / (cells + extra)
    report.check("SLVT share", share <= SLVT_LIMIT,
                 f"{share:.1f}% ({logic['SLVT']} of {cells} cells; {with_physical:.1f}% with the "
                 f"{extra} physical-only cells), limit {SLVT_LIMIT:.0f}%")


def find_keep_out(layout):
    rows = layout["rows"]
    if not rows:
        raise ValueError("no rows in the DEF")
    core = (min(r[0] for r in rows), min(r[1] for r in rows), max(r[2] for r in rows), max(r[3] for r in rows))
    placement = [box for layer, box in layout["blockages"] if layer == "PLACEMENT"]
    if len(placement) != 1:
        raise ValueError(f"{len(placement)} placement blockages, expected the keep-out alone")
    keep = placement[0]

    # Check that the blockage is the keep-out of the floorplan
    die = layout["die"]
    width_share = (core[2] - keep[0]) / (core[2] - core[0])
    height_share = (core[3] - keep[1]) / (core[3] - core[1])
    in_corner = abs(keep[2] - die[2]) < 1e-3 and abs(keep[3] - die[3]) < 1e-3
    if not in_corner or abs(width_share - KEEP_OUT_SHARE) > 0.01 or abs(height_share - KEEP_OUT_SHARE) > 0.01:
        raise ValueError(f"placement blockage ({keep[0]:.3f}, {keep[1]:.3f}) ({keep[2]:.3f}, {keep[3]:.3f}) is not "
                         f"the northeast {100 * KEEP_OUT_SHARE:.0f}% by {100 * KEEP_OUT_SHARE:.0f}% keep-out")
    print(f"keep-out from ({keep[0]:.3f}, {keep[1]:.3f}) to the northeast corner, {100 * width_share:.1f}% "
          f"by {100 * height_share:.1f}% of the core", flush=True)
    return core, keep


def check_utilization(layout, report):
    core, keep = find_keep_out(layout)

    # Sum the placed area of the logic cells and taps, as the specification counts utilization
    area = 0.0
    cells = 0
    for master, box in layout["cells"].values():
        tap = master.startswith("TAPCELL")
        if not tap and (physical_only(master) or not re.search(r"_ASAP7_75t_(R|L|SL)$", master)):
            continue
        if box is None:
            raise ValueError(f"unplaced cell of {master}")
        area += (box[2] - box[0]) * (box[3] - box[1])
        cells += 1

    # Take the keep-out off the core
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    blocked = max(0.0, min(core[2], keep[2]) - keep[0]) * max(0.0, min(core[3], keep[3]) - keep[1])
    free = core_area - blocked
    utilization = 100.0 * area / free
    low, high = UTILIZATION_BAND
    report.check("utilization", low <= utilization <= high,
                 f"{utilization:.1f}% of the core less the keep-out ({area:.1f} of {free:.1f} um2, {cells} cells "
                 f"and taps without fillers and decaps; {100 * area / core_area:.1f}% of the whole core), "
                 f"band {low:.0f}% to {high:.0f}%")


class Report:
    def __init__(self):
        self.failures = 0

    def check(self, name, passed, detail):
        print(f"{'PASS' if passed else 'FAIL'} {name}: {detail}", flush=True)
        if not passed:
            self.failures += 1


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True, help="final DEF of the level")
    parser.add_argument("--utilization", action="store_true", help="also check the tile's placed utilization")
    parser.add_argument("--lef", nargs="*", help="cell LEF files (default: the platform's three thresholds)")
    args = parser.parse_args()

    lef_files = args.lef or sorted(glob.glob(os.path.join(
        os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7/lef/asap7sc7p5t_28_*_1x_220121a.lef")))
    report = Report()
    try:
        print(f"report_cells: counting cells in {args.def_file}", flush=True)
        check_flavours(count_flavours(args.def_file), report)
        if args.utilization:
            print(f"report_cells: reading cell sizes from {len(lef_files)} LEF files", flush=True)
            check_utilization(read_def(args.def_file, read_macro_sizes(lef_files)), report)
    except (OSError, ValueError, KeyError, AttributeError, IndexError) as error:
        print(f"FAIL cannot check: {error}", flush=True)
        return 2
    print(f"report_cells: {report.failures} failed" if report.failures else "report_cells: all checks passed",
          flush=True)
    return 1 if report.failures else 0


if __name__ == "__main__":
    sys.exit(main())
