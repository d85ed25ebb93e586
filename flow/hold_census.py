#!/usr/bin/env python3
"""Hold census by path class"""

import argparse
import re
import sys

CLASSES = [
    ("phy_in", "PHY inputs into the read registers"),
    ("phy_to_tile", "read registers into the tiles"),
    ("host_in", "host inputs into the tiles"),
    ("host_out", "tiles to host outputs"),
    ("tile_to_phy", "tiles into the write registers"),
    ("phy_out", "write registers to PHY outputs"),
    ("scan", "scan"),
    ("config", "configuration and status"),
    ("reset", "reset"),
    ("other", "other"),
]

# The first rule that matches wins. A start rule looks at the path's startpoint, or at a hold
# buffer's driver found upstream through buffers; an end rule at the endpoint, or at what a hold
# buffer feeds. Scan and reset come first, since their paths end at the same registers as data.
RULES = [
    ("scan", "end", r"/SI$", "scan input of a flip-flop"),
    ("scan", "end", r"^scan_out\[", "scan_out port"),
    ("scan", "end", r"\.u_tile/scan_(in\[|en$)", "tile's scan_in or scan_en pin"),
    ("scan", "end", r"^lockup\[", "lock-up latch"),
    ("scan", "start", r"^scan_in\[|^lockup\[|\.u_tile/scan_out\[", "scan_in port, lock-up latch or tile's scan_out"),
    ("reset", "end", r"^u_reset\.", "reset register"),
    ("reset", "end", r"\.u_tile/rst_n$", "tile's rst_n pin"),
    ("reset", "start", r"^u_reset\.", "reset register"),
    ("config", "end", r"\.u_csr\.", "configuration and status register"),
    ("config", "end", r"\.u_tile/csr_", "tile's csr_* pin"),
    ("phy_in", "end", r"\.u_phy_regs\.tile_rd_", "read register tile_rd_*"),
    ("phy_to_tile", "end", r"\.u_tile/phy_rd_", "tile's phy_rd_* pin"),
    ("host_in", "end", r"\.u_tile/host_", "tile's host_* pin"),
    ("host_out", "end", r"^host_", "host_* output port"),
    ("tile_to_phy", "end", r"\.u_phy_regs\.(phy_wr_cw|phy_cmd)", "write register phy_wr_cw* or phy_cmd*"),
    ("phy_out", "end", r"^(phy_wr_cw|phy_cmd)", "phy_wr_cw or phy_cmd* output port"),
]
COMPILED = [(key, side, re.compile(pattern)) for key, side, pattern, _ in RULES]


class CensusError(Exception):
    pass


def classify(start, ends):
    for key, side, pattern in COMPILED:
        if side == "start" and pattern.search(start):
            return key
        if side == "end" and any(pattern.search(end) for end in ends):
            return key
    return "other"


def read_table(path, header):
    try:
        with open(path) as file:
            lines = file.read().splitlines()
    except OSError as error:
        raise CensusError(f"cannot read {path}: {error.strerror}")
    if not lines or lines[0].split("\t") != header:
        raise CensusError(f"{path} line 1: expected the header {' '.join(header)}")
    rows = []
    for number, line in enumerate(lines[1:], 2):
        fields = line.split("\t")
        if len(fields) != len(header) or not all(fields):
            raise CensusError(f"{path} line {number}: cannot read {line!r}")
        rows.append((number, fields))
    return rows


def read_buffers(path):
    buffers = {}
    for number, (name, master, area, driver, ends) in read_table(
            path, ["name", "master", "area_um2", "driver", "endpoints"]):
        try:
            area = float(area)
        except ValueError:
            raise CensusError(f"{path} line {number}: cannot read area {area!r}")
        if not re.fullmatch(r"hold\d+", name) or name in buffers:
            raise CensusError(f"{path} line {number}: bad or repeated hold buffer name {name!r}")
        buffers[name] = {"master": master, "area": area, "driver": driver, "ends": ends.split()}
    return buffers


def read_endpoints(path):
    ends = []
    for number, (start, end, slack) in read_table(path, ["startpoint", "endpoint", "slack_ps"]):
        try:
            slack = float(slack)
        except ValueError:
            raise CensusError(f"{path} line {number}: cannot read slack {slack!r}")
        ends.append((start, end, slack))
    if not ends:
        raise CensusError(f"{path}: no endpoints")
    return ends


def named_paths(values, option):
    pairs = []
    for value in values:
        name, separator, path = value.partition("=")
        if not separator or not name or not path:
            raise CensusError(f"{option} {value}: expected NAME=PATH")
        pairs.append((name, path))
    return pairs


def main():
    parser = argparse.ArgumentParser(description="Count hold buffers and hold slack by path class.")
    parser.add_argument("--buffers", required=True, help="hold buffer table of the final database")
    parser.add_argument("--stage", action="append", default=[], metavar="NAME=TABLE",
                        help="hold buffer table of a repair stage's database, in flow order")
    parser.add_argument("--endpoints", action="append", default=[], metavar="MODE=TABLE",
                        help="endpoint hold slack before repair, one table a mode")
    parser.add_argument("--corner", default="FF", help="corner of the endpoint tables, for the header")
    parser.add_argument("--table", required=True, help="where to write the table of hold buffers")
    parser.add_argument("--max-hold-buffers", type=int, help="fail above this many hold buffers")
    args = parser.parse_args()

    try:
        stages = named_paths(args.stage, "--stage")
        modes = named_paths(args.endpoints, "--endpoints")
        if not stages or not modes:
            raise CensusError("give at least one --stage and one --endpoints")

        # Read the tables
        print(f"hold_census: hold buffers of the final database from {args.buffers}")
        buffers = read_buffers(args.buffers)
        stage_names = {}
        for stage, path in stages:
            print(f"hold_census: stage {stage} from {path}")
            stage_names[stage] = set(read_buffers(path))
        mode_ends = {}
        for mode, path in modes:
            print(f"hold_census: endpoints in {mode} mode from {path}")
            mode_ends[mode] = read_endpoints(path)
    except CensusError as error:
        print(f"hold_census: FAIL {error}")
        return 1

    # Give each buffer its stage, the first whose database holds it
    stage_order = [stage for stage, _ in stages]
    for name, buffer in buffers.items():
        buffer["stage"] = next((stage for stage in stage_order if name in stage_names[stage]), "later")
    if any(buffer["stage"] == "later" for buffer in buffers.values()):
        stage_order.append("later")

    # Classify the buffers, and note those that feed more than one class
    mixed = 0
    for buffer in buffers.values():
        buffer["class"] = classify(buffer["driver"], buffer["ends"])
        if len({classify(buffer["driver"], [end]) for end in buffer["ends"]}) > 1:
            mixed += 1

    # Write the buffer table
    with open(args.table, "w") as file:
        file.write("name\tmaster\tarea_um2\tstage\tclass\tdriver\tendpoints\n")
        for name in sorted(buffers, key=lambda item: int(item[4:])):
            buffer = buffers[name]
            file.write(f"{name}\t{buffer['master']}\t{buffer['area']:.4f}\t{buffer['stage']}\t"
                       f"{buffer['class']}\t{buffer['driver']}\t{' '.join(buffer['ends'])}\n")
    print(f"hold_census: {len(buffers)} hold buffers written to {args.table}")

    # Print the rules
    number = {key: index for index, (key, _) in enumerate(CLASSES, 1)}
    print()
    print("Rules, first match wins (start: the path's startpoint or a hold buffer's driver through buffers;"
          " end: the endpoint or what a hold buffer feeds through logic)")
    for key, side, pattern, text in RULES:
        print(f"  {number[key]:2d} {key:<12} {side:<5} {pattern:<44} {text}")
    print(f"  {number['other']:2d} {'other':<12} anything else")

    # Gather slack by class and mode
    slack = {(key, mode): [] for key, _ in CLASSES for mode in mode_ends}
    others = {}
    for mode, ends in mode_ends.items():
        for start, end, value in ends:
            key = classify(start, [end])
            slack[key, mode].append(value)
            if key == "other":
                others.setdefault(end, start)

    # Gather the buffers by class, stage and master
    spent = {}
    for buffer in buffers.values():
        for stage in (buffer["stage"], "all"):
            for master in (buffer["master"], ""):
                cell = spent.setdefault((buffer["class"], stage, master), [0, 0.0])
                cell[0] += 1
                cell[1] += buffer["area"]

    def spent_columns(key, master):
        text = ""
        for stage in stage_order + ["all"]:
            count, area = spent.get((key, stage, master), (0, 0.0))
            text += f" {count:6d} {area:8.1f}"
        return text

    # Print the class table
    mode_names = list(mode_ends)
    print()
    print(f"Hold before repair at {args.corner}, by mode, and hold buffers in the final database by the stage"
          " that placed them (cells, um2)")
    heading = f"{'class':<40}"
    for mode in mode_names:
        heading += f" | {mode + ' ends':>11} {'worst':>7} {'<0':>5} {'<10':>5}"
    heading += " |"
    for stage in stage_order + ["all"]:
        heading += f" {stage:>6} {'um2':>8}"
    print(heading)
    print("-" * len(heading))
    totals = {mode: [] for mode in mode_names}
    for key, text in CLASSES:
        row = f"{number[key]:2d} {text:<37}"
        for mode in mode_names:
            values = slack[key, mode]
            totals[mode] += values
            worst = f"{min(values):7.1f}" if values else f"{'-':>7}"
            row += (f" | {len(values):11d} {worst} {sum(value < 0 for value in values):5d}"
                    f" {sum(value < 10 for value in values):5d}")
        print(row + " |" + spent_columns(key, ""))
    row = f"{'':2} {'total':<37}"
    for mode in mode_names:
        values = totals[mode]
        row += (f" | {len(values):11d} {min(values):7.1f} {sum(value < 0 for value in values):5d}"
                f" {sum(value < 10 for value in values):5d}")
    all_row = ""
    for stage in stage_order + ["all"]:
        count = sum(1 for buffer in buffers.values() if stage in (buffer["stage"], "all"))
        area = sum(buffer["area"] for buffer in buffers.values() if stage in (buffer["stage"], "all"))
        all_row += f" {count:6d} {area:8.1f}"
    print(row + " |" + all_row)

    # Print each class's buffers by master
    print()
    print("Hold buffers by class and master (cells, um2)")
    heading = f"{'class and master':<40}"
    for stage in stage_order + ["all"]:
        heading += f" {stage:>6} {'um2':>8}"
    print(heading)
    print("-" * len(heading))
    masters = sorted({buffer["master"] for buffer in buffers.values()})
    for key, text in CLASSES:
        if (key, "all", "") not in spent:
            continue
        print(f"{number[key]:2d} {text:<37}{spent_columns(key, '')}")
        for master in masters:
            if (key, "all", master) in spent:
                print(f"   {master:<37}{spent_columns(key, master)}")
    if mixed:
        print(f"{mixed} hold buffers feed endpoints of more than one class, and count in the first by rule order")

    # Name a few of the unmatched
    if others:
        names = ", ".join(f"{start} -> {end}" for end, start in list(others.items())[:5])
        print(f"other: {len(others)} endpoints match no rule, such as {names}")
    other_buffers = [name for name, buffer in buffers.items() if buffer["class"] == "other"]
    if other_buffers:
        names = ", ".join(f"{name} -> {' '.join(buffers[name]['ends'])}" for name in other_buffers[:5])
        print(f"other: {len(other_buffers)} hold buffers match no rule, such as {names}")

    # Total, against the limit
    print()
    counts = ", ".join(f"{stage} {sum(buffer['stage'] == stage for buffer in buffers.values())}"
                       for stage in stage_order)
    print(f"hold_census: hold buffers placed by stage: {counts}; {len(buffers)} in all")
    if args.max_hold_buffers is not None:
        if len(buffers) > args.max_hold_buffers:
            print(f"hold_census: FAIL {len(buffers)} hold buffers, over the limit of {args.max_hold_buffers}")
            return 1
        print(f"hold_census: {len(buffers)} hold buffers, within the limit of {args.max_hold_buffers}")
    print("hold_census: done")
    return 0


if __name__ == "__main__":
    sys.exit(main())
