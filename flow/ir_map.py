#!/usr/bin/env python3
"""IR drop map by rail, drawn as SVG with the Python standard library alone"""

import argparse
import base64
import csv
import math
import os
import re
import struct
import sys
import zlib
from xml.sax.saxutils import escape

SUPPLY = 0.7
RAILS = {"VDD": SUPPLY, "VSS": 0.0}
COLUMNS = ["Instance", "Terminal", "Layer", "X location", "Y location", "Voltage"]
BINS_LONG_SIDE = 120
BINS_SHORT_SIDE = 60

# Colour scale from no drop (black) to the worst drop (pale yellow), linear between the anchors
SCALE = [(0.0, (0, 0, 0)), (0.25, (80, 20, 110)), (0.5, (190, 50, 100)), (0.75, (245, 130, 30)),
         (1.0, (255, 250, 160))]
EMPTY = (255, 255, 255)

# Page layout in SVG pixels
PLOT_WIDTH = 1000
MARGIN_LEFT = 80
MARGIN_TOP = 60
MARGIN_BOTTOM = 55
BAR_GAP = 90
BAR_WIDTH = 18
MARGIN_RIGHT = 80
FONT = 'font-family="DejaVu Sans, Arial, sans-serif"'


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


class Bins:
    """Largest drop in each square bin of the die, and the worst terminal."""

    def __init__(self, die):
        self.die = die
        width, height = die[2] - die[0], die[3] - die[1]
        self.step = min(max(width, height) / BINS_LONG_SIDE, min(width, height) / BINS_SHORT_SIDE)
        self.columns = max(1, math.ceil(width / self.step))
        self.rows = max(1, math.ceil(height / self.step))
        self.grid = [None] * (self.columns * self.rows)
        self.count = 0
        self.outside = 0
        self.worst = None

    def add(self, x, y, drop):
        die = self.die
        if x < die[0] - 0.01 or x > die[2] + 0.01 or y < die[1] - 0.01 or y > die[3] + 0.01:
            self.outside += 1
            return
        self.count += 1
        column = min(max(int((x - die[0]) / self.step), 0), self.columns - 1)
        row = min(max(int((y - die[1]) / self.step), 0), self.rows - 1)
        index = row * self.columns + column
        if self.grid[index] is None or drop > self.grid[index]:
            self.grid[index] = drop
        if self.worst is None or drop > self.worst[0]:
            self.worst = (drop, x, y)


def read_voltages(path, rail, bins):
    """Bin the drop from the rail's nominal level at each terminal."""
    with open(path, newline="") as handle:
        rows = csv.reader(handle)
        header = next(rows, None)
        if header != COLUMNS:
            raise ValueError(f"{path}: header {header}, expected {','.join(COLUMNS)}")
        for row in rows:
            if len(row) != len(COLUMNS):
                raise ValueError(f"{path} line {rows.line_num}: {len(row)} fields, expected {len(COLUMNS)}")
            try:
                x, y, volts = float(row[3]), float(row[4]), float(row[5])
            except ValueError:
                raise ValueError(f"{path} line {rows.line_num}: cannot read {row[3:]}") from None
            if not all(math.isfinite(value) for value in (x, y, volts)):
                raise ValueError(f"{path} line {rows.line_num}: cannot read {row[3:]}")
            bins.add(x, y, abs(volts - RAILS[rail]) * 1000.0)
    if bins.outside:
        raise ValueError(f"{bins.outside} {rail} terminals lie outside the die, so the DEF is not this layout's")
    if not bins.count:
        raise ValueError(f"{path}: no terminals")


def colour(fraction):
    fraction = min(max(fraction, 0.0), 1.0)
    for (low, low_rgb), (high, high_rgb) in zip(SCALE, SCALE[1:]):
        if fraction <= high:
            share = (fraction - low) / (high - low)
            return tuple(round(a + (b - a) * share) for a, b in zip(low_rgb, high_rgb))
    return SCALE[-1][1]


def png(width, height, pixel_rows):
    """PNG file of 8-bit RGB rows, top row first."""
    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)

    raw = b"".join(b"\x00" + bytes(row) for row in pixel_rows)
    header = struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)
    return b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", header) + chunk(b"IDAT", zlib.compress(raw, 9)) + chunk(b"IEND", b"")


def raster(bins, top, scale):
    """The bins as an image, each bin scale by scale pixels, north row first."""
    pixel_rows = []
    for row in reversed(range(bins.rows)):
        line = []
        for column in range(bins.columns):
            drop = bins.grid[row * bins.columns + column]
            line.extend((EMPTY if drop is None else colour(drop / top)) * scale)
        pixel_rows.extend([line] * scale)
    return png(bins.columns * scale, bins.rows * scale, pixel_rows)


def ticks(low, high, most=8):
    """Round tick values from low to high, at most about `most` of them."""
    span = high - low
    if span <= 0:
        return [low]
    raw = span / most
    power = 10 ** math.floor(math.log10(raw))
    step = next(factor * power for factor in (1, 2, 5, 10) if factor * power >= raw)
    first = math.ceil(low / step - 1e-9)
    values = []
    index = first
    while index * step <= high + 1e-9 * step:
        values.append(round(index * step, 10))
        index += 1
    return values


def label(value):
    text = f"{value:.6g}"
    return "0" if text == "-0" else text


def draw(rail, bins, source, title_name, svg_path, voltages):
    die = bins.die
    drop, worst_x, worst_y = bins.worst
    top = max(drop, 1e-6)

    # Plot area in pixels, at equal scale on both axes, with a 2% border round the die
    width, height = die[2] - die[0], die[3] - die[1]
    view = (die[0] - 0.02 * width, die[1] - 0.02 * height, die[2] + 0.02 * width, die[3] + 0.02 * height)
    pixels_per_um = PLOT_WIDTH / (view[2] - view[0])
    plot_height = (view[3] - view[1]) * pixels_per_um

    def px(x):
        return MARGIN_LEFT + (x - view[0]) * pixels_per_um

    def py(y):
        return MARGIN_TOP + (view[3] - y) * pixels_per_um

    bar_height = max(plot_height, 160.0)
    page_width = MARGIN_LEFT + PLOT_WIDTH + BAR_GAP + BAR_WIDTH + MARGIN_RIGHT
    page_height = MARGIN_TOP + bar_height + MARGIN_BOTTOM
    out = [f"<!-- Generated by flow/ir_map.py from {escape(voltages).replace('--', '- -')}; redraw rather than edit -->",
           f'<svg xmlns="http://www.w3.org/2000/svg" width="{page_width:.0f}" height="{page_height:.0f}" '
           f'viewBox="0 0 {page_width:.0f} {page_height:.0f}" {FONT} font-size="12">',
           f'<rect width="{page_width:.0f}" height="{page_height:.0f}" fill="white"/>']

    # Title
    title = (f"{title_name} {rail} IR drop, worst {drop:.2f} mV ({drop / SUPPLY / 10:.2f}% of {SUPPLY} V) at "
             f"({worst_x:.1f}, {worst_y:.1f}) um")
    out.append(f'<text x="{MARGIN_LEFT + PLOT_WIDTH / 2:.1f}" y="22" text-anchor="middle" font-size="14">'
               f'{escape(title)}</text>')
    out.append(f'<text x="{MARGIN_LEFT + PLOT_WIDTH / 2:.1f}" y="40" text-anchor="middle">{escape(source)}</text>')

    # Map: the bins as an embedded image, scaled up to at least the plot's width
    scale = max(1, math.ceil(PLOT_WIDTH / bins.columns))
    image = base64.b64encode(raster(bins, top, scale)).decode("ascii")
    out.append(f'<image x="{px(die[0]):.2f}" y="{py(die[1] + bins.rows * bins.step):.2f}" '
               f'width="{bins.columns * bins.step * pixels_per_um:.2f}" '
               f'height="{bins.rows * bins.step * pixels_per_um:.2f}" preserveAspectRatio="none" '
               f'style="image-rendering:pixelated" href="data:image/png;base64,{image}"/>')

    # Frame, axes and ticks
    out.append(f'<rect x="{MARGIN_LEFT}" y="{MARGIN_TOP}" width="{PLOT_WIDTH}" height="{plot_height:.2f}" '
               f'fill="none" stroke="black" stroke-width="0.8"/>')
    bottom = MARGIN_TOP + plot_height
    for value in ticks(view[0], view[2]):
        out.append(f'<line x1="{px(value):.2f}" y1="{bottom:.2f}" x2="{px(value):.2f}" y2="{bottom + 5:.2f}" '
                   f'stroke="black"/>')
        out.append(f'<text x="{px(value):.2f}" y="{bottom + 18:.2f}" text-anchor="middle">{label(value)}</text>')
    out.append(f'<text x="{MARGIN_LEFT + PLOT_WIDTH / 2:.1f}" y="{bottom + 38:.2f}" text-anchor="middle">'
               f'x (um)</text>')
    for value in ticks(view[1], view[3], max(2, min(8, int(plot_height / 40)))):
        out.append(f'<line x1="{MARGIN_LEFT - 5}" y1="{py(value):.2f}" x2="{MARGIN_LEFT}" y2="{py(value):.2f}" '
                   f'stroke="black"/>')
        out.append(f'<text x="{MARGIN_LEFT - 8}" y="{py(value) + 4:.2f}" text-anchor="end">{label(value)}</text>')
    out.append(f'<text x="18" y="{MARGIN_TOP + plot_height / 2:.2f}" text-anchor="middle" '
               f'transform="rotate(-90 18 {MARGIN_TOP + plot_height / 2:.2f})">y (um)</text>')

    # Die outline and the worst terminal
    out.append(f'<rect x="{px(die[0]):.2f}" y="{py(die[3]):.2f}" width="{width * pixels_per_um:.2f}" '
               f'height="{height * pixels_per_um:.2f}" fill="none" stroke="black" stroke-width="1.2"/>')
    mark_x, mark_y = px(worst_x), py(worst_y)
    out.append(f'<path d="M{mark_x - 6:.2f},{mark_y - 6:.2f} L{mark_x + 6:.2f},{mark_y + 6:.2f} '
               f'M{mark_x - 6:.2f},{mark_y + 6:.2f} L{mark_x + 6:.2f},{mark_y - 6:.2f}" stroke="cyan" '
               f'stroke-width="2.5"/>')
    note = f"{drop:.2f} mV"
    note_x = min(mark_x + 9, MARGIN_LEFT + PLOT_WIDTH - 8 * len(note))
    note_y = max(mark_y - 9, MARGIN_TOP + 14)
    out.append(f'<rect x="{note_x - 2:.2f}" y="{note_y - 12:.2f}" width="{8 * len(note) + 4}" height="16" '
               f'fill="black"/>')
    out.append(f'<text x="{note_x:.2f}" y="{note_y:.2f}" fill="cyan" font-weight="bold">{note}</text>')

    # Colour bar, in mV on the right and in percent of the supply on the left
    bar_x = MARGIN_LEFT + PLOT_WIDTH + BAR_GAP
    stops = "".join(f'<stop offset="{1 - position:.2f}" stop-color="rgb{rgb}"/>' for position, rgb in reversed(SCALE))
    out.append(f'<defs><linearGradient id="scale" x1="0" y1="0" x2="0" y2="1">{stops}</linearGradient></defs>')
    out.append(f'<rect x="{bar_x}" y="{MARGIN_TOP}" width="{BAR_WIDTH}" height="{bar_height:.2f}" '
               f'fill="url(#scale)" stroke="black" stroke-width="0.8"/>')

    def bar_y(millivolts):
        return MARGIN_TOP + bar_height * (1 - millivolts / top)

    for value in ticks(0.0, top, 6):
        out.append(f'<line x1="{bar_x + BAR_WIDTH}" y1="{bar_y(value):.2f}" x2="{bar_x + BAR_WIDTH + 5}" '
                   f'y2="{bar_y(value):.2f}" stroke="black"/>')
        out.append(f'<text x="{bar_x + BAR_WIDTH + 8}" y="{bar_y(value) + 4:.2f}">{label(value)}</text>')
    for value in ticks(0.0, top / SUPPLY / 10, 6):
        millivolts = value * SUPPLY * 10
        out.append(f'<line x1="{bar_x - 5}" y1="{bar_y(millivolts):.2f}" x2="{bar_x}" y2="{bar_y(millivolts):.2f}" '
                   f'stroke="black"/>')
        out.append(f'<text x="{bar_x - 8}" y="{bar_y(millivolts) + 4:.2f}" text-anchor="end">{label(value)}</text>')
    middle = MARGIN_TOP + bar_height / 2
    right = bar_x + BAR_WIDTH + 62
    left = bar_x - 60
    out.append(f'<text x="{right}" y="{middle:.2f}" text-anchor="middle" '
               f'transform="rotate(-90 {right} {middle:.2f})">drop (mV)</text>')
    out.append(f'<text x="{left}" y="{middle:.2f}" text-anchor="middle" '
               f'transform="rotate(-90 {left} {middle:.2f})">% of {SUPPLY} V</text>')
    out.append("</svg>")

    with open(svg_path, "w") as handle:
        handle.write("\n".join(out) + "\n")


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
            bins = Bins(die)
            read_voltages(path, rail, bins)
            svg = os.path.join(args.out, f"{args.name}_{rail}_ir.svg")
            draw(rail, bins, source, args.name, svg, path)
            worst, x, y = bins.worst
            print(f"ir_map: {rail} worst drop {worst:.2f} mV ({worst / SUPPLY / 10:.2f}% of {SUPPLY} V) at "
                  f"({x:.2f}, {y:.2f}) um over {bins.count} terminals, map in {svg}", flush=True)
    except (OSError, ValueError) as error:
        print(f"ir_map: FAIL {error}", flush=True)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
