#!/usr/bin/env python3
"""IR drop map by rail"""

import argparse
import csv
import os
import re
import sys

import matplotlib

matplotlib.use("Agg")
import matplotlib.pyplot as plt  # noqa: E402
from mpl_toolkits.axes_grid1 import make_axes_locatable  # noqa: E402
import numpy as np  # noqa: E402

SUPPLY = 0.7
RAILS = {"VDD": SUPPLY, "VSS": 0.0}
COLUMNS = ["Instance", "Terminal", "Layer", "X location", "Y location", "Voltage"]
BINS_LONG_SIDE = 120
BINS_SHORT_SIDE = 60


def read_die(def_file):
    units = None
    with open(def_file) as handle:
        for line in handle:
            match = re.match(r"UNITS DISTANCE MICRONS (\d+)", line)
            if match:
                units = int(match.group(1))
            match = re.match(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", line)
            if match:
                if units is None:
                    raise ValueError(f"{def_file}: DIEAREA before UNITS")
                return [int(value) / units for value in match.groups()]
    raise ValueError(f"{def_file}: no DIEAREA")


def read_voltages(path):
    """x and y in um and the voltage at each terminal."""
    points = []
    with open(path, newline="") as handle:
        rows = csv.reader(handle)
        header = next(rows, None)
        if header != COLUMNS:
            raise ValueError(f"{path}: header {header}, expected {','.join(COLUMNS)}")
        for row in rows:
            if len(row) != len(COLUMNS):
                raise ValueError(f"{path} line {rows.line_num}: {len(row)} fields, expected {len(COLUMNS)}")
            try:
                points.append((float(row[3]), float(row[4]), float(row[5])))
            except ValueError:
                raise ValueError(f"{path} line {rows.line_num}: cannot read {row[3:]}") from None
    if not points:
        raise ValueError(f"{path}: no terminals")
    return np.array(points)


def draw(rail, points, die, source, title_name, png):
    x, y, volts = points.T

    # Refuse terminals off the die
    outside = (x < die[0] - 0.01) | (x > die[2] + 0.01) | (y < die[1] - 0.01) | (y > die[3] + 0.01)
    if outside.any():
        raise ValueError(f"{int(outside.sum())} {rail} terminals lie outside the die, so the DEF is not this layout's")

    # Measure the drop from the rail's nominal level
    drop = np.abs(volts - RAILS[rail]) * 1000.0
    worst = int(np.argmax(drop))

    # Keep the largest drop in each bin
    width, height = die[2] - die[0], die[3] - die[1]
    step = min(max(width, height) / BINS_LONG_SIDE, min(width, height) / BINS_SHORT_SIDE)
    columns, rows = int(np.ceil(width / step)), int(np.ceil(height / step))
    column = np.clip(((x - die[0]) / step).astype(int), 0, columns - 1)
    row = np.clip(((y - die[1]) / step).astype(int), 0, rows - 1)
    grid = np.full(rows * columns, -np.inf)
    np.fmax.at(grid, row * columns + column, drop)
    grid = np.where(np.isinf(grid), np.nan, grid).reshape(rows, columns)

    # Draw the map, the die and the worst terminal
    figure, axes = plt.subplots(figsize=(12, max(4.0, 12 * height / width + 1.5)), dpi=120)
    image = axes.imshow(grid, origin="lower", extent=(die[0], die[0] + columns * step, die[1], die[1] + rows * step),
                        cmap="inferno", interpolation="nearest", vmin=0.0, vmax=max(drop[worst], 1e-6))
    axes.add_patch(plt.Rectangle((die[0], die[1]), width, height, fill=False, edgecolor="black", linewidth=1.2))
    axes.plot(x[worst], y[worst], marker="x", markersize=12, markeredgewidth=2.5, color="cyan")
    axes.annotate(f"{drop[worst]:.2f} mV", (x[worst], y[worst]), xytext=(8, 8), textcoords="offset points",
                  color="cyan", fontsize=10, fontweight="bold", bbox={"facecolor": "black", "edgecolor": "none"})
    axes.set_xlim(die[0] - 0.02 * width, die[2] + 0.02 * width)
    axes.set_ylim(die[1] - 0.02 * height, die[3] + 0.02 * height)
    axes.set_aspect("equal")
    axes.set_xlabel("x (um)")
    axes.set_ylabel("y (um)")
    axes.set_title(f"{title_name} {rail} IR drop, worst {drop[worst]:.2f} mV ({drop[worst] / SUPPLY / 10:.2f}% of "
                   f"{SUPPLY} V) at ({x[worst]:.1f}, {y[worst]:.1f}) um\n{source}", fontsize=10)

    # Label the bar in mV and in percent of the supply
    bar_axes = make_axes_locatable(axes).append_axes("right", size=0.2, pad=0.9)
    bar = figure.colorbar(image, cax=bar_axes)
    bar.set_label("drop (mV)")
    percent = bar.ax.secondary_yaxis("left", functions=(lambda mv: mv / SUPPLY / 10, lambda pct: pct * SUPPLY * 10))
    percent.set_ylabel(f"% of {SUPPLY} V")
    figure.tight_layout()
    figure.savefig(png, bbox_inches="tight")
    plt.close(figure)
    return drop[worst], x[worst], y[worst], len(drop)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--ir", required=True, help="folder with VDD.voltage.csv and VSS.voltage.csv")
    parser.add_argument("--def", dest="def_file", required=True, help="DEF that gives the die outline")
    parser.add_argument("--name", required=True, help="design name for titles and file names")
    parser.add_argument("--source", help="run folder named in the title (default: the parent of --ir)")
    parser.add_argument("--out", required=True, help="folder for the pictures")
    args = parser.parse_args()

    source = args.source or os.path.dirname(os.path.normpath(args.ir))
    try:
        die = read_die(args.def_file)
        print(f"ir_map: die ({die[0]:.2f}, {die[1]:.2f}) to ({die[2]:.2f}, {die[3]:.2f}) um from {args.def_file}",
              flush=True)
        os.makedirs(args.out, exist_ok=True)
        for rail in RAILS:
            path = os.path.join(args.ir, f"{rail}.voltage.csv")
            print(f"ir_map: reading {path}", flush=True)
            points = read_voltages(path)
            png = os.path.join(args.out, f"{args.name}_{rail}_ir.png")
            worst, x, y, count = draw(rail, points, die, source, args.name, png)
            print(f"ir_map: {rail} worst drop {worst:.2f} mV ({worst / SUPPLY / 10:.2f}% of {SUPPLY} V) at "
                  f"({x:.2f}, {y:.2f}) um over {count} terminals, map in {png}", flush=True)
    except (OSError, ValueError, StopIteration) as error:
        print(f"ir_map: FAIL {error}", flush=True)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
