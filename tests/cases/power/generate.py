#!/usr/bin/env python3
import argparse
import json
import re
import shutil
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[3]
sys.path.insert(0, str(ROOT / "checks"))

from netlist import SPARE_PREFIX, read_netlist  # noqa: E402
from power_breakdown import (LEVELS, POWER_HEADER, REGISTER_BASES, Design, base_of, read_adders,  # noqa: E402
                             read_power)

HERE = Path(__file__).resolve().parent
REGISTERS_PER_GROUP = 2
CONE_DEPTH = 2
PHYSICAL_ROWS = 6
LIMITS = ROOT / "signoff" / "lrf_unit.limits.toml"


def note(build):
    return f"cut down from the sign-off run in {build} by tests/cases/power/generate.py"


def is_sequential(cell):
    base = base_of(cell)
    return base is not None and (base.startswith(REGISTER_BASES) or base.startswith("ICG"))


def input_nets(design, index, skip=()):
    cell, _, pins = design.instances[index]
    outputs = design.output_pins(cell)
    for pin, bits in pins.items():
        if pin in outputs or pin in skip:
            continue
        for bit in bits:
            if bit not in ("0", "1", "x", "z"):
                yield design.net(bit)


# SELECTION
class Cut:
    def __init__(self, design, names):
        self.design = design
        self.names = names
        self.kept = set()
        self.clock = set()

    def driver(self, net):
        return self.design.driver.get(net, (None, None))[0]

    def cone(self, index, depth=CONE_DEPTH):
        self.kept.add(index)
        if depth == 0:
            return
        for net in input_nets(self.design, index, skip=("CLK", "clk")):
            driver = self.driver(net)
            if driver is None or driver in self.kept:
                continue
            cell = self.design.instances[driver][0]
            if base_of(cell) is None or is_sequential(cell):
                continue
            self.cone(driver, depth - 1)

    def clock_path(self, index):
        pins = self.design.instances[index][2]
        for pin in ("CLK", "clk"):
            for bit in pins.get(pin, []):
                driver = self.driver(self.design.net(bit))
                while driver is not None and driver not in self.kept:
                    self.kept.add(driver)
                    cell, _, driver_pins = self.design.instances[driver]
                    if not base_of(cell).startswith("ICG"):
                        self.clock.add(driver)
                    source = driver_pins.get("CLK") or driver_pins.get("A")
                    driver = self.driver(self.design.net(source[0]))

    # A port's buffer with the logic back to the register that drives it
    def to_register(self, index):
        while index is not None and index not in self.kept:
            self.kept.add(index)
            cell = self.design.instances[index][0]
            if is_sequential(cell) or base_of(cell) is None:
                return
            nets = list(input_nets(self.design, index))
            index = self.driver(nets[0]) if nets else None

    # A buffer with the logic on to the first register or macro it reaches
    def to_sink(self, index):
        while index is not None and index not in self.kept:
            self.kept.add(index)
            cell = self.design.instances[index][0]
            if is_sequential(cell) or base_of(cell) is None:
                return
            loads = [load for net in self.design.outputs[index] for load, _ in self.design.loads.get(net, [])]
            index = loads[0] if loads else None

    def seed(self, index):
        self.cone(index)
        self.clock_path(index)


def select(design, names, top, rows):
    name_group = LEVELS[top][0]
    cut = Cut(design, names)
    taken = {}
    for index, (cell, name, _) in enumerate(design.instances):
        name = names[index]
        if not is_sequential(cell) or name.startswith(SPARE_PREFIX):
            continue
        group = name_group(name)
        if base_of(cell).startswith("ICG"):
            if taken.get((group, "gate"), 0) < 1:
                taken[(group, "gate")] = 1
                cut.seed(index)
        elif taken.get(group, 0) < REGISTERS_PER_GROUP:
            taken[group] = taken.get(group, 0) + 1
            cut.seed(index)

    # One spare group, one hold buffer, and the first buffer on each output
    # port bus
    spare = sorted(name for name in names if name.startswith(SPARE_PREFIX))[0].rsplit("_", 1)[0] + "_"
    for index, name in enumerate(names):
        if name.startswith(spare):
            cut.kept.add(index)
    cut.to_sink(next(index for index, name in enumerate(names) if re.fullmatch(r"hold\d+", name)))
    ports = {}
    for port, (direction, _, _) in design.module.ports.items():
        if direction == "output":
            for net in design.port_nets(port):
                ports[net] = port
    covered = set()
    for index in range(len(names)):
        for net in design.outputs[index]:
            port = ports.get(net)
            cell = design.instances[index][0]
            if port and port not in covered and base_of(cell) and not is_sequential(cell):
                covered.add(port)
                cut.to_register(index)

    # At the unit, every tile and SRAM with its clock, the logic on one
    # input pin of each SRAM, one tile's j bus and pass-through pin
    if top == "lrf_unit":
        first_tile = True
        for index, (cell, _, pins) in enumerate(design.instances):
            if base_of(cell) is not None:
                continue
            cut.kept.add(index)
            cut.clock_path(index)
            if cell in design.sram_cells:
                wanted = ("addr_in",)
            else:
                wanted = ("jb_data", "pt_in") if first_tile else ()
                first_tile = False
            for pin in wanted:
                driver = cut.driver(design.net(pins[pin][0]))
                if driver is not None:
                    cut.cone(driver, depth=1)

    # Fill and tap rows, which the netlist does not hold
    physical = [name for name, row in rows.items() if row[0].startswith(("FILLER", "TAPCELL"))][:PHYSICAL_ROWS]
    return cut, physical


# WRITING
def verilog_bit(bit):
    if bit in ("0", "1", "x", "z"):
        return f"1'b{bit}"
    return bit + " " if bit.startswith("\\") else bit


def verilog_name(name):
    return name if name.replace("_", "a").isalnum() and not name[0].isdigit() else f"\\{name} "


def write_netlist(path, design, cut, names, source):
    module = design.module
    kept_nets = set()
    for index in cut.kept:
        cell, _, pins = design.instances[index]
        if base_of(cell) is not None:
            kept_nets.update(design.net(bit) for bits in pins.values() for bit in bits)
    lines = [f"// {source}", f"module {module.name} ({', '.join(module.port_order)});"]
    for port in module.port_order:
        direction, msb, lsb = module.ports[port]
        lines.append(f" {direction} {'' if msb is None else f'[{msb}:{lsb}] '}{port};")
    for index in sorted(cut.kept, key=lambda index: names[index]):
        cell, _, pins = design.instances[index]
        connections = []
        for pin, bits in pins.items():
            # Macros keep their clock and the pins that reach the kept cells
            if base_of(cell) is None and pin not in ("clk",) and not any(
                    design.net(bit) in kept_nets for bit in bits):
                continue
            words = [verilog_bit(bit) for bit in bits]
            connections.append(f".{pin}({words[0] if len(words) == 1 else '{' + ', '.join(words) + '}'})")
        lines.append(f" {cell} {verilog_name(names[index])} ({', '.join(connections)});")
    lines.append("endmodule")
    path.write_text("\n".join(lines) + "\n")


def write_power(path, source, kept):
    lines = ["\t".join(POWER_HEADER)]
    with source.open() as handle:
        for line in handle:
            if line.split("\t", 1)[0] in kept:
                lines.append(line.rstrip("\n"))
    path.parent.mkdir(parents=True, exist_ok=True)
    path.write_text("\n".join(lines) + "\n")


def write_report(path, source, real, rows, kept, clock, tile_mw, adders):
    top = real["top"]
    figures = dict.fromkeys(("internal_power_mw", "switching_power_mw", "leakage_power_mw", "clock_power_mw",
                             "sequential_power_mw", "combinational_power_mw", "macro_power_mw"), 0.0)
    for name in sorted(kept):
        cell, internal, switching, leakage, total = rows[name]
        figures["internal_power_mw"] += internal
        figures["switching_power_mw"] += switching
        figures["leakage_power_mw"] += leakage
        base = base_of(cell)
        if base is None:
            figures["macro_power_mw"] += tile_mw if cell == "lrf_tile" else total + adders[cell]
        elif name in clock or base.startswith("ICG"):
            figures["clock_power_mw"] += total
        elif base.startswith(REGISTER_BASES):
            figures["sequential_power_mw"] += total
        else:
            figures["combinational_power_mw"] += total
    figures["power_mw"] = figures["clock_power_mw"] + figures["sequential_power_mw"] + \
        figures["combinational_power_mw"] + figures["macro_power_mw"]
    for name in ("workload_ns", "energy_per_pair_pj"):
        if name in real["figures"]:
            figures[name] = real["figures"][name]
    report = {"note": source, "top": top, "verdict": "PASS", "figures": figures}
    path.write_text(json.dumps(report, indent=1) + "\n")
    return figures


def cut_level(build, top, out, tile_mw=0.0):
    netlist = build / top / "6_final.v"
    signoff = build / "signoff" / top
    rows = read_power(signoff / "power" / "instances.tsv")
    adders = read_adders(LIMITS)
    module = read_netlist(netlist)[top]
    srams = {cell for cell, *_ in rows.values() if cell in adders}
    design = Design(module, "lrf_tile", srams)
    names = [name.lstrip("\\") for _, name, _ in design.instances]
    cut, physical = select(design, names, top, rows)

    out.mkdir(parents=True, exist_ok=True)
    source = note(build)
    write_netlist(out / "netlist.v", design, cut, names, source)
    kept = {names[index] for index in cut.kept} | set(physical)
    write_power(out / "power" / "instances.tsv", signoff / "power" / "instances.tsv", kept)
    clock = {names[index] for index in cut.clock}
    real = json.loads((signoff / "report.json").read_text())
    return write_report(out / "report.json", source, real, rows, kept, clock, tile_mw, adders)


# DAMAGED COPIES
# Each copy takes the good case's report and table, and its netlist only
# where the copy changes it
def copy_case(good, name, netlist=False):
    target = HERE / name
    shutil.rmtree(target, ignore_errors=True)
    (target / "power").mkdir(parents=True)
    shutil.copy(good / "report.json", target)
    shutil.copy(good / "power" / "instances.tsv", target / "power")
    if netlist:
        shutil.copy(good / "netlist.v", target)
    return target


def damage(good):
    # A row whose switching power is not a number
    target = copy_case(good, "bad_row")
    table = target / "power" / "instances.tsv"
    lines = table.read_text().splitlines()
    row = next(number for number, line in enumerate(lines) if line.split("\t")[1].startswith("SDFH"))
    fields = lines[row].split("\t")
    fields[3] = "n/a"
    lines[row] = "\t".join(fields)
    table.write_text("\n".join(lines) + "\n")

    # A report without the switching figure
    target = copy_case(good, "no_figure")
    report = json.loads((target / "report.json").read_text())
    del report["figures"]["switching_power_mw"]
    (target / "report.json").write_text(json.dumps(report, indent=1) + "\n")

    # A report whose total is 0.5 mW above the table's
    target = copy_case(good, "off_total")
    report = json.loads((target / "report.json").read_text())
    report["figures"]["power_mw"] += 0.5
    (target / "report.json").write_text(json.dumps(report, indent=1) + "\n")

    # A register of a block that the RTL does not have
    target = copy_case(good, "unplaced", netlist=True)
    for path in (target / "netlist.v", target / "power" / "instances.tsv"):
        text = path.read_text()
        if "u_atom.q[" not in text:
            raise SystemExit(f"{path}: no u_atom register to rename")
        path.write_text(text.replace("u_atom.q[", "u_scratch.q["))


def main():
    parser = argparse.ArgumentParser(description="Writes the power breakdown's test cases from a signed-off build.")
    parser.add_argument("--build", required=True, type=Path, help="build folder with both levels signed off")
    args = parser.parse_args()
    tile = cut_level(args.build, "lrf_tile", HERE / "tile")
    cut_level(args.build, "lrf_unit", HERE / "unit", tile_mw=tile["power_mw"])
    damage(HERE / "tile")
    for path in sorted(HERE.rglob("*")):
        if path.is_file() and path.suffix in (".v", ".tsv", ".json"):
            print(f"{path.relative_to(HERE)}: {path.stat().st_size} bytes")


if __name__ == "__main__":
    main()
