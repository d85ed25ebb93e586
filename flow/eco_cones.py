#!/usr/bin/env python3
"""ECO cones from two synthesized netlists"""

import argparse
import json
import os
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "tests", "scan"))
from netlist import NetlistError, read_netlists  # noqa: E402

SEQUENTIAL = re.compile(r"^(DFF|SDF|DLL|DHL|ICG|ASYNC)")
CONSTANT = re.compile(r"^1'b[01xz]$")


def fail(message):
    print(f"eco_cones: FAIL {message}")
    sys.exit(1)


def read_directions(lef_paths):
    """Output pins of every cell and macro in the LEFs."""
    outputs = {}
    for path in lef_paths:
        if not os.path.isfile(path):
            fail(f"missing LEF {path}")
        macro = pin = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = words[1]
                    outputs.setdefault(macro, set())
                elif words[0] == "PIN" and macro:
                    pin = words[1]
                elif words[0] == "DIRECTION" and macro and pin and words[1].startswith("OUTPUT"):
                    outputs[macro].add(pin)
                elif words[0] == "END" and len(words) > 1 and words[1] == macro:
                    macro = None
    return outputs


class Design:
    def __init__(self, path, top, outputs):
        modules = read_netlists([path])
        if top not in modules:
            fail(f"{path} has no module {top}")
        module = modules[top]
        self.module = module
        self.masters = module.masters
        self.pins = {}
        self.driver = {}
        self.loads = {}
        aliases = module.aliases

        def resolve(bit):
            seen = 0
            while bit in aliases and seen < 100:
                bit = aliases[bit]
                seen += 1
            return bit

        for name in module.port_bits("input"):
            self.driver[name] = ("port", name)
        for instance, pins in module.instances.items():
            master = module.masters[instance]
            if master not in outputs:
                fail(f"{path}: no LEF for {master} of {instance}")
            self.pins[instance] = {}
            for pin, bits in pins.items():
                if len(bits) != 1:
                    continue
                net = resolve(bits[0])
                self.pins[instance][pin] = net
                if pin in outputs[master]:
                    if net in self.driver and not CONSTANT.match(net):
                        fail(f"{path}: net {net} has two drivers")
                    self.driver[net] = (instance, pin)
                else:
                    self.loads.setdefault(net, []).append((instance, pin))
        self.outputs = outputs
        self.output_bits = {resolve(bit): bit for bit in module.port_bits("output")}

    def is_gate(self, instance):
        master = self.masters[instance]
        return not SEQUENTIAL.match(master) and master in self.outputs and not master.startswith("ecc_tile")

    def inputs(self, instance):
        master = self.masters[instance]
        return {pin: net for pin, net in self.pins[instance].items() if pin not in self.outputs[master]}


SYMMETRIC = re.compile(r"^(AND|OR|NAND|NOR|XOR|XNOR)\d+x")


def gate_key(master, inputs):
    """Inputs by pin, or as a set for a gate whose inputs can be swapped."""
    if SYMMETRIC.match(master):
        return (re.sub(r"x[\dp]+_", "_", master, count=1), tuple(sorted(inputs.values())))
    return (master, tuple(sorted(inputs.items())))


def match_nets(old, new):
    """Map each net of the new netlist to the old net of the same function, where structure shows it."""
    mapping = {}
    for net, (instance, pin) in new.driver.items():
        if instance == "port":
            mapping[net] = net
        elif not new.is_gate(instance) and instance in old.pins and old.masters[instance] == new.masters[instance]:
            old_net = old.pins[instance].get(pin)
            if old_net is not None:
                mapping[net] = old_net

    # Index the old gates by master and input nets
    index = {}
    for instance in old.pins:
        if old.is_gate(instance):
            key = gate_key(old.masters[instance], old.inputs(instance))
            index.setdefault(key, instance)

    # Match the new gates level by level until nothing changes
    pending = [instance for instance in new.pins if new.is_gate(instance)]
    changed = True
    while changed:
        changed = False
        left = []
        for instance in pending:
            inputs = new.inputs(instance)
            mapped = {}
            for pin, net in inputs.items():
                if CONSTANT.match(net):
                    mapped[pin] = net
                elif net in mapping:
                    mapped[pin] = mapping[net]
                else:
                    break
            else:
                key = gate_key(new.masters[instance], mapped)
                partner = index.get(key)
                if partner is not None:
                    for pin in new.outputs[new.masters[instance]]:
                        if pin in new.pins[instance] and pin in old.pins[partner]:
                            mapping[new.pins[instance][pin]] = old.pins[partner][pin]
                    changed = True
                    continue
            left.append(instance)
        pending = left
    return mapping


def db_name(name):
    """Escape brackets as the layout database spells an instance name."""
    return re.sub(r"(?<!\\)([\[\]])", r"\\\1", name)


def main():
    parser = argparse.ArgumentParser(description="Cones of the changed registers, to copy into a routed layout")
    parser.add_argument("--old", required=True, help="the frozen design's synthesized netlist")
    parser.add_argument("--new", required=True, help="the patched design's synthesized netlist")
    parser.add_argument("--top", required=True)
    parser.add_argument("--report", required=True, help="the equivalence report of the two netlists (JSON)")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--out", required=True, help="folder for patch.tsv, registers.tsv and summary.json")
    args = parser.parse_args()

    outputs = read_directions(args.lef)
    try:
        old = Design(args.old, args.top, outputs)
        new = Design(args.new, args.top, outputs)
    except NetlistError as error:
        fail(str(error))

    # Take the changed registers from the equivalence report
    with open(args.report) as handle:
        report = json.load(handle)
    diagnosis = report.get("diagnosis")
    if report.get("verdict") != "NOT-EQUIVALENT" or not diagnosis:
        fail(f"{args.report} holds no difference to patch (verdict {report.get('verdict')})")
    if diagnosis.get("undecided"):
        fail(f"{args.report} leaves {diagnosis['undecided']} points undecided")
    changed = []
    for point in diagnosis["failing"]:
        name, _, kind = point["candidate"].rpartition(":")
        if kind != "data" or name not in new.pins:
            fail(f"difference at {point['candidate']} is not a register's data input")
        changed.append(name)
    added = []
    for entry in diagnosis.get("unmatched", []):
        if entry["design"] != "candidate" or entry["register"] not in new.pins or entry["register"] in old.pins:
            fail(f"unpaired register {entry['register']} of the {entry['design']} is not new in the patched netlist")
        added.append(entry["register"])
    if len(changed) != diagnosis["failing_found"]:
        fail(f"report lists {len(changed)} of {diagnosis['failing_found']} differing points")

    # Check the report against the netlists' own register names
    def registers(design):
        return {name for name in design.pins if SEQUENTIAL.match(design.masters[name]) and not name.startswith("ICG")}
    by_name = sorted(registers(new) - registers(old))
    removed = sorted(registers(old) - registers(new))
    if sorted(added) != by_name or removed:
        fail(f"registers new by name {by_name} and gone {removed} disagree with the report's {sorted(added)}")
    print(f"eco_cones: {len(changed)} registers with new fan-in, {len(added)} new registers")

    mapping = match_nets(old, new)

    # Collect each register's cone up to nets that the old netlist already has
    cone = {}
    targets = [(name, "changed") for name in sorted(changed)] + [(name, "new") for name in sorted(added)]
    for register, kind in targets:
        stack = [net for pin, net in new.inputs(register).items() if pin != "CLK"]
        cells = set()
        while stack:
            net = stack.pop()
            if CONSTANT.match(net) or net in mapping:
                continue
            instance, _ = new.driver.get(net, (None, None))
            if instance is None:
                fail(f"net {net} in the cone of {register} has no driver")
            if instance in added:
                continue
            if instance == "port" or not new.is_gate(instance):
                fail(f"net {net} in the cone of {register} comes from {instance}, which the old netlist lacks")
            if instance in cells:
                continue
            cells.add(instance)
            stack.extend(new.inputs(instance).values())
        for instance in cells:
            cone.setdefault(instance, register)
        print(f"eco_cones: {kind} {register}: {len(cells)} gates in its cone")

    # Refer to a net by its driver in the old netlist, which the layout keeps by name
    def reference(net):
        if CONSTANT.match(net):
            return ["const", net[-1]]
        if net in mapping:
            old_net = mapping[net]
            instance, pin = old.driver.get(old_net, (None, None))
            if instance is None:
                fail(f"old net {old_net} has no driver")
            if instance == "port":
                return ["port", db_name(pin)]
            return ["driver", db_name(instance), pin]
        return ["new", "eco1_net" + re.sub(r"\W", "_", net)]

    os.makedirs(args.out, exist_ok=True)
    rows = []
    for instance in sorted(cone):
        rows.append(["cell", "eco1_" + re.sub(r"\W", "", instance), new.masters[instance], db_name(cone[instance])])
        for pin, net in sorted(new.pins[instance].items()):
            rows.append(["pin", "eco1_" + re.sub(r"\W", "", instance), pin] + reference(net))
    for register in sorted(added):
        rows.append(["register", db_name(register), new.masters[register]])
        for pin, net in sorted(new.inputs(register).items()):
            if pin != "CLK":
                rows.append(["pin", db_name(register), pin] + reference(net))
        for pin in sorted(new.outputs[new.masters[register]]):
            net = new.pins[register].get(pin)
            if net is not None and net in new.loads:
                rows.append(["pin", db_name(register), pin] + reference(net))
    for register in sorted(changed):
        for pin, net in sorted(new.inputs(register).items()):
            if pin != "CLK":
                rows.append(["rewire", db_name(register), pin] + reference(net))
    with open(os.path.join(args.out, "patch.tsv"), "w") as handle:
        for row in rows:
            handle.write("\t".join(row) + "\n")

    # Count the patch's own cells by tile
    by_tile = {}
    for instance, register in cone.items():
        tile = re.match(r"tile\[(\d+)\]", register)
        by_tile[tile.group(1) if tile else "top"] = by_tile.get(tile.group(1) if tile else "top", 0) + 1
    summary = {
        "changed_registers": sorted(changed),
        "new_registers": sorted(added),
        "cone_gates": len(cone),
        "patch_cells": len(cone) + len(added),
        "gates_by_tile": by_tile,
        "new_netlist_cells": len(new.pins),
        "old_netlist_cells": len(old.pins),
        "gates_matched_by_structure": sum(1 for i in new.pins if new.is_gate(i)) - len(
            [i for i in new.pins if new.is_gate(i) and new.pins[i] and all(
                n not in mapping for p, n in new.pins[i].items() if p in new.outputs[new.masters[i]])]),
    }
    with open(os.path.join(args.out, "summary.json"), "w") as handle:
        json.dump(summary, handle, indent=2)
    print(f"eco_cones: the patch is {summary['patch_cells']} cells ({len(cone)} gates and {len(added)} registers), "
          f"against {summary['new_netlist_cells'] - summary['old_netlist_cells']} more cells in the whole netlist")
    print(f"eco_cones: wrote {os.path.join(args.out, 'patch.tsv')}")


if __name__ == "__main__":
    main()
