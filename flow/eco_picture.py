#!/usr/bin/env python3
"""Cells of an area before and after an ECO"""

import argparse
import re
import sys

import matplotlib

matplotlib.use("Agg")
import matplotlib.pyplot as plt  # noqa: E402
from matplotlib.patches import Rectangle  # noqa: E402


def cell_sizes(lef_paths):
    sizes = {}
    for path in lef_paths:
        macro = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    macro = words[1]
                elif macro and len(words) >= 4 and words[0] == "SIZE":
                    sizes[macro] = (float(words[1]), float(words[3]))
    return sizes


def placed_cells(path, area, sizes):
    x0, y0, x1, y1 = area
    cells = {}
    units = 1000.0
    inside = False
    pattern = re.compile(r"^\s*-\s+(\S+)\s+(\S+)\s.*?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)")
    with open(path) as handle:
        for line in handle:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = float(line.split()[3])
            elif line.startswith("COMPONENTS"):
                inside = True
            elif line.startswith("END COMPONENTS"):
                break
            elif inside:
                found = pattern.match(line)
                if not found:
                    continue
                name, master, x, y = found.groups()
                x, y = int(x) / units, int(y) / units
                width, height = sizes.get(master, (0.0, 0.0))
                if x + width > x0 and x < x1 and y + height > y0 and y < y1:
                    cells[name] = (master, x, y, width, height)
    if not inside:
        sys.exit(f"eco_picture: FAIL {path} has no COMPONENTS section")
    return cells


def draw(axis, cells, other, title, marked, area):
    for name, (master, x, y, width, height) in cells.items():
        if re.match(r"(FILLER|DECAP|TAPCELL)", master):
            color = "#e6e6e6"
        elif name not in other:
            color = marked
        else:
            color = "#8da0b6"
        axis.add_patch(Rectangle((x, y), width, height, facecolor=color, edgecolor="#404040", linewidth=0.2))
    axis.set_xlim(area[0], area[2])
    axis.set_ylim(area[1], area[3])
    axis.set_aspect("equal")
    axis.set_title(title, fontsize=9)
    axis.set_xlabel("x (um)")
    axis.set_ylabel("y (um)")


def main():
    parser = argparse.ArgumentParser(description="Draw an area's cells before and after an ECO")
    parser.add_argument("before")
    parser.add_argument("after")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--area", nargs=4, type=float, required=True, metavar=("X0", "Y0", "X1", "Y1"))
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    sizes = cell_sizes(args.lef)
    before = placed_cells(args.before, args.area, sizes)
    after = placed_cells(args.after, args.area, sizes)
    removed = [name for name in before if name not in after and not re.match(r"(FILLER|DECAP)", before[name][0])]
    added = [name for name in after if name not in before and not re.match(r"(FILLER|DECAP)", after[name][0])]
    moved = [name for name in before if name in after and before[name][1:3] != after[name][1:3]]
    figure, axes = plt.subplots(2, 1, figsize=(12, 5.5))
    draw(axes[0], before, after, f"Release 1.2: {len(removed)} cells (red) removed by the ECO", "#d62728", args.area)
    draw(axes[1], after, before, f"ECO 1: {len(added)} cells (green) added, {len(moved)} start cells moved", "#2ca02c",
         args.area)
    figure.tight_layout()
    figure.savefig(args.out, dpi=150)
    print(f"eco_picture: {len(removed)} removed, {len(added)} added, {len(moved)} moved in the area; wrote {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
