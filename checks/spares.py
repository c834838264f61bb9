#!/usr/bin/env python3
import argparse
import re
import sys
from collections import Counter, defaultdict
from pathlib import Path

from hold_buffers import is_buffer
from layout import LayoutError, read_def, read_lef
from netlist import LINK_INVERTER, SPARE_MASTERS, SPARE_PREFIX, spare_role, spare_tie

ROLES = tuple(SPARE_MASTERS)
# Kinds of group by their roles, smallest first: an extra flop with its tie,
# a strip group among the port and scan pin buffers beyond the served area,
# and a complete group
KINDS = (("flop", ("flop", "tielo")), ("strip", ("inv", "buf0", "tielo", "tiehi")), ("complete", ROLES))
SCAN_PINS = ("SI", "SE", "CLK")     # the spare flop's pins that stay off the tie
ROTATED = ("E", "W", "FE", "FW")
SHOWN = 20


class CheckError(Exception):
    pass


def describe(connections):
    names = [f"port {pin}" if instance == "PIN" else f"{instance}.{pin}" for instance, pin in connections]
    more = f" and {len(names) - 3} more" if len(names) > 3 else ""
    return ", ".join(names[:3]) + more


# SPARE CHECK
class Check:
    def __init__(self, layout, macros, eco):
        self.layout = layout
        self.macros = macros
        self.eco = eco
        self.problems = []
        self.used = {}

    def box(self, name):
        master, x, y, orientation = self.layout.components[name]
        width, height = self.macros[master].size
        if orientation in ROTATED:
            width, height = height, width
        left, bottom = x / self.layout.units, y / self.layout.units
        return left, bottom, left + width, bottom + height

    def centre(self, name):
        left, bottom, right, top = self.box(name)
        return (left + right) / 2, (bottom + top) / 2

    def loads(self, name, pin):
        net = self.layout.pin_nets.get((name, pin))
        if net is None:
            return []
        return [connection for connection in self.layout.nets[net] if connection != (name, pin)]

    def off_chain(self, name, pin, seen):
        """Loads of an output that lie on no scan link: a link ends at a
        flop's SI or a scan_out port, through buffers and the inverter pairs
        that setup repair puts on a link."""
        found = []
        for instance, load in self.loads(name, pin):
            if instance == "PIN":
                if not re.match(r"scan_out\b", load):
                    found.append((instance, load))
                continue
            master = self.layout.components[instance][0]
            if load == "SI" and "SI" in self.macros[master].pins:
                continue
            if (is_buffer(master) or LINK_INVERTER.match(master)) and load == "A" and instance not in seen:
                seen.add(instance)
                if self.loads(instance, "Y"):
                    found.extend(self.off_chain(instance, "Y", seen))
                    continue
            found.append((instance, load))
        return found

    def spare(self, name, role, group):
        """Holds one spare to the tie and load rules, or records it as used
        in an ECO layout."""
        macro = self.macros[self.layout.components[name][0]]
        tie = spare_tie(group)
        if role == "tielo":
            return
        outputs = macro.signal_pins("OUTPUT")
        if role == "flop":
            driven = [load for pin in outputs for load in self.off_chain(name, pin, set())]
        else:
            driven = [load for pin in outputs for load in self.loads(name, pin)]
        if driven and self.eco:
            self.used[name] = driven
            return
        if driven:
            self.problems.append(f"{name} output {' '.join(outputs)} drives {describe(driven)}"
                                 + (" off the scan chain" if role == "flop" else ""))
        for pin in macro.signal_pins("INPUT"):
            if role == "flop" and pin in SCAN_PINS:
                continue
            net = self.layout.pin_nets.get((name, pin))
            if net != tie:
                self.problems.append(f"{name} input {pin} is on {f'net {net}' if net else 'no net'}, not on {tie}")

    def tie_net(self, group, members):
        tie = spare_tie(group)
        tielo = members.get("tielo")
        if tie not in self.layout.nets:
            self.problems.append(f"group {group} has no net {tie}")
            return
        connections = self.layout.nets[tie]
        if tielo is None or (tielo, "L") not in connections:
            self.problems.append(f"{tie} is not driven by spare_g{group}_tielo")
        allowed = {(tielo, "L")}
        for role, name in members.items():
            if role == "tielo":
                continue
            for pin in self.macros[self.layout.components[name][0]].signal_pins("INPUT"):
                if name in self.used or role != "flop" or pin not in SCAN_PINS:
                    allowed.add((name, pin))
        foreign = [connection for connection in connections if connection not in allowed]
        if foreign and self.eco and tielo is not None:
            self.used[tielo] = foreign
        elif foreign:
            self.problems.append(f"{tie} loads {describe(foreign)}, which is no input of a group {group} spare")


def spare_table(args, emit):
    macros = read_lef(args.lef).macros
    layout = read_def(args.def_file, nets=True)
    if layout.units is None or layout.design is None:
        raise CheckError(f"{args.def_file}: no UNITS DISTANCE MICRONS or DESIGN line")
    check = Check(layout, macros, args.layout == "eco")
    problems = check.problems
    unknown = sorted({master for master, _, _, _ in layout.components.values() if master not in macros})
    if unknown:
        raise CheckError(f"no LEF macro for {len(unknown)} masters of {args.def_file}, such as {unknown[0]}")

    # Placed standard cells
    cells = []
    excluded = Counter()
    unplaced = 0
    for name, (master, x, _, _) in layout.components.items():
        kind = macros[master].kind.split()
        if kind[0] != "CORE":
            continue
        if kind[1:] == ["WELLTAP"]:
            excluded["taps"] += 1
        elif kind[1:] == ["SPACER"]:
            excluded["decaps" if master.startswith("DECAP") else "fillers"] += 1
        elif x is None:
            unplaced += 1
        else:
            cells.append(name)
    if not cells:
        raise CheckError(f"{layout.design} has no placed standard cell")

    # Groups
    groups = defaultdict(dict)
    spares = 0
    for name, (master, x, _, _) in sorted(layout.components.items()):
        if not name.startswith(SPARE_PREFIX):
            continue
        spares += 1
        found = spare_role(name)
        if found is None:
            problems.append(f"{name} is named as a spare but holds no role of the plan")
        elif master != SPARE_MASTERS[found[1]]:
            problems.append(f"{name} is a {master}, the plan's {found[1]} is a {SPARE_MASTERS[found[1]]}")
        elif x is None:
            problems.append(f"{name} is not placed")
        else:
            groups[found[0]][found[1]] = name
    if not groups:
        problems.append(f"{layout.design} has no spare group")

    # Ties and loads
    for group, members in sorted(groups.items()):
        for role, name in members.items():
            check.spare(name, role, group)
        check.tie_net(group, members)

    # Groups by kind and their centres
    # A group is of the smallest kind that holds all its roles
    centres = {}
    strip_centres = {}      # complete and strip groups, which serve the strips
    kinds = Counter()
    rows = []
    for group, members in sorted(groups.items()):
        boxes = [check.box(name) for name in members.values()]
        x = (min(box[0] for box in boxes) + max(box[2] for box in boxes)) / 2
        y = (min(box[1] for box in boxes) + max(box[3] for box in boxes)) / 2
        kind, roles = next((kind, roles) for kind, roles in KINDS if set(members) <= set(roles))
        missing = [role for role in roles if role not in members]
        used = [role for role in roles if members.get(role) in check.used]
        if missing:
            text = f"{len(members)} of {len(roles)} {kind}, without {' '.join(missing)}"
            problems.append(f"group {group} is incomplete, without {' '.join(missing)}")
        else:
            text = f"{kind}, all {len(roles)}"
            kinds[kind] += 1
            if kind == "complete":
                centres[group] = (x, y)
            if kind in ("complete", "strip"):
                strip_centres[group] = (x, y)
        if used:
            text += f", used {' '.join(used)}"
        rows.append((group, x, y, text))

    # Reach
    # With --strips, cells north, south or east of the span of those macros
    # may be served by strip groups
    span = None
    if args.strips:
        boxes = [check.box(name) for name, (master, x, _, _) in layout.components.items()
                 if master == args.strips and x is not None]
        if not boxes:
            raise CheckError(f"no placed {args.strips} in {args.def_file}")
        span = (min(box[0] for box in boxes), max(box[2] for box in boxes),
                min(box[1] for box in boxes), max(box[3] for box in boxes))
    reach = None
    strip_reach = None
    strip_count = 0
    for name in cells if centres else []:
        x, y = check.centre(name)
        if span and not (x < span[0] or (x <= span[1] and span[2] <= y <= span[3])):
            strip_count += 1
            distance, group = min((abs(x - gx) + abs(y - gy), group) for group, (gx, gy) in strip_centres.items())
            if strip_reach is None or distance > strip_reach[0]:
                strip_reach = (distance, name, group)
            continue
        distance, group = min((abs(x - gx) + abs(y - gy), group) for group, (gx, gy) in centres.items())
        if reach is None or distance > reach[0]:
            reach = (distance, name, group)
    if reach is None:
        reach_line = "reach: no complete group"
        if groups:
            problems.append("no complete group, so no cell is covered")
    else:
        reach_line = f"reach: {reach[0]:.2f} um from {reach[1]} to group {reach[2]} (bound {args.reach:g} um)"
    for found in (reach, strip_reach):
        if found and found[0] > args.reach:
            problems.append(f"{found[1]} is {found[0]:.2f} um from group {found[2]}, over the bound of {args.reach:g} um")

    # Share of the placed cells
    share = 100.0 * spares / len(cells)
    if args.share and not args.share[0] <= share <= args.share[1]:
        problems.append(f"the spares are {share:.2f}% of the placed cells, outside {args.share[0]:g} to {args.share[1]:g}%")

    # Spare flops near a block
    flops = [check.centre(members["flop"]) for members in groups.values() if "flop" in members]
    near_blocks = []
    for prefix, wanted in args.flops or []:
        members = [check.centre(name) for name in cells if name.startswith(prefix)]
        if not members:
            raise CheckError(f"no placed cell named {prefix}* in {args.def_file}")
        x = sum(point[0] for point in members) / len(members)
        y = sum(point[1] for point in members) / len(members)
        found = sum(abs(fx - x) + abs(fy - y) <= args.reach for fx, fy in flops)
        near_blocks.append((prefix, found, wanted, len(members), x, y))
        if found < wanted:
            problems.append(f"{found} spare flops lie within {args.reach:g} um of the centre of the {prefix}* cells, "
                            f"fewer than {wanted}")

    # REPORT
    kind = "ECO layout" if check.eco else "base layout"
    emit(f"spare cells of {layout.design} in {args.def_file}, {kind}, reach bound {args.reach:g} um")
    counts = Counter(spare_role(name)[1] for name in layout.components if spare_role(name))
    used = Counter(spare_role(name)[1] for name in check.used)
    emit(f"{'role':<6} {'master':<20} {'spares':>6}" + (f" {'used':>5}" if check.eco else ""))
    for role in ROLES:
        emit(f"{role:<6} {SPARE_MASTERS[role]:<20} {counts[role]:6d}" + (f" {used[role]:5d}" if check.eco else ""))
    emit(f"{'group':<6} {'x um':>9} {'y um':>9}  roles")
    for group, x, y, roles in rows:
        emit(f"{group:<6} {x:9.2f} {y:9.2f}  {roles}")
    for name, driven in sorted(check.used.items()):
        emit(f"used {name} drives {describe(driven)}")
    emit(f"spares: {spares} of {len(cells)} placed standard cells ({share:.2f}%"
         + (f", bounds {args.share[0]:g} to {args.share[1]:g}%" if args.share else "") + "); not counted: "
         f"{excluded['taps']} taps (CORE WELLTAP), {excluded['fillers']} fillers and "
         f"{excluded['decaps']} decaps (CORE SPACER), {unplaced} unplaced cells")
    emit(reach_line)
    if strip_reach:
        emit(f"reach in the strips beyond {args.strips}: {strip_count} cells, farthest {strip_reach[0]:.2f} um "
             f"from {strip_reach[1]} to group {strip_reach[2]} (bound {args.reach:g} um)")
    for prefix, found, wanted, count, x, y in near_blocks:
        emit(f"flops near {prefix}*: {found} within {args.reach:g} um of the centre of its {count} cells, "
             f"{x:.2f} um, {y:.2f} um (bound {wanted})")
    if problems:
        return problems
    others = "".join(f", {kinds[kind]} {kind} groups" for kind in ("strip", "flop") if kinds[kind])
    emit(f"PASS spares: {layout.design} {len(centres)} complete groups{others}, {spares} spares ({share:.2f}% of "
         f"{len(cells)} placed cells), reach {reach[0]:.2f} um within {args.reach:g} um"
         + (f", {strip_reach[0]:.2f} um in the strips" if strip_reach else "")
         + "".join(f", {found} spare flops near {prefix}*" for prefix, found, *_ in near_blocks)
         + (f", {len(check.used)} used" if check.eco else ""))
    return []


def main():
    parser = argparse.ArgumentParser(description="Spare cell groups of a finished layout: roles, ties, loads, reach.")
    parser.add_argument("--def", dest="def_file", required=True, help="the level's finished DEF")
    parser.add_argument("--lef", action="append", required=True, help="cell LEF files")
    parser.add_argument("--reach", type=float, required=True, help="bound in um from any cell to a complete group")
    parser.add_argument("--layout", choices=("base", "eco"), default="base",
                        help="eco: spares with loaded outputs are used ones")
    parser.add_argument("--strips", help="a macro master: cells north, south or east of these macros' span may be "
                        "served by strip groups")
    parser.add_argument("--share", type=float, nargs=2, metavar=("LOW", "HIGH"),
                        help="bounds in percent on the spares' share of the placed cells")
    parser.add_argument("--flops", nargs=2, action="append", metavar=("PREFIX", "COUNT"),
                        help="COUNT spare flops must lie within the reach of the centre of the cells named PREFIX*")
    parser.add_argument("--report", help="file to write the report to as well")
    args = parser.parse_args()
    if args.flops:
        if not all(count.isdigit() for _, count in args.flops):
            parser.error("--flops takes a name prefix and a whole number")
        args.flops = [(prefix, int(count)) for prefix, count in args.flops]

    lines = []

    def emit(line):
        print(line)
        lines.append(line)

    try:
        problems = spare_table(args, emit)
    except (CheckError, LayoutError) as error:
        problems = [str(error)]
    for problem in problems[:SHOWN]:
        emit(f"FAIL spares: {problem}")
    if len(problems) > SHOWN:
        emit(f"FAIL spares: {len(problems) - SHOWN} more problems like these")
    if args.report:
        Path(args.report).parent.mkdir(parents=True, exist_ok=True)
        Path(args.report).write_text("\n".join(lines) + "\n")
    return 1 if problems else 0


if __name__ == "__main__":
    sys.exit(main())
