#!/usr/bin/env python3
"""Expected scan chain lengths and polarity from the netlist and the order table"""

import argparse
import csv
import os
import re
import sys

sys.dont_write_bytecode = True
from netlist import NetlistError, read_cell_pins, read_netlists, model_name

BUFFER = re.compile(r"^(BUF|HB\d)")
INVERTER = re.compile(r"^INV")
FLOP = re.compile(r"^SDFHx")
LOCK_UP_LATCH = re.compile(r"^DLLx")
CLOCK_GATE = re.compile(r"^ICGx")
CLOCK_INPUTS = {"clk": "clk", "scan_clk": "clk", "mclk": "1'b0", "scan_mode": "1'b1"}
SCAN_INPUTS = {"rst_n": "rst_n", "scan_en": "scan_en", "scan_in": "scan_in"}
MIN_MARGIN = 64


def say(message):
    print(f"scan expect: {message}", flush=True)


def read_table(path):
    if not os.path.isfile(path):
        raise NetlistError(f"missing chain table {path}")
    chains = {}
    with open(path, newline="") as handle:
        rows = csv.DictReader(handle, delimiter="\t")
        if rows.fieldnames is None or not {"chain", "position", "instance"} <= set(rows.fieldnames):
            raise NetlistError(f"{path} lacks the columns chain, position, instance")
        for row in rows:
            chains.setdefault(int(row["chain"]), []).append((int(row["position"]), row["instance"].replace("\\", "")))
    for chain, members in chains.items():
        members.sort()
        if [position for position, _ in members] != list(range(len(members))):
            raise NetlistError(f"{path}: positions of chain {chain} are not 0 to {len(members) - 1}")
        chains[chain] = [name for _, name in members]
    return chains


class Level:
    """One module's chains, traced through its buffers and inverters."""

    def __init__(self, module, modules, cells, table, blocks):
        self.module = module
        self.cells = cells
        self.blocks = blocks
        self.issues = []
        self.drivers = {}
        self.input_bits = set(module.port_bits("input"))
        for name, pins in module.instances.items():
            master = module.masters[name]
            for pin, bits in pins.items():
                if self.direction(master, modules, pin) != "output":
                    continue
                names = modules[master].bits(pin) if master in modules else [pin]
                for pin_bit, net in zip(names, bits):
                    self.drivers[net] = (name, pin_bit)
        self.modules = modules
        self.table = table

    def direction(self, master, modules, pin):
        if master in modules:
            return modules[master].direction.get(pin)
        for cell_pin, direction in self.cells.get(model_name(master), []):
            if cell_pin == pin:
                return direction
        return None

    def net(self, instance, pin_bit):
        pins = self.module.instances[instance]
        master = self.module.masters[instance]
        pin = pin_bit.split("[")[0]
        if pin not in pins:
            return None
        names = self.modules[master].bits(pin) if master in self.modules else [pin]
        return dict(zip(names, pins[pin])).get(pin_bit)

    def source(self, net):
        """Walk back from a net through buffers and inverters to the element that drives it."""
        inverters = buffers = 0
        for _ in range(1000):
            while net in self.module.aliases:
                net = self.module.aliases[net]
            if net is None or net.startswith("1'b"):
                return ("constant", net), inverters, buffers
            if net in self.input_bits:
                return ("port", net), inverters, buffers
            if net not in self.drivers:
                return ("undriven", net), inverters, buffers
            instance, pin = self.drivers[net]
            base = model_name(self.module.masters[instance])
            if BUFFER.match(base):
                buffers += 1
            elif INVERTER.match(base):
                inverters += 1
            else:
                return ("pin", instance, pin), inverters, buffers
            net = self.net(instance, "A")
        return ("loop", net), inverters, buffers

    def element(self, chain, instance):
        """Input pin, output pin, length and inversions of one table entry."""
        master = self.module.masters[instance]
        if master in self.blocks:
            length, inverted = self.blocks[master][chain]
            return f"scan_in[{chain}]", f"scan_out[{chain}]", length, inverted, "block"
        base = model_name(master)
        if FLOP.match(base):
            return "SI", "QN", 1, 1, "flop"
        if LOCK_UP_LATCH.match(base):
            return "D", "Q", 0, 0, "latch"
        return None

    def expect(self, chain_count):
        results = {}
        on_chain = set()
        for chain in range(chain_count):
            members = self.table.get(chain)
            if not members:
                self.issues.append(f"chain {chain}: missing from the order table")
                continue
            length = inversions = buffers = link_inverters = 0
            counts = {"flop": 0, "latch": 0, "block": 0}
            previous = ("port", f"scan_in[{chain}]")
            complete = True
            for position, instance in enumerate(members):
                where = f"chain {chain} position {position} ({instance})"
                if instance not in self.module.instances:
                    self.issues.append(f"{where}: not in the netlist")
                    complete = False
                    previous = None
                    continue
                # A block sits on every chain once, a flip-flop or latch on one chain
                key = (instance, chain) if self.module.masters[instance] in self.blocks else instance
                if key in on_chain:
                    self.issues.append(f"{where}: already on a chain")
                on_chain.add(key)
                described = self.element(chain, instance)
                if described is None:
                    self.issues.append(f"{where}: {self.module.masters[instance]} is no scan element")
                    complete = False
                    previous = None
                    continue
                in_pin, out_pin, size, inverted, kind = described
                found, link_inverted, link_buffers = self.source(self.net(instance, in_pin))
                if previous is not None and found != previous:
                    self.issues.append(f"{where}: {in_pin} is driven from {describe(found)}, "
                                       f"the table gives {describe(previous)}")
                length += size
                inversions += inverted + link_inverted
                link_inverters += link_inverted
                buffers += link_buffers
                counts[kind] += 1
                previous = ("pin", instance, out_pin)
            found, link_inverted, link_buffers = self.source(f"scan_out[{chain}]")
            if previous is not None and found != previous:
                self.issues.append(f"chain {chain}: scan_out[{chain}] is driven from {describe(found)}, "
                                   f"the table gives {describe(previous)}")
            inversions += link_inverted
            link_inverters += link_inverted
            buffers += link_buffers
            results[chain] = {"length": length, "inverted": inversions % 2, "complete": complete,
                              "buffers": buffers, "inverters": link_inverters, **counts}
        extra = sorted(set(self.table) - set(range(chain_count)))
        if extra:
            self.issues.append(f"order table has chains {extra} beyond the {chain_count} ports")
        off_chain = [name for name, master in self.module.masters.items()
                     if FLOP.match(model_name(master)) and name not in on_chain]

        # Every scan flip-flop and clock gate must see scan_en on its SE pin
        self.enabled = 0
        for name, master in self.module.masters.items():
            base = model_name(master)
            if FLOP.match(base) or CLOCK_GATE.match(base):
                self.enabled += 1
                found = self.source(self.net(name, "SE"))[0]
                if found != ("port", "scan_en"):
                    self.issues.append(f"{name}: SE is driven from {describe(found)}, not scan_en")
        return results, off_chain


def describe(found):
    if found[0] == "pin":
        return f"{found[1]}/{found[2]}"
    return f"{found[0]} {found[1]}"


def write_variants(path, modules, cells):
    """Models for the other thresholds, and empty ones for physical cells."""
    defined = set(modules) | set(cells)
    used = {}
    for module in modules.values():
        for instance, master in module.masters.items():
            used.setdefault(master, module.instances[instance])
    lines = ["// Threshold variants of the kit's cell models", ""]
    for master in sorted(used):
        if master in defined:
            continue
        base = model_name(master)
        if base in cells:
            ports = cells[base]
            lines.append(f"module {master} ({', '.join(pin for pin, _ in ports)});")
            lines += [f"  {direction} {pin};" for pin, direction in ports]
            lines.append(f"  {base} base ({', '.join(f'.{pin}({pin})' for pin, _ in ports)});")
            lines += ["endmodule", ""]
        elif not any(used[master].values()):
            lines += [f"module {master};", "endmodule", ""]
        else:
            raise NetlistError(f"no model for {master}")
    with open(path, "w") as handle:
        handle.write("\n".join(lines))


def write_bench(out_dir, top, chain_count, shift_cycles):
    connections = []
    for port in top.ports:
        direction = top.direction.get(port)
        if direction == "output":
            connections.append(f".{port}({'scan_out' if port == 'scan_out' else ''})")
        elif port in CLOCK_INPUTS:
            connections.append(f".{port}({CLOCK_INPUTS[port]})")
        elif port in SCAN_INPUTS:
            connections.append(f".{port}({SCAN_INPUTS[port]})")
        elif direction == "input":
            connections.append(f".{port}('0)")
        else:
            raise NetlistError(f"port {port} of {top.name} has no direction")
    driven = {connection.split("(")[1].rstrip(")") for connection in connections}
    if not {"clk", "scan_en", "scan_in", "scan_out"} <= driven:
        raise NetlistError(f"{top.name} lacks a clock, scan_en, scan_in or scan_out port")
    with open(os.path.join(out_dir, "dut.svh"), "w") as handle:
        handle.write(f"  {top.name} dut (\n    " + ",\n    ".join(connections) + "\n  );\n")
    with open(os.path.join(out_dir, "chains.svh"), "w") as handle:
        handle.write(f"  localparam int CHAINS = {chain_count};\n  localparam int SHIFT_CYCLES = {shift_cycles};\n")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", action="append", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--chains", required=True, help="order table of the top")
    parser.add_argument("--block", action="append", default=[], metavar="MODULE=TABLE",
                        help="order table of a hardened block that the top instantiates")
    parser.add_argument("--models", required=True, help="the kit's Verilog cell models")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    os.makedirs(args.out, exist_ok=True)

    try:
        # Read the netlists and the kit's models
        model_files, cells = read_cell_pins(args.models)
        modules = read_netlists(args.netlist)
        say(f"read {len(modules)} modules from {len(args.netlist)} netlists, {len(cells)} cell models")
        if args.top not in modules:
            raise NetlistError(f"no module {args.top} in {' '.join(args.netlist)}")
        top = modules[args.top]
        chain_count = len(top.bits("scan_in"))
        if chain_count != len(top.bits("scan_out")) or "scan_in" not in top.direction:
            raise NetlistError(f"{args.top} has no matching scan_in and scan_out ports")

        # Trace the blocks' chains first, since the top's chains run through them
        blocks = {}
        issues = []
        rows = []
        for given in args.block:
            name, _, path = given.partition("=")
            if name not in modules:
                raise NetlistError(f"no module {name} for the table {path}")
            level = Level(modules[name], modules, cells, read_table(path), {})
            results, off_chain = level.expect(chain_count)
            issues += [f"{name}: {issue}" for issue in level.issues]
            if len(results) != chain_count or not all(r["complete"] for r in results.values()):
                raise NetlistError(f"chains of {name} are incomplete: {'; '.join(level.issues[:5])}")
            blocks[name] = {chain: (r["length"], r["inverted"]) for chain, r in results.items()}
            rows += [(name, chain, r) for chain, r in sorted(results.items())]
            say(f"{name}: {len(results)} chains, lengths {min(b[0] for b in blocks[name].values())} to "
                f"{max(b[0] for b in blocks[name].values())}, {len(off_chain)} scan flops off the chains, "
                f"SE traced on {level.enabled} flops and clock gates")

        level = Level(top, modules, cells, read_table(args.chains), blocks)
        results, off_chain = level.expect(chain_count)
        issues += [f"{args.top}: {issue}" for issue in level.issues]
        rows += [(args.top, chain, r) for chain, r in sorted(results.items())]
        if not results:
            raise NetlistError("no chain of the top could be traced")
        longest = max(r["length"] for r in results.values())
        say(f"{args.top}: {len(results)} chains, lengths {min(r['length'] for r in results.values())} to "
            f"{longest}, {len(off_chain)} scan flops off the chains, SE traced on {level.enabled} flops and "
            f"clock gates, {len(issues)} structural issues")
        if off_chain:
            say(f"{args.top}: off-chain scan flops include {', '.join(sorted(off_chain)[:5])}")

        # Write the expectation, the issues and the bench's include files
        with open(os.path.join(args.out, "expect.tsv"), "w") as handle:
            handle.write("module\tchain\tlength\tinverted\tflops\tlatches\tblocks\tbuffers\tinverters\tcomplete\n")
            for name, chain, r in rows:
                handle.write(f"{name}\t{chain}\t{r['length']}\t{r['inverted']}\t{r['flop']}\t{r['latch']}\t"
                             f"{r['block']}\t{r['buffers']}\t{r['inverters']}\t{int(r['complete'])}\n")
        with open(os.path.join(args.out, "issues.txt"), "w") as handle:
            handle.write("".join(f"{issue}\n" for issue in issues))
        for issue in issues[:20]:
            say(f"issue: {issue}")
        write_variants(os.path.join(args.out, "variants.v"), modules, cells)
        with open(os.path.join(args.out, "models.f"), "w") as handle:
            handle.write("".join(f"{path}\n" for path in model_files))
        write_bench(args.out, top, chain_count, 2 * longest + MIN_MARGIN)
        say(f"shift of {2 * longest + MIN_MARGIN} cycles, files in {args.out}")
    except (NetlistError, OSError, ValueError, KeyError) as error:
        say(f"FAIL {error}")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
