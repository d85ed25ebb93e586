#!/usr/bin/env python3
"""Pin order along the north and south edges"""

import argparse
import csv
import re
import sys
from pathlib import Path

EDGES = ("south", "north")
COLUMNS = ["pin", "layer", "x_um", "y_um", "width_um"]
SHAPE = re.compile(r"\+ LAYER (\S+)(?: (?:MASK|SPACING|DESIGNRULEWIDTH) \d+)* "
                   r"\( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)")
PLACEMENT = re.compile(r"\+ (?:FIXED|PLACED|COVER) \( (-?\d+) (-?\d+) \) (N|S|E|W|FN|FS|FE|FW)\b")
ORIENTATIONS = {
    "N": lambda x, y: (x, y), "W": lambda x, y: (-y, x),
    "S": lambda x, y: (-x, -y), "E": lambda x, y: (y, -x),
    "FN": lambda x, y: (-x, y), "FW": lambda x, y: (-y, -x),
    "FS": lambda x, y: (x, -y), "FE": lambda x, y: (y, x),
}


class BadDef(Exception):
    pass


def read_pins_section(path):
    """Design name, DEF units, die box and the text of the PINS section, read up to END PINS."""
    design = units = die = None
    lines = []
    inside = False
    with open(path) as handle:
        for line in handle:
            if inside:
                if line.startswith("END PINS"):
                    break
                lines.append(line)
            elif match := re.match(r"DESIGN (\S+) ;", line):
                design = match.group(1)
            elif match := re.match(r"UNITS DISTANCE MICRONS (\d+) ;", line):
                units = int(match.group(1))
            elif line.startswith("DIEAREA"):
                values = [int(value) for value in re.findall(r"-?\d+", line)]
                if len(values) < 4 or len(values) % 2:
                    raise BadDef(f"{path}: cannot read {line.strip()}")
                die = (min(values[0::2]), min(values[1::2]), max(values[0::2]), max(values[1::2]))
            elif re.match(r"PINS \d+ ;", line):
                inside = True
        else:
            raise BadDef(f"{path}: no PINS section ending in END PINS")
    absent = [name for name, value in (("DESIGN", design), ("UNITS", units), ("DIEAREA", die)) if value is None]
    if absent:
        raise BadDef(f"{path}: no {', '.join(absent)} before the PINS section")
    return design, units, die, "".join(lines)


def pin_boxes(path, text):
    """Each signal pin's ports as (name, layers, box in DEF units)."""
    ports = []
    for block in re.split(r"^\s*- ", text, flags=re.M)[1:]:
        name = block.split()[0]
        if re.search(r"\+ USE (POWER|GROUND)\b", block):
            continue
        for port in re.split(r"\+ PORT\b", block)[1:] or [block]:
            shapes = SHAPE.findall(port)
            placement = PLACEMENT.search(port)
            if not shapes:
                raise BadDef(f"{path}: pin {name} has no rectangle on a layer")
            if not placement:
                raise BadDef(f"{path}: pin {name} has no placement")

            # Turn each shape by the pin's orientation and move it to the pin's origin
            ox, oy, orient = int(placement.group(1)), int(placement.group(2)), placement.group(3)
            xs, ys = [], []
            for _, x1, y1, x2, y2 in shapes:
                for x, y in ((int(x1), int(y1)), (int(x2), int(y2))):
                    tx, ty = ORIENTATIONS[orient](x, y)
                    xs.append(ox + tx)
                    ys.append(oy + ty)
            layers = "/".join(sorted({shape[0] for shape in shapes}))
            ports.append((name, layers, (min(xs), min(ys), max(xs), max(ys))))
    return ports


def microns(value, units):
    """Microns with three decimals, or four for half a DEF unit."""
    text = f"{value / units:.4f}"
    return text[:-1] if text.endswith("0") else text


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("defs", nargs="+", type=Path, help="routed DEFs, each written as DESIGN_south.csv "
                        "and DESIGN_north.csv")
    parser.add_argument("--out", type=Path, required=True, help="folder for the tables")
    args = parser.parse_args()

    missing = [str(path) for path in args.defs if not path.is_file()]
    if missing:
        print(f"pin_order: FAIL no DEF at {', '.join(missing)}")
        return 1

    # Read every DEF before writing any table
    tables = []
    for path in args.defs:
        print(f"pin_order: reading the pins of {path}")
        try:
            design, units, die, text = read_pins_section(path)
            ports = pin_boxes(path, text)
        except BadDef as error:
            print(f"pin_order: FAIL {error}")
            return 1
        by_edge = {edge: [] for edge in EDGES}
        for name, layers, box in ports:
            if box[1] <= die[1]:
                by_edge["south"].append((name, layers, box))
            elif box[3] >= die[3]:
                by_edge["north"].append((name, layers, box))
        others = len(ports) - sum(len(rows) for rows in by_edge.values())
        print(f"pin_order: {design} {len(by_edge['south'])} pins on the south edge, "
              f"{len(by_edge['north'])} on the north edge, {others} elsewhere")
        empty = [edge for edge in EDGES if not by_edge[edge]]
        if empty:
            print(f"pin_order: FAIL {path}: no signal pin on the {' or '.join(empty)} edge")
            return 1
        tables.append((path, design, units, by_edge))

    # Write each edge from west to east
    args.out.mkdir(parents=True, exist_ok=True)
    for path, design, units, by_edge in tables:
        for edge in EDGES:
            output = args.out / f"{design}_{edge}.csv"
            rows = sorted(by_edge[edge], key=lambda row: (row[2][0] + row[2][2], row[0]))
            with open(output, "w", newline="") as handle:
                handle.write(f"# Generated by flow/pin_order.py from {path}. Do not edit.\n")
                writer = csv.writer(handle, lineterminator="\n")
                writer.writerow(COLUMNS)
                for name, layers, (x1, y1, x2, y2) in rows:
                    writer.writerow([name, layers, microns((x1 + x2) / 2, units), microns((y1 + y2) / 2, units),
                                     microns(x2 - x1, units)])
            print(f"pin_order: wrote {output}, {len(rows)} pins")
    print("pin_order: done")
    return 0


if __name__ == "__main__":
    sys.exit(main())
