#!/usr/bin/env python3
"""Tile views against flat timing"""

import argparse
import collections
import csv
import gzip
import math
import re
import sys

HOST_INPUTS = ("host_cmd", "host_cmd_valid", "host_wr_valid", "host_wr_data", "host_wr_mask", "host_rd_ready")
CLASSES = [
    ("host_cmd[39:38]", lambda b, n, d: b == "host_cmd" and n is not None and n >= 38),
    ("host_cmd[37:0]", lambda b, n, d: b == "host_cmd"),
    ("host valids and host_rd_ready", lambda b, n, d: b in ("host_cmd_valid", "host_wr_valid", "host_rd_ready")),
    ("host_wr_data, host_wr_mask", lambda b, n, d: b in ("host_wr_data", "host_wr_mask")),
    ("host outputs", lambda b, n, d: b.startswith("host_") and d == "output"),
    ("PHY outputs", lambda b, n, d: b.startswith("phy_") and d == "output"),
    ("PHY read data in", lambda b, n, d: b.startswith("phy_") and d == "input"),
    ("configuration in", lambda b, n, d: b.startswith("csr_") and d == "input"),
    ("status and requests out", lambda b, n, d: b.startswith("csr_") and d == "output"),
    ("scan", lambda b, n, d: b.startswith("scan_")),
    ("reset", lambda b, n, d: b == "rst_n"),
    ("clock", lambda b, n, d: b in ("clk", "mclk")),
]


class InputError(Exception):
    pass


def pin_class(pin, direction, command_bits=None):
    match = re.match(r"^(\w+)(?:\[(\d+)\])?$", pin)
    if not match:
        raise InputError(f"pin name {pin!r} is not a port or a port bit")
    base, bit = match[1], int(match[2]) if match[2] else None
    if bit is not None and base == "host_cmd" and command_bits:
        bit %= command_bits
    for name, test in CLASSES:
        if test(base, bit, direction):
            return name
    raise InputError(f"pin {pin} fits no class")


def is_host_input(pin):
    return re.sub(r"\[\d+\]$", "", pin) in HOST_INPUTS


def read_table(path):
    rows = {}
    try:
        with open(path) as handle:
            reader = csv.DictReader(handle, delimiter="\t")
            need = {"tile", "pin", "direction", "edge", "setup", "hold", "slew_max", "slew_min", "loads"}
            if not reader.fieldnames or not need <= set(reader.fieldnames):
                raise InputError(f"{path}: missing columns {sorted(need - set(reader.fieldnames or []))}")
            for line, row in enumerate(reader, 2):
                for key in ("setup", "hold", "slew_max", "slew_min"):
                    value = row[key]
                    if value == "none":
                        row[key] = None
                    else:
                        try:
                            row[key] = float(value)
                        except ValueError:
                            raise InputError(f"{path}:{line}: {key} {value!r} is no number")
                rows[row["tile"], row["pin"], row["edge"]] = row
    except OSError as error:
        raise InputError(f"{path}: {error}")
    if not rows:
        raise InputError(f"{path}: no rows")
    return rows


def open_text(path):
    return gzip.open(path, "rt") if path.endswith(".gz") else open(path)


def read_liberty_ranges(path):
    """Per input pin: the data and clock transitions that its setup and hold tables span, and its
    maximum transition."""
    ranges = {}
    templates = {}
    try:
        with open_text(path) as handle:
            text = handle.read()
    except OSError as error:
        raise InputError(f"{path}: {error}")
    for match in re.finditer(r"lu_table_template\((\w+)\)\s*\{(.*?)\}", text, re.S):
        body = match[2]
        variables = dict(re.findall(r"variable_(\d)\s*:\s*(\w+)\s*;", body))
        indices = {key: [float(v) for v in value.split(",")]
                   for key, value in re.findall(r'index_(\d)\s*\(\s*"([^"]*)"\s*\)', body)}
        templates[match[1]] = {variables[k]: indices.get(k) for k in variables}
    pins = list(re.finditer(r'pin\("([^"]+)"\)\s*\{', text))
    for number, match in enumerate(pins):
        end = pins[number + 1].start() if number + 1 < len(pins) else len(text)
        body = text[match.end():end]
        entry = {"max_transition": None, "setup": None, "hold": None}
        if found := re.search(r"max_transition\s*:\s*([0-9.eE+-]+)\s*;", body):
            entry["max_transition"] = float(found[1])
        for timing in re.finditer(r"timing\(\)\s*\{(.*?)\n      \}", body, re.S):
            block = timing[1]
            kind = re.search(r"timing_type\s*:\s*(\w+)\s*;", block)
            if not kind or kind[1] not in ("setup_rising", "hold_rising"):
                continue
            side = kind[1].split("_")[0]
            for table in re.finditer(r"(rise|fall)_constraint\((\w+)\)", block):
                template = templates.get(table[2])
                if template is None:
                    raise InputError(f"{path}: pin {match[1]} uses template {table[2]}, which is not defined")
                data = template.get("constrained_pin_transition")
                clock = template.get("related_pin_transition")
                if data is None or clock is None:
                    raise InputError(f"{path}: pin {match[1]} {side} table {table[2]} is not indexed by both transitions")
                entry.setdefault("tables", {})[side, table[1]] = (min(data), max(data), min(clock), max(clock))
        ranges[match[1]] = entry
    if not ranges:
        raise InputError(f"{path}: no pins")
    return ranges


def fmt(value):
    return "none" if value is None else f"{value:+.1f}"


def main():
    parser = argparse.ArgumentParser(description="Compare the tiles' timing views with flat timing, pin by pin and edge by edge; exit 0 on a pass, 1 on a failed item, 2 on an unreadable input.")
    parser.add_argument("--view", nargs=3, action="append", metavar=("LABEL", "VIEW_TABLE", "FLAT_TABLE"), required=True,
                        help="a session's two readings; LABEL is mode_corner, as func_slow")
    parser.add_argument("--plain", nargs=3, action="append", default=[], metavar=("LABEL", "ALL_TABLE", "CLOCK_TABLE"),
                        help="flat readings of a session with the tiles' derates taken off, for the breakdown")
    parser.add_argument("--judge", nargs="+", default=["func"], help="modes held to the limits")
    parser.add_argument("--liberty", nargs=2, action="append", default=[], metavar=("CORNER", "LIB"),
                        help="the tile's view of a corner, for the transition check")
    parser.add_argument("--level", choices=("tile", "quadrant"), default="tile",
                        help="the tile's host inputs take --host-pessimism; the quadrant's ports all take --pessimism")
    parser.add_argument("--optimism", type=float, default=0.5)
    parser.add_argument("--host-pessimism", type=float, default=3.0)
    parser.add_argument("--pessimism", type=float, default=10.0)
    parser.add_argument("--examples", type=int, default=5)
    parser.add_argument("--show", default=None, help="print every item of this pin, as host_wr_data[100]")
    args = parser.parse_args()

    try:
        sessions = {label: (read_table(view), read_table(flat)) for label, view, flat in args.view}
        plains = {label: (read_table(whole), read_table(clock)) for label, whole, clock in args.plain}
        liberties = {corner: read_liberty_ranges(path) for corner, path in args.liberty}
    except InputError as error:
        print(f"compare_views: ERROR {error}")
        return 2

    failures = []
    shown = []
    items = 0
    stats = collections.defaultdict(list)
    try:
        for label, (view, flat) in sessions.items():
            mode, corner = label.split("_", 1)
            if set(view) != set(flat):
                raise InputError(f"{label}: the readings list different pins and edges")
            judged = mode in args.judge
            checks = ["setup", "hold"] if corner == "slow" else ["hold"]
            for key, row in view.items():
                other = flat[key]
                tile, pin, edge = key
                if row["direction"] == "clock":
                    continue
                group = pin_class(pin, row["direction"], 40 if args.level == "quadrant" else None)
                for check in checks:
                    a, b = row[check], other[check]
                    if a is None and b is None:
                        continue
                    items += judged
                    if a is None or b is None:
                        message = f"{label} {check} {tile}/{pin} {edge}: a path only in the {'flat' if a is None else 'view'} reading"
                        if judged:
                            failures.append(message)
                        continue
                    difference = a - b
                    entry = {"key": key, "difference": difference, "view": a, "flat": b}
                    if label in plains:
                        whole, clock = plains[label][0][key][check], plains[label][1][key][check]
                        if whole is not None and clock is not None:
                            entry["derate"] = whole - b
                            entry["insertion"] = clock - b
                            entry["other"] = a - whole
                    stats[label, check, group].append(entry)
                    if not judged:
                        continue
                    host = args.level == "tile" and is_host_input(pin) and row["direction"] == "input"
                    limit = args.host_pessimism if host else args.pessimism
                    failed = None
                    if difference > args.optimism:
                        failed = (f"{label} {check} {tile}/{pin} {edge}: view {a:.1f} ps reads {difference:.1f} ps better "
                                  f"than flat {b:.1f} ps (limit {args.optimism})")
                    elif -difference > limit:
                        failed = (f"{label} {check} {tile}/{pin} {edge}: view {a:.1f} ps reads {-difference:.1f} ps worse "
                                  f"than flat {b:.1f} ps (limit {limit})")
                    if failed:
                        failures.append(failed)
                    if pin == args.show:
                        shown.append(f"compare_views: {'FAIL' if failed else 'pass'} {label} {check} {tile}/{pin} {edge}: "
                                     f"view {a:.1f} ps, flat {b:.1f} ps, difference {difference:+.1f} ps")

            # Transitions delivered by the layout against the view's tables
            lib = liberties.get(corner)
            if lib is None:
                continue
            for key, row in view.items():
                tile, pin, edge = key
                entry = lib.get(pin)
                if entry is None:
                    raise InputError(f"{label}: pin {pin} is not in the {corner} view")
                if row["direction"] == "clock":
                    continue
                tables = entry.get("tables", {})
                if not tables:
                    continue
                items += 1
                fastest, slowest = row["slew_min"], row["slew_max"]
                hold = tables.get(("hold", edge))
                setup = tables.get(("setup", edge))
                if hold and fastest is not None and fastest < hold[0]:
                    failures.append(f"{label} transition {tile}/{pin} {edge}: the layout delivers {fastest:.1f} ps, faster than "
                                    f"{hold[0]:.1f} ps, the fastest edge that the view's hold arc holds")
                top = min(v for v in [entry["max_transition"], setup[1] if setup else None] if v is not None) \
                    if entry["max_transition"] is not None or setup else None
                if top is not None and slowest is not None and slowest > top:
                    failures.append(f"{label} transition {tile}/{pin} {edge}: the layout delivers {slowest:.1f} ps, slower than "
                                    f"{top:.1f} ps, the slowest edge that the view's setup arc and maximum transition hold")
            # The clock pin's edge against the clock transitions of every check table
            clock_rows = [row for key, row in view.items() if row["direction"] == "clock" and key[2] == "rise"]
            spans = [span for entry in lib.values() for (side, edge), span in entry.get("tables", {}).items()]
            if clock_rows and spans:
                low, high = max(span[2] for span in spans), min(span[3] for span in spans)
                for row in clock_rows:
                    items += 1
                    if row["slew_min"] < low or row["slew_max"] > high:
                        failures.append(f"{label} transition {row['tile']}/clk: the layout delivers {row['slew_min']:.1f} to "
                                        f"{row['slew_max']:.1f} ps, outside the view's clock transitions {low:.1f} to {high:.1f} ps")
    except InputError as error:
        print(f"compare_views: ERROR {error}")
        return 2

    # The record: each class's spread of differences, with its worst optimism and pessimism
    print("compare_views: difference = view less flat slack; positive reads the view better (optimistic)")
    header = f"{'session':11} {'check':5} {'class':36} {'ends':>5} {'least':>7} {'most':>7}  most optimistic pin"
    print(header)
    for (label, check, group), entries in sorted(stats.items(), key=lambda item: (item[0][0], item[0][1],
                                                                                    [c[0] for c in CLASSES].index(item[0][2]))):
        entries.sort(key=lambda entry: entry["difference"])
        worst = entries[-1]
        breakdown = ""
        if "derate" in worst:
            breakdown = (f" (derates inside {fmt(worst['derate'])}: insertion {fmt(worst['insertion'])}, "
                         f"path {fmt(worst['derate'] - worst['insertion'])}; other {fmt(worst['other'])})")
        print(f"{label:11} {check:5} {group:36} {len(entries):5} {entries[0]['difference']:+7.1f} {worst['difference']:+7.1f}  "
              f"{worst['key'][0]}/{worst['key'][1]} {worst['key'][2]}{breakdown}")

    for line in shown:
        print(line)
    for line in failures[:args.examples]:
        print(f"compare_views: FAIL {line}")
    if failures:
        print(f"compare_views: FAIL {len(failures)} of {items} items, judged modes {' '.join(args.judge)}")
        return 1
    print(f"compare_views: pass, {items} items, judged modes {' '.join(args.judge)}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
