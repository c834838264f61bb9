#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

from netlist import (LINK_INVERTER, Module, NetlistError, bind_pins, classify_cell, is_spare_flop, read_models,
                     read_netlist)
from simulate import run, write_file_list

BUFFER = re.compile(r"^(BUF|HB)")
PLAIN_FLOP = re.compile(r"^(DFF|DHL|DLL)")


class Chain:
    def __init__(self):
        self.flops = []
        self.spares = 0
        self.buffers = 0
        self.inverters = 0
        self.start = None


class Tracer:
    def __init__(self, modules, cells):
        self.modules = modules
        self.cells = cells
        self.views = {}
        self.traced = {}
        self.reached = {}

    def definition(self, cell):
        if cell in self.modules:
            return self.modules[cell]
        if cell in self.cells:
            return self.cells[cell]
        raise NetlistError(f"no model or netlist for cell {cell}")

    def view(self, name):
        """Drivers and pins of one module, with its assigns merged into nets."""
        if name in self.views:
            return self.views[name]
        module = self.modules[name]
        parent = {}

        def root(bit):
            while parent.get(bit, bit) != bit:
                bit = parent[bit]
            return bit

        for left, right in module.assigns:
            parent[root(left)] = root(right)

        drivers = {}
        bindings = {}
        for instance in module.instances:
            cell, instance_name, _ = instance
            definition = self.definition(cell)
            bound = {pin: root(net) for pin, net in bind_pins(instance, definition, name).items()}
            bindings[instance_name] = bound
            for pin, net in bound.items():
                if definition.direction(pin) == "output":
                    drivers.setdefault(net, []).append((cell, instance_name, pin))
        for port, (direction, _, _) in module.ports.items():
            if direction == "input":
                for bit in module.pin_bits(port):
                    drivers.setdefault(root(bit), []).append(("port", bit, None))
        self.views[name] = (root, drivers, bindings)
        return self.views[name]

    def trace(self, module_name, output_bit):
        key = (module_name, output_bit)
        if key in self.traced:
            return self.traced[key]
        root, drivers, bindings = self.view(module_name)
        chain = Chain()
        net = root(output_bit)
        seen = set()
        while True:
            if net in seen:
                raise NetlistError(f"{module_name}: {output_bit} runs into a loop at net {net}")
            seen.add(net)
            if re.fullmatch(r"[01xz]", net):
                raise NetlistError(f"{module_name}: {output_bit} is cut, its chain ends on a constant {net} "
                                   f"after {len(chain.flops)} flops")
            found = drivers.get(net, [])
            if not found:
                raise NetlistError(f"{module_name}: {output_bit} is cut, net {net} has no driver "
                                   f"after {len(chain.flops)} flops")
            if len(found) > 1:
                raise NetlistError(f"{module_name}: net {net} on the chain of {output_bit} has {len(found)} drivers")
            cell, instance, pin = found[0]
            if cell == "port":
                chain.start = instance
                break
            bound = bindings[instance]
            definition = self.definition(cell)
            if "SI" in definition.ports and pin == "QN":
                chain.flops.append(f"{module_name}/{instance}")
                chain.spares += is_spare_flop(instance)
                net = bound.get("SI")
            elif BUFFER.match(cell):
                chain.buffers += 1
                net = bound.get("A")
            elif LINK_INVERTER.match(cell):
                chain.inverters += 1
                net = bound.get("A")
            elif cell in self.modules:
                inner = self.trace(cell, pin)
                chain.flops.extend(f"{instance}.{flop}" for flop in inner.flops)
                chain.spares += inner.spares
                chain.buffers += inner.buffers
                chain.inverters += inner.inverters
                net = bound.get(inner.start)
            else:
                raise NetlistError(f"{module_name}: the chain of {output_bit} runs through {cell} {instance}.{pin}")
            if net is None:
                raise NetlistError(f"{module_name}: {output_bit} is cut at an open pin of {instance}")
        self.traced[key] = chain
        self.reached.setdefault(module_name, set()).update(
            flop.split("/", 1)[1] for flop in chain.flops if flop.startswith(f"{module_name}/"))
        return chain


def index_of(bit):
    match = re.fullmatch(r"\w+\[(\d+)\]", bit)
    return int(match.group(1)) if match else 0


def trace_level(args):
    """Returns the problems found and the chain table of the level."""
    modules = {}
    for path in [args.netlist] + args.block:
        print(f"read netlist {path}")
        for name, module in read_netlist(path).items():
            modules.setdefault(name, module)
    cells = {}
    for path in args.models:
        print(f"read cell models {path}")
        cells.update(read_models(path))
    if args.top not in modules:
        raise NetlistError(f"no module {args.top} in {args.netlist}")

    # Physical-only cells have no pins and no model
    stubs = set()
    for module in modules.values():
        for cell, name, pins in module.instances:
            if cell not in modules and cell not in cells:
                if classify_cell(cell) == "physical" and not any(pins.values()):
                    stubs.add(cell)
                else:
                    raise NetlistError(f"{module.name}: no model for cell {cell} of {name}")
    with open(args.out / "physical_cells.v", "w") as stub_file:
        print("// Generated by checks/scan_shift.py: empty models of physical-only cells", file=stub_file)
        for cell in sorted(stubs):
            print(f"module {cell};\nendmodule", file=stub_file)
            cells[cell] = Module(cell)

    top = modules[args.top]
    tracer = Tracer(modules, cells)
    if "scan_out" not in top.ports or "scan_in" not in top.ports:
        raise NetlistError(f"{args.top} has no scan_in or scan_out port")
    outputs = top.pin_bits("scan_out")
    inputs = top.pin_bits("scan_in")

    problems = []
    if len(outputs) != args.chains or len(inputs) != args.chains:
        problems.append(f"{len(inputs)} scan inputs and {len(outputs)} scan outputs, {args.chains} chains expected")

    # CHAINS
    table = []
    print(f"{'chain':>5} {'flops':>6} {'spares':>7} {'buffers':>8} {'inverters':>10}  start")
    for bit in sorted(outputs, key=index_of):
        try:
            chain = tracer.trace(args.top, bit)
        except NetlistError as error:
            problems.append(str(error))
            print(f"{index_of(bit):5d}  cut")
            continue
        chain_index = index_of(bit)
        print(f"{chain_index:5d} {len(chain.flops):6d} {chain.spares:7d} {chain.buffers:8d} {chain.inverters:10d}  "
              f"{chain.start}")
        if index_of(chain.start) != chain_index:
            problems.append(f"{bit} is reached from {chain.start}")
        if len(chain.flops) > args.limit:
            problems.append(f"{bit} holds {len(chain.flops)} flops, over the limit of {args.limit}")
        if not chain.flops:
            problems.append(f"{bit} holds no flop")
        table.append((chain_index, len(chain.flops), chain.spares))

    # FULL SCAN
    # Every flop of every module that the chains pass through must be on one of them
    for name in sorted({args.top} | set(tracer.reached)):
        flops = set()
        for cell, instance, _ in modules[name].instances:
            definition = cells.get(cell)
            if definition is not None and "SI" in definition.ports:
                flops.add(instance)
            elif PLAIN_FLOP.match(cell):
                problems.append(f"{name}: {instance} ({cell}) is not a scan flop")
        missing = flops - tracer.reached.get(name, set())
        spares = {flop for flop in flops if is_spare_flop(flop)}
        print(f"{name}: {len(flops)} scan flops, {len(flops) - len(missing)} on the chains, "
              f"{len(spares - missing)} of {len(spares)} spare flops on the chains")
        if missing & spares:
            problems.append(f"{name}: {len(missing & spares)} of {len(spares)} spare flops on no chain, "
                            f"such as {sorted(missing & spares)[0]}")
        if missing - spares:
            problems.append(f"{name}: {len(missing - spares)} scan flops on no chain, "
                            f"such as {sorted(missing - spares)[0]}")
    return problems, table


def add_trace_arguments(parser):
    """The options that trace_level reads."""
    parser.add_argument("--netlist", default="", help="the level's netlist")
    parser.add_argument("--block", action="append", default=[], help="netlists of the blocks it holds")
    parser.add_argument("--models", action="append", default=[], help="cell and macro models")
    parser.add_argument("--top", required=True)
    parser.add_argument("--chains", type=int, required=True, help="number of chains the level must have")
    parser.add_argument("--limit", type=int, required=True, help="most flops a chain may hold")


def main():
    parser = argparse.ArgumentParser(description="Traces every scan chain of a netlist and shifts random bits through them.")
    add_trace_arguments(parser)
    parser.add_argument("--bench", action="append", default=[], help="bench files")
    parser.add_argument("--out", type=Path, required=True)
    parser.add_argument("--simulate", required=True, help="simulator command line, reading OUT/files.f")
    args = parser.parse_args()
    args.out.mkdir(parents=True, exist_ok=True)

    # TRACE
    try:
        if not args.netlist:
            raise NetlistError(f"no placed or routed netlist of {args.top}")
        problems, table = trace_level(args)
    except NetlistError as error:
        print(f"FAIL scan chains: {error}")
        return 1
    table_path = args.out / "chains.txt"
    with open(table_path, "w") as table_file:
        print(f"// Generated by checks/scan_shift.py from {args.netlist}: chain and flop count", file=table_file)
        for chain_index, length, _ in table:
            print(f"{chain_index} {length}", file=table_file)
    print(f"wrote {table_path}")
    if problems:
        for problem in problems[:10]:
            print(f"FAIL scan chains: {problem}")
        print("FAIL scan shift: not simulated, because the chains are broken")
        return 1
    longest = max(length for _, length, _ in table)
    spare_flops = sum(count for _, _, count in table)
    print(f"PASS scan chains: {len(table)} chains, longest {longest} flops (limit {args.limit}), "
          f"{spare_flops} spare flops")

    # SHIFT
    files = args.models + [str(args.out / "physical_cells.v")] + args.block + [args.netlist] + args.bench
    missing = write_file_list(args.out / "files.f", files)
    if missing:
        print(f"FAIL scan shift: missing {missing}")
        return 1
    code, output = run(args.simulate, [f"+chains={table_path}", "+seed=1"], args.out / "shift.log")
    verdicts = [line for line in output.splitlines() if line.startswith(("SCAN PASS", "SCAN FAIL", "ERROR chain"))]
    for line in verdicts[:12]:
        print(f"  {line}")
    passed = any(line.startswith("SCAN PASS") for line in verdicts)
    if code != 0 or not passed or any(not line.startswith("SCAN PASS") for line in verdicts):
        print(f"FAIL scan shift: the simulation {'timed out' if code is None else f'exited {code}'} "
              f"without SCAN PASS, see {args.out / 'shift.log'}")
        return 1
    print(f"PASS scan shift: {len(table)} chains delay and invert scan_in as their flop counts give")
    return 0


if __name__ == "__main__":
    sys.exit(main())
