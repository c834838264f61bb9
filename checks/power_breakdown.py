#!/usr/bin/env python3
import argparse
import json
import math
import re
import shlex
import sys
import tomllib
from collections import Counter, defaultdict
from pathlib import Path

from netlist import SPARE_PREFIX, STANDARD_CELL, NetlistError, classify_cell, read_netlist

POWER_HEADER = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
FIGURES = ("power_mw", "internal_power_mw", "switching_power_mw", "leakage_power_mw", "clock_power_mw",
           "sequential_power_mw", "combinational_power_mw", "macro_power_mw", "workload_ns")
TOLERANCE_MW = 0.01
REGISTER_BASES = ("DFF", "SDF", "ASYNC_DFF", "DHL", "DLL")
OUTPUT_PINS = {"Y", "Q", "QN", "GCLK", "CON", "SN", "H", "L"}
CLOCK_PINS = {"CLK", "clk"}

# Output pins of the macros, from the tile's RTL and the SRAMs' views
TILE_OUTPUTS = {"pp_data", "pt_out", "scan_out"}
SRAM_OUTPUTS = {"rd_out"}

CLASSES = ("registers", "clock gates", "clock buffers", "logic", "leakage", "fill and taps",
           "SRAM Liberty", "SRAM adders", "tiles")

# Buffers that layout adds, by the prefix of their names
BUFFER_KINDS = (("hold", "hold"), ("rebuffer", "repair"), ("load_slew", "repair"), ("max_length", "repair"),
                ("input", "port"), ("output", "port"))


class CheckError(Exception):
    pass


# GROUPS OF THE TILE
# Rank n holds the registers loaded at the end of stage n - 1, with the
# logic that feeds them. The i record sits in rank 1 beside the slot, because
# stage 1 reads both. The accumulator is loaded with the partial output
# register, so both are rank 18. A delay ring's entries are loaded where its
# first rank was, and its last bank keeps the last rank's number.
TILE_RANKS = tuple((re.compile(pattern), offset) for pattern, offset in (
    (r"u_(slot|atom)\.", 1),
    (r"u_(distance|charge|kernel|force)\.u_rank(?P<index>\d+)\.", 0),
    (r"u_(displacement|charge_product)\.g_rank\[(?P<index>\d+)\]\.", 4),
    (r"u_(displacement|charge_product)\.g_entry\[\d+\]\.", 4),
    (r"u_displacement\.u_last\.", 15),
    (r"u_charge_product\.u_last\.", 13),
    (r"u_kernel\.u_(offset|segment_c1)\.g_rank\[(?P<index>\d+)\]\.", 8),
    (r"u_kernel\.u_segment_c0\.g_rank\[(?P<index>\d+)\]\.", 9),
    (r"u_kernel\.u_first\.u_partial\.", 8),
    (r"u_kernel\.u_first\.u_addend\.", 9),
    (r"u_kernel\.u_first\.u_result\.", 10),
    (r"u_kernel\.u_second\.u_partial\.", 11),
    (r"u_kernel\.u_second\.u_addend\.", 12),
    (r"u_kernel\.u_second\.u_result\.", 13),
    (r"u_force\.(u_pp\.|accumulator\[)", 18),
))
TILE_CONTROL = re.compile(r"slot_pair|slot_load|slot_config|atom_valid|live\[\d+\]|clear\[\d+\]|readout\[\d+\]|filled"
                          r"|u_force\.pp_dirty|u_(displacement|charge_product)\.slot\[\d+\]")
TILE_RANK_COUNT = 18
TILE_GROUPS = tuple(f"rank {rank}" for rank in range(1, TILE_RANK_COUNT + 1)) + (
    "coefficient table", "pass-through", "control", "clock tree", "spare cells", "fill and taps")


def tile_group(name):
    base = name.split("$")[0]
    if base.startswith("u_table."):
        return "coefficient table"
    if re.fullmatch(r"pt_out\[\d+\]", base):
        return "pass-through"
    if TILE_CONTROL.fullmatch(base):
        return "control"
    for pattern, offset in TILE_RANKS:
        match = pattern.match(base)
        if match:
            rank = offset + (int(match.group("index")) if "index" in pattern.groupindex else 0)
            if 1 <= rank <= TILE_RANK_COUNT:
                return f"rank {rank}"
    return None


# GROUPS OF THE UNIT
UNIT_BLOCKS = (("u_front_end.", "front end"), ("u_sequencer.", "sequencer"), ("u_spine.", "spine"),
               ("u_force_banks.", "force banks"), ("u_export.", "export"),
               ("u_position_memory.", "position memory logic"))
UNIT_GROUPS = ("tiles", "SRAMs") + tuple(group for _, group in UNIT_BLOCKS) + (
    "clock tree", "other", "spare cells", "fill and taps")


def unit_group(name):
    base = name.split("$")[0]
    for prefix, group in UNIT_BLOCKS:
        if base.startswith(prefix):
            return group
    # Registers of the top itself, such as the reset synchronizer
    if re.fullmatch(r"[A-Za-z_]\w*(\[\d+\])?", base):
        return "other"
    return None


LEVELS = {"lrf_tile": (tile_group, TILE_GROUPS, None),
          "lrf_unit": (unit_group, UNIT_GROUPS, "other")}


# INPUTS
def read_report(path):
    path = Path(path)
    if not path.is_file():
        raise CheckError(f"{path}: no such file")
    try:
        report = json.loads(path.read_text())
    except (json.JSONDecodeError, UnicodeDecodeError) as error:
        raise CheckError(f"{path}: unreadable report ({error})")
    if not isinstance(report, dict) or not isinstance(report.get("figures"), dict):
        raise CheckError(f"{path}: no figures")
    if not isinstance(report.get("top"), str):
        raise CheckError(f"{path}: no top")
    return report


def need_figures(report, path, names):
    for name in names:
        value = report["figures"].get(name)
        if value is None:
            raise CheckError(f"{path}: no figure {name}")
        if isinstance(value, bool) or not isinstance(value, (int, float)) or not math.isfinite(value):
            raise CheckError(f"{path}: figure {name} is {value!r}")


def read_power(path):
    path = Path(path)
    if not path.is_file():
        raise CheckError(f"{path}: no such file")
    rows = {}
    with path.open(errors="replace") as handle:
        header = handle.readline().rstrip("\n").split("\t")
        if header != POWER_HEADER:
            raise CheckError(f"{path}: header {' '.join(header)!r} is not {' '.join(POWER_HEADER)!r}")
        for number, line in enumerate(handle, 2):
            fields = line.rstrip("\n").split("\t")
            try:
                if len(fields) != len(POWER_HEADER) or not fields[0] or not fields[1]:
                    raise ValueError
                values = [float(field) for field in fields[2:]]
                if not all(math.isfinite(value) and value >= 0 for value in values):
                    raise ValueError
            except ValueError:
                raise CheckError(f"{path} line {number}: unreadable row {line.rstrip()!r}")
            internal, switching, leakage, total = values
            if abs(total - internal - switching - leakage) > 1e-9 + 1e-6 * total:
                raise CheckError(f"{path} line {number}: total of {fields[0]} is not the sum of its parts")
            if fields[0] in rows:
                raise CheckError(f"{path} line {number}: {fields[0]} is listed twice")
            rows[fields[0]] = (fields[1], internal * 1e3, switching * 1e3, leakage * 1e3, total * 1e3)
    if not rows:
        raise CheckError(f"{path}: no instance rows")
    return rows


def read_adders(path):
    path = Path(path)
    if not path.is_file():
        raise CheckError(f"{path}: no such file")
    try:
        limits = tomllib.loads(path.read_text())
    except (tomllib.TOMLDecodeError, UnicodeDecodeError) as error:
        raise CheckError(f"{path}: unreadable limits ({error})")
    adders = limits.get("power", {}).get("macro_mw")
    if not isinstance(adders, dict) or not adders:
        raise CheckError(f"{path}: no [power] macro_mw figures")
    for cell, value in adders.items():
        if isinstance(value, bool) or not isinstance(value, (int, float)) or not math.isfinite(value):
            raise CheckError(f"{path}: macro_mw.{cell} is {value!r}")
    return adders


# NETLIST
class Design:
    def __init__(self, module, tile_cell, sram_cells):
        self.module = module
        self.instances = module.instances
        self.tile_cell = tile_cell
        self.sram_cells = sram_cells

        self.alias = {}
        for left, right in module.assigns:
            if right not in ("0", "1", "x", "z"):
                left, right = self.net(left), self.net(right)
                if left != right:
                    self.alias[right] = left

        self.loads = defaultdict(list)
        self.driver = {}
        self.outputs = []
        for index, (cell, name, pins) in enumerate(self.instances):
            found = []
            outputs = self.output_pins(cell)
            for pin, bits in pins.items():
                for bit in bits:
                    if bit in ("0", "1", "x", "z"):
                        continue
                    net = self.net(bit)
                    if pin in outputs:
                        self.driver[net] = (index, pin)
                        found.append(net)
                    else:
                        self.loads[net].append((index, pin))
            self.outputs.append(found)

    def net(self, bit):
        while bit in self.alias:
            bit = self.alias[bit]
        return bit

    def output_pins(self, cell):
        if STANDARD_CELL.match(cell):
            return OUTPUT_PINS
        if cell == self.tile_cell:
            return TILE_OUTPUTS
        if cell in self.sram_cells:
            return SRAM_OUTPUTS
        raise CheckError(f"no pin directions for cell {cell}")

    def port_nets(self, port):
        if port not in self.module.ports:
            raise CheckError(f"{self.module.name} has no port {port}")
        return [self.net(bit) for bit in self.module.pin_bits(port)]


def base_of(cell):
    match = STANDARD_CELL.match(cell)
    return match.group("base") if match else None


# BREAKDOWN
class Breakdown:
    def __init__(self, args, emit):
        self.args = args
        self.emit = emit

    def run(self):
        args = self.args
        folder = Path(args.signoff)
        report_path = folder / "report.json"
        power_path = folder / "power" / "instances.tsv"
        if not folder.is_dir():
            raise CheckError(f"{folder}: no such sign-off folder")
        report = read_report(report_path)
        top = report["top"]
        if top not in LEVELS:
            raise CheckError(f"{report_path}: top {top!r} is neither lrf_tile nor lrf_unit")
        need_figures(report, report_path, FIGURES + (("energy_per_pair_pj",) if top == "lrf_unit" else ()))
        name_group, groups, fallback = LEVELS[top]
        rows = read_power(power_path)
        figures = report["figures"]

        # Tiles and SRAMs
        tile_mw, tile_cell = 0.0, None
        if args.tile_report:
            tile_report = read_report(args.tile_report)
            need_figures(tile_report, args.tile_report, ("power_mw",))
            tile_mw, tile_cell = tile_report["figures"]["power_mw"], tile_report["top"]
        adders = read_adders(args.limits) if args.limits else {}
        cells = {cell for cell, *_ in rows.values()}
        tile_rows = [name for name, row in rows.items() if row[0] == (tile_cell or "lrf_tile")]
        if tile_rows and not args.tile_report:
            raise CheckError(f"{power_path}: {len(tile_rows)} lrf_tile rows, but no tile report was given")
        macros = sorted(cell for cell in cells if not STANDARD_CELL.match(cell) and cell != tile_cell)
        missing = [cell for cell in macros if cell not in adders]
        if missing:
            where = args.limits or "no limits file given"
            raise CheckError(f"no macro_mw adder for {', '.join(missing)} ({where})")
        for name in tile_rows:
            if rows[name][4] != 0.0:
                raise CheckError(f"{power_path}: tile {name} carries {rows[name][4]:.3f} mW in the table, "
                                 "which its own run already counts")

        # Netlist against the table
        netlist_path = Path(args.netlist)
        try:
            modules = read_netlist(netlist_path)
        except (ValueError, IndexError, UnicodeDecodeError, OSError) as error:
            raise CheckError(f"{netlist_path}: unreadable netlist ({error})")
        if top not in modules:
            raise CheckError(f"{netlist_path}: no module {top}")
        design = Design(modules[top], tile_cell, set(macros))
        names = [name.lstrip("\\") for _, name, _ in design.instances]
        problems = []
        seen = set()
        for (cell, _, _), name in zip(design.instances, names):
            seen.add(name)
            if name not in rows:
                problems.append(f"{name} ({cell}) is not in the power table")
            elif rows[name][0] != cell:
                problems.append(f"{name} is a {cell} in the netlist but a {rows[name][0]} in the power table")
        for name, (cell, *_) in rows.items():
            if name not in seen and classify_cell(cell) != "physical":
                problems.append(f"{name} ({cell}) of the power table is not in the netlist")
        self.fail_on(problems)

        # Classes and groups
        self.rows_mw = {name: row[4] for name, row in rows.items()}
        kinds, placed = self.place(design, names, name_group, fallback)
        table = defaultdict(lambda: [0, 0.0])
        classes = defaultdict(lambda: [0, 0.0])
        with_leakage = Counter()
        for name, (cell, internal, switching, leakage, total) in rows.items():
            kind = kinds.get(name, "fill and taps")
            group = placed.get(name, "fill and taps")
            adder = adders.get(cell, 0.0)
            if kind == "tiles":
                total, adder = tile_mw, 0.0
            table[group][0] += 1
            table[group][1] += total + adder
            classes[kind][0] += 1
            if kind in ("tiles", "SRAM"):
                classes["tiles" if kind == "tiles" else "SRAM Liberty"][1] += total
                if kind == "SRAM":
                    classes["SRAM adders"][0] += 1
                    classes["SRAM adders"][1] += adder
            else:
                classes[kind][1] += internal + switching
                classes["leakage"][1] += leakage
                with_leakage[kind] += total
        classes["SRAM Liberty"][0] = classes.pop("SRAM", [0, 0.0])[0]

        # Totals against the report
        level_mw = sum(mw for _, mw in table.values())
        table_mw = sum(row[4] for row in rows.values())
        tiles_mw = len(tile_rows) * tile_mw
        sram_liberty = classes["SRAM Liberty"][1]
        sram_adders = classes["SRAM adders"][1]
        checks = [("power_mw", level_mw),
                  ("internal_power_mw", sum(row[1] for row in rows.values())),
                  ("switching_power_mw", sum(row[2] for row in rows.values())),
                  ("leakage_power_mw", sum(row[3] for row in rows.values())),
                  ("macro_power_mw", tiles_mw + sram_liberty + sram_adders)]
        problems = []
        for figure, found in checks:
            if abs(found - figures[figure]) > TOLERANCE_MW:
                problems.append(f"{figure} {figures[figure]:.3f} mW in {report_path}, but the table adds up to "
                                f"{found:.3f} mW (does not add up within {TOLERANCE_MW} mW)")

        # The sign-off run counts clock gates and the buffers on clock nets
        # as its clock group, and registers as its sequential group, each
        # with their leakage, so those figures check the clock trace
        report_groups = [("clock_power_mw", "clock gates and clock buffers",
                    with_leakage["clock gates"] + with_leakage["clock buffers"]),
                   ("sequential_power_mw", "registers", with_leakage["registers"]),
                   ("combinational_power_mw", "logic", with_leakage["logic"] + with_leakage["fill and taps"])]
        for figure, kind, found in report_groups:
            if abs(found - figures[figure]) > TOLERANCE_MW:
                problems.append(f"{kind} with their leakage come to {found:.3f} mW, but {figure} in "
                                f"{report_path} is {figures[figure]:.3f} mW")
        empty = [group for group in groups if group not in ("SRAMs", "other", "spare cells", "fill and taps")
                 and not table[group][0]]
        if empty:
            problems.append(f"no instance falls in {', '.join(empty)}: the netlist's names no longer follow the RTL")
        unknown = sorted(group for group in table if group not in groups and not group.startswith("SRAM "))
        if unknown or (top != "lrf_unit" and macros):
            problems.append(f"groups outside {top}'s list: {', '.join(unknown or macros)}")
        class_total = sum(mw for _, mw in classes.values())
        if abs(class_total - level_mw) > 1e-6:
            problems.append(f"classes add up to {class_total:.6f} mW, groups to {level_mw:.6f} mW")
        self.fail_on(problems)

        # Tables
        emit = self.emit
        share = 100.0 / level_mw if level_mw > 0 else 0.0
        command = " ".join(shlex.quote(word) for word in ["python3", "checks/power_breakdown.py"] + sys.argv[1:])
        emit(f"generated{' from ' + args.source if args.source else ''} by: {command}")
        emit(f"power breakdown of {top}: {report_path}, {power_path}, {netlist_path}")
        if tile_rows:
            emit(f"tiles at {tile_mw:.3f} mW each from {args.tile_report}, SRAM adders from {args.limits}")
        emit("")
        energy = "energy_per_pair_pj" in figures and top == "lrf_unit"
        order = list(groups)
        if "SRAMs" in order:
            index = order.index("SRAMs")
            order[index:index + 1] = sorted(group for group in table if group.startswith("SRAM "))
        width = max(len(group) for group in order + list(CLASSES)) + 2
        emit(f"{'group':<{width}} {'cells':>7} {'mW':>9} {'share':>7}" + (f" {'pJ/pair':>8}" if energy else ""))
        for group in order + ["total"]:
            count, mw = (sum(item[0] for item in table.values()), level_mw) if group == "total" else table[group]
            line = f"{group:<{width}} {count:7d} {mw:9.3f} {mw * share:6.1f}%"
            if energy:
                line += f" {mw * share / 100.0 * figures['energy_per_pair_pj']:8.3f}"
            emit(line)
        emit("")
        emit(f"{'class':<{width}} {'cells':>7} {'mW':>9} {'share':>7}")
        for kind in CLASSES:
            if kind in ("SRAM Liberty", "SRAM adders", "tiles") and not tile_rows and not macros:
                continue
            count, mw = classes[kind]
            if kind == "leakage":
                count = sum(classes[item][0] for item in ("registers", "clock gates", "clock buffers", "logic"))
            emit(f"{kind:<{width}} {count:7d} {mw:9.3f} {mw * share:6.1f}%")
        emit(f"{'total':<{width}} {'':7} {class_total:9.3f} {class_total * share:6.1f}%")
        emit("")

        # Notes
        emit("with their leakage: " + ", ".join(f"{kind} {found:.3f} mW (report's {figure} {figures[figure]:.3f})"
                                                 for figure, kind, found in report_groups))
        if tile_rows or macros:
            top_mw = table_mw - sram_liberty
            emit(f"top cells {top_mw:.3f} mW, {len(tile_rows)} tiles x {tile_mw:.3f} = {tiles_mw:.3f} mW, "
                 f"SRAMs {sram_liberty + sram_adders:.3f} mW (Liberty {sram_liberty:.3f}, adders {sram_adders:.3f})")
        for line in self.notes:
            emit(line)
        emit(f"workload {figures['workload_ns']:.1f} ns, {level_mw * figures['workload_ns']:.0f} pJ"
             + (f", {figures['energy_per_pair_pj']:.3f} pJ a pair" if energy else ""))
        largest = max((group for group in table if group != "fill and taps"), key=lambda group: table[group][1])
        emit(f"PASS power breakdown: {top} {level_mw:.3f} mW, report {figures['power_mw']:.3f} mW, "
             f"{len([group for group in table if table[group][0]])} groups, largest {largest} "
             f"{table[largest][1]:.3f} mW ({table[largest][1] * share:.1f}%)")

    def fail_on(self, problems):
        if problems:
            shown = problems[:10]
            if len(problems) > len(shown):
                shown.append(f"{len(problems) - len(shown)} more like these")
            raise CheckError("\n".join(shown))

    # PLACEMENT
    def place(self, design, names, name_group, fallback):
        instances = design.instances
        count = len(instances)
        kinds = [None] * count
        groups = [None] * count
        problems = []

        # Registers, clock gates and macros by name
        for index, (cell, _, _) in enumerate(instances):
            name = names[index]
            base = base_of(cell)
            if cell == design.tile_cell:
                kinds[index], groups[index] = "tiles", "tiles"
            elif base is None:
                kinds[index], groups[index] = "SRAM", "SRAM " + re.sub(r"\.u_macro$", "", name)
            elif classify_cell(cell) == "physical":
                kinds[index], groups[index] = "fill and taps", "fill and taps"
            elif base.startswith(REGISTER_BASES) or base.startswith("ICG"):
                kinds[index] = "clock gates" if base.startswith("ICG") else "registers"
                groups[index] = "spare cells" if name.startswith(SPARE_PREFIX) else name_group(name)
                if groups[index] is None:
                    problems.append(f"{name} ({cell}) matches no group of the RTL")
            elif name.startswith(SPARE_PREFIX):
                kinds[index], groups[index] = "logic", "spare cells"
        self.fail_on(problems)

        # Clock tree, traced from the clock port through buffers and clock gates
        clock_nets = list(design.port_nets(self.args.clock))
        seen = set(clock_nets)
        while clock_nets:
            net = clock_nets.pop()
            for index, pin in design.loads.get(net, []):
                kind = kinds[index]
                if kind == "clock gates" and pin not in CLOCK_PINS:
                    continue
                if kind in ("registers", "tiles", "SRAM", "fill and taps"):
                    continue
                if kind is None:
                    kinds[index], groups[index] = "clock buffers", "clock tree"
                elif kind != "clock gates":
                    continue
                for found in design.outputs[index]:
                    if found not in seen:
                        seen.add(found)
                        clock_nets.append(found)
        if not any(kind == "clock buffers" for kind in kinds):
            raise CheckError(f"no clock buffer found on the nets of port {self.args.clock}")

        # Logic by the groups it feeds. A load passes on its own shares, so a
        # cell takes the group that receives the largest share of its fanout.
        order = {group: position for position, group in enumerate(LEVELS[design.module.name][1])}

        def sink(index, pin):
            kind = kinds[index]
            if kind in ("registers", "clock gates"):
                return None if pin in CLOCK_PINS else groups[index]
            if kind == "SRAM":
                return None if pin in CLOCK_PINS else name_group(names[index])
            return None

        shares = [None] * count
        for start in range(count):
            if kinds[start] is not None or shares[start] is not None:
                continue
            stack = [(start, iter(self.fanout(design, start)))]
            on_path = {start}
            totals = {start: Counter()}
            while stack:
                index, loads = stack[-1]
                item = next(loads, None)
                if item is None:
                    stack.pop()
                    on_path.discard(index)
                    found = totals.pop(index)
                    weight = sum(found.values())
                    shares[index] = Counter({group: value / weight for group, value in found.items()}) \
                        if weight else Counter()
                    if stack:
                        totals[stack[-1][0]].update(shares[index])
                    continue
                load, pin = item
                if kinds[load] is not None:
                    group = sink(load, pin)
                    if group is not None:
                        totals[index][group] += 1.0
                elif load in on_path:
                    raise CheckError(f"combinational loop through {names[load]}")
                elif shares[load] is not None:
                    totals[index].update(shares[load])
                else:
                    on_path.add(load)
                    totals[load] = Counter()
                    stack.append((load, iter(self.fanout(design, load))))

        mixed = set()
        for index in range(count):
            if kinds[index] is None and shares[index]:
                kinds[index] = "logic"
                groups[index] = min(shares[index], key=lambda group: (-shares[index][group], order.get(group, 99)))
                if len(shares[index]) > 1:
                    mixed.add(index)

        # Cells that feed only ports or macro pins take the group of their drivers
        by_drivers = set()
        changed = True
        while changed:
            changed = False
            for index in range(count):
                if kinds[index] is not None:
                    continue
                votes = Counter()
                for pin, bits in instances[index][2].items():
                    for bit in bits:
                        driver, _ = design.driver.get(design.net(bit), (None, None))
                        if driver is None or groups[driver] in (None, "tiles", "clock tree"):
                            continue
                        votes[name_group(names[driver]) if kinds[driver] == "SRAM" else groups[driver]] += 1
                if votes:
                    kinds[index] = "logic"
                    groups[index] = min(votes, key=lambda group: (-votes[group], order.get(group, 99)))
                    by_drivers.add(index)
                    changed = True

        left = [index for index in range(count) if kinds[index] is None]
        if left and fallback is None:
            self.fail_on([f"{names[index]} ({instances[index][0]}) drives no register, clock gate or SRAM of a "
                          "group and has no driver in one" for index in left])
        for index in left:
            kinds[index], groups[index] = "logic", fallback

        # What was placed how, for the notes
        self.notes = []
        kinds_by_name = dict(zip(names, kinds))
        groups_by_name = dict(zip(names, groups))
        self.describe(design, names, kinds, mixed, by_drivers, left, fallback)
        return kinds_by_name, groups_by_name

    # Cells left over, joined where they share a net and named by the ports
    # and tile pins that they reach
    def left_parts(self, design, kinds, left):
        ports = {}
        for port in design.module.ports:
            for net in design.port_nets(port):
                ports[net] = port
        parent = {index: index for index in left}

        def root(index):
            while parent[index] != index:
                parent[index] = parent[parent[index]]
                index = parent[index]
            return index

        touched = defaultdict(set)
        for index in left:
            for bits in design.instances[index][2].values():
                for bit in bits:
                    net = design.net(bit)
                    if net in ports:
                        touched[index].add(ports[net])
                    ends = list(design.loads.get(net, []))
                    if net in design.driver:
                        ends.append(design.driver[net])
                    for other, pin in ends:
                        if kinds[other] == "tiles":
                            touched[index].add(pin)
                        elif other in parent:
                            parent[root(other)] = root(index)
        names = defaultdict(set)
        members = defaultdict(list)
        for index in left:
            names[root(index)].update(touched[index])
            members[root(index)].append(index)
        for key, found in names.items():
            if found & {"pt_in", "pt_out"}:
                label = "pass-through buffers"
            elif found & {"scan_in", "scan_out"}:
                label = "scan link buffers"
            else:
                label = "buffers on " + "/".join(sorted(found)) if found else "unconnected"
            yield label, members[key]

    def fanout(self, design, index):
        for net in design.outputs[index]:
            yield from design.loads.get(net, [])

    def describe(self, design, names, kinds, mixed, by_drivers, left, fallback):
        rows = self.rows_mw
        logic = [index for index, kind in enumerate(kinds) if kind == "logic"
                 and not names[index].startswith(SPARE_PREFIX)]
        by_loads = [index for index in logic if index not in by_drivers and index not in left]

        def total(indexes):
            return sum(rows.get(names[index], 0.0) for index in indexes)

        self.notes.append(f"logic placed by its loads: {len(by_loads)} cells {total(by_loads):.3f} mW, of which "
                          f"{len(mixed)} cells {total(mixed):.3f} mW feed several groups and take the largest "
                          "share")
        self.notes.append(f"placed by their drivers, feeding only ports or macros: {len(by_drivers)} cells "
                          f"{total(by_drivers):.3f} mW")
        if left:
            parts = defaultdict(list)
            for label, members in self.left_parts(design, kinds, left):
                parts[label].extend(members)
            self.notes.append(f"placed in {fallback}, with neither: " + ", ".join(
                f"{label} {len(members)} cells {total(members):.3f} mW" for label, members in sorted(parts.items())))
        buffers = defaultdict(list)
        for index in logic:
            for prefix, kind in BUFFER_KINDS:
                if re.fullmatch(prefix + r"\d+", names[index]):
                    buffers[kind].append(index)
        self.notes.append("layout's buffers, placed with the logic: " + ", ".join(
            f"{kind} {len(buffers[kind])} cells {total(buffers[kind]):.3f} mW" for kind in ("hold", "repair", "port")))


def main():
    parser = argparse.ArgumentParser(description="Power of a signed-off level by group and by class.")
    parser.add_argument("--signoff", required=True, help="the level's sign-off folder, with report.json and power/")
    parser.add_argument("--netlist", required=True, help="the level's finished netlist")
    parser.add_argument("--tile-report", help="the tile's sign-off report.json, needed where tiles are placed")
    parser.add_argument("--limits", help="limits file whose [power] macro_mw gives each SRAM type's adder")
    parser.add_argument("--clock", default="clk", help="clock port of the level")
    parser.add_argument("--source", help="the run that the sign-off folder comes from, for the first line")
    parser.add_argument("--out", help="file to write the tables to as well")
    args = parser.parse_args()

    lines = []

    def emit(line):
        print(line)
        lines.append(line)

    status = 0
    try:
        Breakdown(args, emit).run()
    except (CheckError, NetlistError) as error:
        for line in str(error).splitlines():
            emit(f"FAIL power breakdown: {line}")
        status = 1
    if args.out:
        Path(args.out).parent.mkdir(parents=True, exist_ok=True)
        Path(args.out).write_text("\n".join(lines) + "\n")
    return status


if __name__ == "__main__":
    sys.exit(main())
