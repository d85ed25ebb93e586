#!/usr/bin/env python3
"""Floorplan and scan checks on a placed tile"""

import argparse
import glob
import os
import re
import sys

# The routed tile is held to 51% to 53% of the core less the keep-out, which leaves its cells about 200 um2
# of growth inside the die goal. An earlier stage names its own band.
UTILIZATION_BAND = (51.0, 53.0)
KEEP_OUT_SHARE = 0.30
CHAIN_COUNT = 16
METAL_LAYERS = [f"M{n}" for n in range(1, 10)]
TOP_SIGNAL_LAYER = "M6"
OUTPUT_PINS = {"Y", "QN", "GCLK", "H", "L", "CON", "SN"}


def statements(text, section):
    """Split one DEF section into statements that begin with '-'."""
    match = re.search(rf"^{section} \d+ ;(.*?)^END {section}", text, re.S | re.M)
    if not match:
        raise ValueError(f"no {section} section")
    return [s.strip() for s in re.split(r"^\s*- ", match.group(1), flags=re.M) if s.strip()]


def clean(name):
    return name.replace("\\", "")


def overlaps(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def read_macro_sizes(lef_files):
    """Sizes of cells and sites, by name."""
    sizes = {}
    for path in lef_files:
        with open(path) as lef:
            for name, width, height in re.findall(
                    r"^(?:MACRO|SITE) (\S+)\n.*?^\s*SIZE ([\d.]+) BY ([\d.]+)", lef.read(), re.S | re.M):
                sizes[name] = (float(width), float(height))
    if not sizes:
        raise ValueError("no cell sizes in the LEF files")
    return sizes


def read_def(path, sizes):
    with open(path) as handle:
        text = handle.read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(v) / units for v in re.search(
        r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
    layout = {"die": die, "rows": [], "blockages": [], "pins": {}, "cells": {}, "nets": {},
              "wires": [], "supply": [], "port_inputs": set(), "pin_nets": {}}

    # Collect rows, blockages, pins, cells, nets and supply shapes
    for site, x, y, count, step in re.findall(
            r"^ROW \S+ (\S+) (\d+) (\d+) \S+ DO (\d+) BY 1 STEP (\d+)", text, re.M):
        x, y = int(x) / units, int(y) / units
        layout["rows"].append((x, y, x + int(count) * int(step) / units, y + sizes[site][1]))

    for layer, *box in re.findall(r"- (LAYER \S+|PLACEMENT) RECT \( (\d+) (\d+) \) \( (\d+) (\d+) \)", text):
        layout["blockages"].append((layer.replace("LAYER ", ""), tuple(int(v) / units for v in box)))

    for entry in statements(text, "PINS"):
        name = clean(entry.split()[0])
        place = re.search(r"\+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \)", entry)
        layer = re.search(r"\+ LAYER (\S+)", entry)
        layout["pins"][name] = (layer.group(1) if layer else None,
                                (int(place.group(1)) / units, int(place.group(2)) / units) if place else None)
        if "DIRECTION INPUT" in entry:
            layout["port_inputs"].add(name)
        net = re.search(r"\+ NET (\S+)", entry)
        if net:
            layout["pin_nets"][name] = clean(net.group(1))

    for entry in statements(text, "COMPONENTS"):
        fields = entry.split()
        place = re.search(r"\+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \) (\S+)", entry)
        if fields[1] not in sizes:
            raise ValueError(f"no LEF size for {fields[1]}")
        width, height = sizes[fields[1]]
        if place and place.group(3) in ("E", "W", "FE", "FW"):
            width, height = height, width
        box = None
        if place:
            x, y = int(place.group(1)) / units, int(place.group(2)) / units
            box = (x, y, x + width, y + height)
        layout["cells"][clean(fields[0])] = (fields[1], box)

    for entry in statements(text, "NETS"):
        name = clean(entry.split()[0])
        layout["nets"][name] = [(clean(a), b) for a, b in re.findall(r"\( (\S+) (\S+) \)", entry.split("+")[0])]
        layout["wires"] += re.findall(r"(?:ROUTED|NEW) (M\d+)", entry)

    for entry in statements(text, "SPECIALNETS"):
        for layer, width, x0, y0, x1, y1 in re.findall(
                r"(M\d+) (\d+) \+ SHAPE \S+ \( (-?\d+) (-?\d+) \) \( (\S+) (\S+) \)", entry):
            half = int(width) / units / 2
            x0, y0 = int(x0) / units, int(y0) / units
            x1 = x0 if x1 == "*" else int(x1) / units
            y1 = y0 if y1 == "*" else int(y1) / units
            grow_x = half if x0 == x1 else 0
            grow_y = half if y0 == y1 else 0
            layout["supply"].append((layer, (min(x0, x1) - grow_x, min(y0, y1) - grow_y,
                                             max(x0, x1) + grow_x, max(y0, y1) + grow_y)))
    return layout


def read_make_settings(path):
    settings = {}
    with open(path) as config:
        for line in config:
            match = re.match(r"\s*(?:override\s+)?(?:export\s+)?(\w+)\s*[:?]?=\s*(.*)", line)
            if match:
                settings[match.group(1)] = match.group(2).strip()
    return settings


def layer_number(name):
    return int(name[1:])


class Report:
    def __init__(self):
        self.failures = 0

    def check(self, name, passed, detail):
        print(f"{'PASS' if passed else 'FAIL'} {name}: {detail}", flush=True)
        if not passed:
            self.failures += 1


def check_keep_out(layout, report):
    die = layout["die"]
    rows = layout["rows"]
    core = (min(r[0] for r in rows), min(r[1] for r in rows), max(r[2] for r in rows), max(r[3] for r in rows))
    placement = [box for layer, box in layout["blockages"] if layer == "PLACEMENT"]
    if len(placement) != 1:
        report.check("keep-out", False, f"{len(placement)} placement blockages, expected one")
        return core, None
    keep = placement[0]
    width_share = (core[2] - keep[0]) / (core[2] - core[0])
    height_share = (core[3] - keep[1]) / (core[3] - core[1])
    corner = abs(keep[2] - die[2]) < 1e-3 and abs(keep[3] - die[3]) < 1e-3
    shaped = abs(width_share - KEEP_OUT_SHARE) < 0.01 and abs(height_share - KEEP_OUT_SHARE) < 0.01
    report.check("keep-out shape", corner and shaped,
                 f"({keep[0]:.3f}, {keep[1]:.3f}) to the northeast corner, {100 * width_share:.1f}% of the core "
                 f"width by {100 * height_share:.1f}% of its height")

    blocked = sorted({layer for layer, box in layout["blockages"] if box == keep and layer in METAL_LAYERS},
                     key=layer_number)
    missing = [layer for layer in METAL_LAYERS if layer not in blocked]
    report.check("keep-out layers", not missing, f"obstructions on {' '.join(blocked)}"
                 + (f", none on {' '.join(missing)}" if missing else ""))

    intruders = [name for name, (_, box) in layout["cells"].items() if box and overlaps(box, keep)]
    intruders += [f"row at y={r[1]:.2f}" for r in rows if overlaps(r, keep)]
    intruders += [f"{layer} supply shape" for layer, box in layout["supply"] if overlaps(box, keep)]
    report.check("keep-out empty", not intruders,
                 "no cell, row or supply shape inside" if not intruders
                 else f"{len(intruders)} inside, such as {', '.join(intruders[:3])}")
    return core, keep


def check_utilization(layout, core, keep, band, report):
    area = 0.0
    for master, box in layout["cells"].values():
        if master.startswith(("FILLER", "DECAP")) or box is None:
            continue
        area += (box[2] - box[0]) * (box[3] - box[1])
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    free = core_area
    if keep:
        free -= max(0.0, min(core[2], keep[2]) - keep[0]) * max(0.0, min(core[3], keep[3]) - keep[1])
    utilization = 100 * area / free
    low, high = band
    report.check("utilization", low <= utilization <= high,
                 f"{utilization:.1f}% of the core less the keep-out ({area:.1f} of {free:.1f} um2; "
                 f"{100 * area / core_area:.1f}% of the whole core), band {low:g}% to {high:g}%")


def edge_of(layout, location):
    die = layout["die"]
    x, y = location
    distances = {"west": x - die[0], "east": die[2] - x, "south": y - die[1], "north": die[3] - y}
    return min(distances, key=distances.get)


def mean_x(layout, names):
    return sum(layout["pins"][n][1][0] for n in names) / len(names)


def check_pins(layout, keep, report):
    wrong = []
    for name, (layer, location) in sorted(layout["pins"].items()):
        if name in ("VDD", "VSS"):
            continue
        if location is None:
            wrong.append(f"{name} unplaced")
            continue
        edge = edge_of(layout, location)
        if name.startswith(("host_", "csr_")) or name in ("rst_n", "scan_en"):
            good = edge == "south"
        elif name.startswith("phy_") or name == "clk":
            good = edge == "north" and (keep is None or location[0] < keep[0])
        elif name.startswith("scan_in"):
            good = edge == "west"
        elif name.startswith("scan_out"):
            good = edge == "east" and (keep is None or location[1] < keep[1])
        else:
            good = False
        if not good:
            wrong.append(f"{name} on the {edge} edge at ({location[0]:.2f}, {location[1]:.2f})")
    report.check("pin sides", not wrong, f"{len(layout['pins'])} pins on their edges" if not wrong
                 else f"{len(wrong)} misplaced, such as {'; '.join(wrong[:3])}")

    supply = [name for name in ("VDD", "VSS") if layout["pins"].get(name, (None,))[0] == TOP_SIGNAL_LAYER]
    report.check("supply pins", len(supply) == 2, f"{' and '.join(supply) or 'none'} on {TOP_SIGNAL_LAYER}")

    # Byte order along the edges, where the buses are present
    def byte(name, index):
        return [f"{name}[{8 * index + bit}]" for bit in range(8)]
    order = []
    if all(f"host_wr_data[{b}]" in layout["pins"] for b in range(256)):
        south = [mean_x(layout, byte("host_wr_data", k)) for k in range(32)]
        if south != sorted(south):
            order.append("host bytes not west to east")
    if all(f"phy_wr_cw[{b}]" in layout["pins"] for b in range(280)):
        north = [mean_x(layout, byte("phy_wr_cw", s)) for s in range(35)]
        data = north[3:]
        if data != sorted(data) or not all(north[18] < north[c] < north[19] for c in range(3)):
            order.append("codeword symbols out of order or check symbols not in the middle")
    if order:
        report.check("pin order", False, "; ".join(order))
    elif "host_wr_data[0]" in layout["pins"]:
        report.check("pin order", True, "bytes west to east, check symbols between symbols 18 and 19")


def distance_to(box, point):
    """Distance along x plus along y from a point to the nearest point of a box."""
    x, y = point
    return max(box[0] - x, 0, x - box[2]) + max(box[1] - y, 0, y - box[3])


def check_port_buffers(layout, settings, report):
    """Each port's first cell (every load of an input, the driver of an output) within reach of its pin."""
    if "PORT_BUFFER_REACH" not in settings:
        report.check("port buffers", False, "the flow's settings give no PORT_BUFFER_REACH")
        return
    reach = float(settings["PORT_BUFFER_REACH"])
    far = []
    ports = 0
    for name, (layer, location) in sorted(layout["pins"].items()):
        if name in ("VDD", "VSS", "clk") or location is None:
            continue
        members = [(inst, pin) for inst, pin in layout["nets"].get(layout["pin_nets"].get(name), []) if inst != "PIN"]
        if name not in layout["port_inputs"]:
            members = [(inst, pin) for inst, pin in members if pin in OUTPUT_PINS]
        if not members:
            continue
        ports += 1
        for inst, pin in members:
            box = layout["cells"][inst][1]
            if box is None:
                far.append((float("inf"), name, inst))
                continue
            distance = distance_to(box, location)
            if distance > reach:
                far.append((distance, name, inst))
    far.sort(reverse=True)
    examples = "; ".join(f"{name} to {inst} {distance:.1f} um" for distance, name, inst in far[:3])
    report.check("port buffers", not far and ports > 0,
                 f"the first cells of {ports} ports within {reach:g} um of their pins" if not far and ports
                 else f"{len(far)} cells of {ports} ports beyond {reach:g} um of their pins, such as {examples}")


def driver_of(layout, net, drivers, inputs):
    """Trace a net back through buffers and inverters to a flip-flop output or a port."""
    for _ in range(64):
        source = drivers.get(net)
        if source is None or source[0] == "PIN":
            return source
        inst, pin = source
        if not layout["cells"][inst][0].startswith(("BUF", "INV", "HB")):
            return source
        net = inputs.get(inst)
    return None


def check_chains(layout, chain_file, report):
    chains = {}
    with open(chain_file) as handle:
        header = handle.readline().split()
        if header != ["chain", "position", "instance"]:
            raise ValueError(f"{chain_file}: unexpected header {header}")
        for line in handle:
            chain, position, inst = line.split()
            chains.setdefault(int(chain), []).append((int(position), clean(inst)))
    members = {k: [inst for _, inst in sorted(v)] for k, v in chains.items()}
    lengths = [len(members.get(k, [])) for k in range(CHAIN_COUNT)]
    report.check("chain count", sorted(chains) == list(range(CHAIN_COUNT)),
                 f"{len(chains)} chains, expected {CHAIN_COUNT}")
    report.check("chain balance", max(lengths) - min(lengths) <= 1,
                 f"lengths {min(lengths)} to {max(lengths)}")

    flops = {name for name, (master, _) in layout["cells"].items() if master.startswith("SDF")}
    listed = [inst for chain in members.values() for inst in chain]
    duplicates = len(listed) - len(set(listed))
    missing = flops - set(listed)
    strangers = set(listed) - flops
    report.check("chain membership", not (duplicates or missing or strangers),
                 f"{len(flops)} scan flip-flops, {len(missing)} on no chain, {duplicates} on two, "
                 f"{len(strangers)} listed but not scan flip-flops")

    # Follow each chain through the netlist
    drivers, inputs, scan_inputs, outputs = {}, {}, {}, {}
    for net, pins in layout["nets"].items():
        for inst, pin in pins:
            if inst == "PIN":
                if pin in layout["port_inputs"]:
                    drivers[net] = ("PIN", pin)
                else:
                    outputs[pin] = net
            elif pin in OUTPUT_PINS:
                drivers[net] = (inst, pin)
            elif pin == "A":
                inputs[inst] = net
            elif pin == "SI":
                scan_inputs[inst] = net
    broken = []
    for chain, chain_members in sorted(members.items()):
        expected = ("PIN", f"scan_in[{chain}]")
        for inst in chain_members:
            found = driver_of(layout, scan_inputs.get(inst), drivers, inputs)
            if found != expected:
                broken.append(f"chain {chain} at {inst}: driven by {found}, expected {expected}")
                break
            expected = (inst, "QN")
        else:
            found = driver_of(layout, outputs.get(f"scan_out[{chain}]"), drivers, inputs)
            if found != expected:
                broken.append(f"chain {chain} at scan_out: driven by {found}, expected {expected}")
    report.check("chain wiring", not broken, "every chain runs from scan_in to scan_out in the listed order"
                 if not broken else f"{len(broken)} broken, such as {broken[0]}")


def check_layers(layout, settings, report):
    top = settings.get("MAX_ROUTING_LAYER", "")
    low = settings.get("MIN_ROUTING_LAYER", "")
    good = bool(re.fullmatch(r"M\d", top) and re.fullmatch(r"M\d", low)) \
        and 1 <= layer_number(low) <= layer_number(top) <= layer_number(TOP_SIGNAL_LAYER)
    report.check("routing layers", good, f"flow routes {low or '?'} to {top or '?'}, limit M1 to {TOP_SIGNAL_LAYER}")
    above = sorted({layer for layer in layout["wires"] if layer_number(layer) > layer_number(TOP_SIGNAL_LAYER)})
    above += sorted({layer for layer, _ in layout["supply"] if layer_number(layer) > layer_number(TOP_SIGNAL_LAYER)})
    report.check("layers used", not above, f"{len(layout['wires'])} signal segments, none above {TOP_SIGNAL_LAYER}"
                 if not above else f"wires on {' '.join(above)}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True, help="placed or routed DEF")
    parser.add_argument("--chains", required=True, help="chain order written by the stitch step")
    parser.add_argument("--config", required=True, help="the flow's config.mk")
    parser.add_argument("--band", nargs=2, type=float, default=UTILIZATION_BAND, metavar=("LOW", "HIGH"),
                        help="utilization band in percent (default: the routed tile's)")
    parser.add_argument("--lef", nargs="*", help="cell LEF files (default: the platform's three thresholds)")
    args = parser.parse_args()

    lef_files = args.lef or sorted(glob.glob(os.path.join(
        os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7/lef/asap7sc7p5t_28_*_1x_220121a.lef")))
    # Read the layout and the flow's settings, then run every check
    try:
        print(f"reading {args.def_file}", flush=True)
        layout = read_def(args.def_file, read_macro_sizes(lef_files))
        settings = read_make_settings(args.config)
        report = Report()
        core, keep = check_keep_out(layout, report)
        check_utilization(layout, core, keep, args.band, report)
        check_pins(layout, keep, report)
        check_port_buffers(layout, settings, report)
        check_chains(layout, args.chains, report)
        check_layers(layout, settings, report)
    except (OSError, ValueError, KeyError, AttributeError, IndexError) as error:
        print(f"FAIL cannot check: {error}", flush=True)
        return 2
    print(f"{report.failures} failed" if report.failures else "all checks passed", flush=True)
    return 1 if report.failures else 0


if __name__ == "__main__":
    sys.exit(main())
