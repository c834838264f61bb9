#!/usr/bin/env python3
import argparse
import math
import re
import sys
from collections import Counter, defaultdict
from pathlib import Path

from netlist import SPARE_MASTERS, SPARE_PREFIX, STANDARD_CELL, NetlistError, classify_cell, read_netlist, spare_role

BUFFER_BASES = ("BUF", "HB")
DELAY_CELL = re.compile(r"^HB[1-4]xp67$")
SHOWN_NAMES = 5
FLOP_BASES = ("DFF", "SDF", "ASYNC_DFF")
CLASSES = ("scan", "data", "logic", "macro", "port")
POWER_HEADER = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]

# Output pins of the ASAP7 cells. A buffer's net that also reaches one of
# these has two drivers, so it is reported rather than counted as a load.
OUTPUT_PINS = {"Y", "Q", "QN", "GCLK", "CON", "SN", "H", "L"}


class CheckError(Exception):
    pass


def is_buffer(cell):
    match = STANDARD_CELL.match(cell)
    return bool(match) and match.group("base").startswith(BUFFER_BASES)


def is_delay_cell(cell):
    match = STANDARD_CELL.match(cell)
    return bool(match) and bool(DELAY_CELL.match(match.group("base")))


def end_class(cell, pin):
    match = STANDARD_CELL.match(cell)
    if not match:
        return "macro"
    base = match.group("base")
    if pin == "SI" and base.startswith("SDF"):
        return "scan"
    if pin == "D" and base.startswith(FLOP_BASES):
        return "data"
    return "logic"


# POWER TABLE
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
                if len(fields) != len(POWER_HEADER):
                    raise ValueError
                values = [float(field) for field in fields[2:]]
                if not all(math.isfinite(value) for value in values):
                    raise ValueError
            except ValueError:
                raise CheckError(f"{path} line {number}: unreadable row {line.rstrip()!r}")
            if fields[0] in rows:
                raise CheckError(f"{path} line {number}: {fields[0]} is listed twice")
            rows[fields[0]] = (fields[1], values[-1])
    if not rows:
        raise CheckError(f"{path}: no instance rows")
    return rows


# BUFFER CHAINS
class Chains:
    def __init__(self, module):
        self.instances = module.instances
        self.alias = {}
        for left, right in module.assigns:
            if right not in ("0", "1", "x", "z"):
                self.join(left, right)

        self.output_ports = set()
        self.input_ports = set()
        for port, (direction, _, _) in module.ports.items():
            found = self.input_ports if direction == "input" else self.output_ports
            found.update(self.net(bit) for bit in module.pin_bits(port))

        self.loads = defaultdict(list)
        for index, (_, _, pins) in enumerate(self.instances):
            for pin, bits in pins.items():
                for bit in bits:
                    self.loads[self.net(bit)].append((index, pin))
        self.known = {}

    def net(self, bit):
        while bit in self.alias:
            bit = self.alias[bit]
        return bit

    def join(self, left, right):
        left, right = self.net(left), self.net(right)
        if left != right:
            self.alias[right] = left

    def fanout(self, index):
        cell, name, pins = self.instances[index]
        output = pins.get("Y", [])
        if len(output) != 1:
            raise CheckError(f"buffer {name} has no output net")
        net = self.net(output[0])
        if net in self.input_ports:
            raise CheckError(f"buffer {name} drives the input port {net}")
        buffers = []
        found = {"port"} if net in self.output_ports else set()
        for other, pin in self.loads.get(net, []):
            other_cell, other_name, _ = self.instances[other]
            if other == index and pin == "Y":
                continue
            if is_buffer(other_cell):
                if pin != "A":
                    raise CheckError(f"net {net} is driven by both {name} and {other_name}")
                buffers.append(other)
            elif pin in OUTPUT_PINS and STANDARD_CELL.match(other_cell):
                raise CheckError(f"net {net} is driven by both {name} and {other_name}")
            else:
                found.add(end_class(other_cell, pin))
        if not buffers and not found:
            raise CheckError(f"output net {net} of {name} is dangling")
        return buffers, found

    def ends(self, start):
        if start in self.known:
            return self.known[start]
        frames = []
        on_path = set()

        def enter(index):
            buffers, found = self.fanout(index)
            frames.append((index, iter(buffers), found))
            on_path.add(index)

        enter(start)
        while frames:
            index, children, found = frames[-1]
            child = next(children, None)
            if child is None:
                frames.pop()
                on_path.discard(index)
                self.known[index] = frozenset(found)
                if frames:
                    frames[-1][2].update(found)
            elif child in on_path:
                names = [self.instances[frame[0]][1] for frame in frames]
                loop = names[names.index(self.instances[child][1]):]
                raise CheckError(f"buffers loop through {' '.join(loop)}")
            elif child in self.known:
                found.update(self.known[child])
            else:
                enter(child)
        return self.known[start]


def hold_table(args, emit):
    try:
        modules = read_netlist(args.netlist)
    except (ValueError, IndexError, UnicodeDecodeError, OSError) as error:
        raise CheckError(f"{args.netlist}: unreadable netlist ({error})")
    if args.top not in modules:
        raise CheckError(f"{args.netlist}: no module {args.top}")
    module = modules[args.top]
    power = read_power(args.power)

    # Hold buffers and their ends
    chains = Chains(module)
    holds = []
    unnamed = []
    problems = []
    spares = Counter()
    cells = 0
    for index, (cell, name, _) in enumerate(module.instances):
        if classify_cell(cell) in ("L", "SL", "R"):
            cells += 1

        # Spare buffers and delay cells are counted apart, and a buffer may
        # carry a spare's name only as one of the plan's spares
        if name.startswith(SPARE_PREFIX) and is_buffer(cell):
            found = spare_role(name)
            if found is None:
                problems.append(f"{name} is a {cell} named as a spare, but no spare of the plan has that name")
            elif SPARE_MASTERS[found[1]] != cell:
                problems.append(f"{name} is a {cell}, the plan's {found[1]} is a {SPARE_MASTERS[found[1]]}")
            else:
                spares[cell] += 1
            continue

        # A delay cell counts whatever its name, so pads that a script of our
        # own adds are counted as well as the router's
        named = name.startswith("hold")
        if not named and not is_delay_cell(cell):
            continue
        if not is_buffer(cell):
            problems.append(f"{name} is not a buffer ({cell})")
            continue
        if name not in power:
            problems.append(f"{name} is not in the power table {args.power}")
            continue
        if power[name][0] != cell:
            problems.append(f"{name} is a {cell} in the netlist but a {power[name][0]} in the power table")
            continue
        try:
            ends = chains.ends(index)
        except CheckError as error:
            problems.append(f"chain of {name}: {error}")
            continue
        holds.append((name, cell, ends))
        if not named:
            unnamed.append((name, cell))
    if problems:
        shown = problems[:10]
        if len(problems) > len(shown):
            shown.append(f"{len(problems) - len(shown)} more hold buffers fail like these")
        raise CheckError("\n".join(shown))
    if cells == 0:
        raise CheckError(f"{args.top} has no standard cells")
    level_w = sum(total for _, total in power.values())
    if level_w <= 0:
        raise CheckError(f"{args.power}: the instances' total power is {level_w} W")

    # Table by class
    buffers = Counter()
    by_cell = defaultdict(Counter)
    watts = Counter()
    mixtures = Counter()
    for name, cell, ends in holds:
        group = next(iter(ends)) if len(ends) == 1 else "mixed"
        if group == "mixed":
            mixtures["+".join(item for item in CLASSES if item in ends)] += 1
        buffers[group] += 1
        by_cell[group][cell] += 1
        watts[group] += power[name][1]
    groups = CLASSES + ("mixed",)
    cell_names = sorted({cell for _, cell, _ in holds})
    widths = [max(len(cell), 6) for cell in cell_names]

    emit(f"hold buffers of {args.top} in {args.netlist}, power from {args.power}")
    emit(f"{'class':<8} {'buffers':>8} " + " ".join(f"{cell:>{width}}" for cell, width in zip(cell_names, widths))
         + f" {'mW':>9}")
    for group in groups + ("total",):
        if group == "total":
            counts = sum(by_cell.values(), Counter())
            number, mw = len(holds), 1e3 * sum(watts.values())
        else:
            counts, number, mw = by_cell[group], buffers[group], 1e3 * watts[group]
        emit(f"{group:<8} {number:8d} " + " ".join(f"{counts[cell]:{width}d}" for cell, width in zip(cell_names, widths))
             + f" {mw:9.3f}")
    if mixtures:
        emit("mixed ends: " + ", ".join(f"{mix} {number}" for mix, number in sorted(mixtures.items())))
    else:
        emit("mixed ends: none")
    if not holds:
        emit(f"{args.top} has no hold buffers")
    if spares:
        emit(f"spare buffers, not counted: {sum(spares.values())} ("
             + ", ".join(f"{cell} {number}" for cell, number in sorted(spares.items())) + ")")
    else:
        emit("spare buffers, not counted: none")

    # Count by master against the bound
    masters = Counter(cell for _, cell, _ in holds)
    parts = [f"{cell} {number}" for cell, number in sorted(masters.items())]
    emit("by master: " + ", ".join(parts + [f"total {len(holds)}", f"bound {args.bound}"]))
    if unnamed:
        names = sorted(name for name, _ in unnamed)
        more = f" and {len(names) - SHOWN_NAMES} more" if len(names) > SHOWN_NAMES else ""
        emit(f"delay cells not named as hold buffers: {len(unnamed)} ("
             + ", ".join(f"{cell} {number}" for cell, number in sorted(Counter(cell for _, cell in unnamed).items()))
             + "), " + ", ".join(names[:SHOWN_NAMES]) + more)
    else:
        emit("delay cells not named as hold buffers: none")

    hold_mw = 1e3 * sum(watts.values())
    level_mw = 1e3 * level_w
    emit(f"cells: {cells} standard cells, {len(holds)} hold buffers ({100.0 * len(holds) / cells:.1f}%)")
    emit(f"power: {level_mw:.3f} mW over {len(power)} instances, hold buffers {hold_mw:.3f} mW "
         f"({100.0 * hold_mw / level_mw:.1f}%)")
    if len(holds) > args.bound:
        raise CheckError(f"{args.top} has {len(holds)} hold buffers, over the bound of {args.bound}"
                         + (f", {len(unnamed)} of them delay cells under other names" if unnamed else ""))
    emit(f"PASS hold buffers: {args.top} {len(holds)} of {cells} cells ({100.0 * len(holds) / cells:.1f}%) "
         f"within the bound of {args.bound}, {hold_mw:.3f} mW of {level_mw:.3f} mW; "
         + ", ".join(f"{group} {buffers[group]}" for group in groups) + f"; spare buffers {sum(spares.values())}")


def main():
    parser = argparse.ArgumentParser(description="Hold buffers of a finished netlist by the pins their chains end at, "
                                     "held to a bound on their count.")
    parser.add_argument("--netlist", required=True, help="the level's finished netlist")
    parser.add_argument("--top", required=True, help="module of the level")
    parser.add_argument("--power", required=True, help="per-instance power table of the sign-off run")
    parser.add_argument("--bound", type=int, required=True,
                        help="most hold buffers the level may hold, delay cells of any name included")
    parser.add_argument("--report", help="file to write the table to as well")
    args = parser.parse_args()
    if args.bound < 0:
        parser.error("--bound takes a count of zero or more")

    lines = []

    def emit(line):
        print(line)
        lines.append(line)

    status = 0
    try:
        hold_table(args, emit)
    except (CheckError, NetlistError) as error:
        for line in str(error).splitlines():
            emit(f"FAIL hold buffers: {line}")
        status = 1
    if args.report:
        Path(args.report).parent.mkdir(parents=True, exist_ok=True)
        Path(args.report).write_text("\n".join(lines) + "\n")
    return status


if __name__ == "__main__":
    sys.exit(main())
