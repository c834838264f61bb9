#!/usr/bin/env python3
"""Splice an ECO's new wiring into a DEF and hold every other part of it."""
import argparse
import os
import re
import sys
from collections import defaultdict

SECTIONS = {"VIAS", "NONDEFAULTRULES", "COMPONENTS", "PINS", "SPECIALNETS", "NETS", "BLOCKAGES",
            "REGIONS", "GROUPS", "PROPERTYDEFINITIONS", "STYLES", "FILLS", "SCANCHAINS", "PINPROPERTIES",
            "COMPONENTMASKSHIFT", "SLOTS"}
UNNAMED = {"BLOCKAGES", "FILLS", "SLOTS"}
WIRING = {"ROUTED", "FIXED", "COVER", "NOSHIELD"}
ORIENTATIONS = {"N", "S", "E", "W", "FN", "FS", "FE", "FW"}


class DefError(Exception):
    pass


class Def:
    """A DEF file as its lines outside sections and the statements of each section."""

    def __init__(self, path):
        self.path = path
        self.lines = open(path).read().split("\n")
        self.outside = []
        self.sections = {}
        self.order = []
        index = 0
        while index < len(self.lines):
            line = self.lines[index]
            match = re.match(r"^([A-Z]+) (\d+) ;$", line)
            if match and match.group(1) in SECTIONS:
                name = match.group(1)
                index = self._read_section(name, int(match.group(2)), index + 1)
                continue
            self.outside.append(line)
            index += 1

    def _read_section(self, name, count, index):
        statements = {}
        names = []
        current = None
        while True:
            if index >= len(self.lines):
                raise DefError(f"{self.path}: no END {name}")
            line = self.lines[index]
            if line == f"END {name}":
                break
            if line.lstrip().startswith("- ") and current is None:
                current = [index, index]
            if current is None:
                raise DefError(f"{self.path}:{index + 1}: unparsed line in {name}: {line.strip()}")
            current[1] = index
            if line.rstrip().endswith(";"):
                words = self.lines[current[0]].split()
                key = words[1] if len(words) > 1 else ""
                # Blockages and fills have no names, so they go by their place
                if name in UNNAMED:
                    key = f"{key} {len(names)}"
                if key in statements:
                    raise DefError(f"{self.path}: {name} names {key} twice")
                statements[key] = (current[0], current[1])
                names.append(key)
                current = None
            index += 1
        if current is not None:
            raise DefError(f"{self.path}: unfinished statement in {name}")
        if len(names) != count:
            raise DefError(f"{self.path}: {name} holds {len(names)} statements and says {count}")
        self.sections[name] = (names, statements)
        self.order.append(name)
        return index + 1

    def text(self, section, key):
        first, last = self.sections[section][1][key]
        return "\n".join(self.lines[first:last + 1])

    def names(self, section):
        return self.sections[section][0] if section in self.sections else []


# NETS
def split_net(text):
    """The tokens of a net's statement before its wiring, and its wiring blocks."""
    tokens = text.split()
    if tokens[-1] != ";":
        raise DefError(f"net statement without a final ';': {tokens[:3]}")
    tokens = tokens[:-1]
    head = []
    blocks = []
    index = 0
    while index < len(tokens):
        if tokens[index] == "+" and index + 1 < len(tokens) and tokens[index + 1] in WIRING:
            end = index + 2
            while end < len(tokens) and not (tokens[end] == "+" and end + 1 < len(tokens)):
                end += 1
            blocks.append(tokens[index + 1:end])
            index = end
        else:
            head.append(tokens[index])
            index += 1
    return head, blocks


def connections(head):
    pins = set()
    index = 2
    while index < len(head) and head[index] == "(":
        end = head.index(")", index)
        pins.add(tuple(head[index + 1:end]))
        index = end + 1
    return pins


def paths(block):
    """Each path of a wiring block, with '*' replaced by the coordinate it repeats."""
    found = []
    current = None
    for token in block[1:]:
        if token == "NEW":
            current = None
            continue
        if current is None:
            current = []
            found.append(current)
        current.append(token)
    resolved = []
    for path in found:
        out = []
        last = [None, None]
        index = 0
        while index < len(path):
            token = path[index]
            if token == "(" and (index == 0 or path[index - 1] != "RECT"):
                end = path.index(")", index)
                values = path[index + 1:end]
                if len(values) >= 2:
                    for axis in (0, 1):
                        if values[axis] == "*":
                            if last[axis] is None:
                                raise DefError(f"'*' without a point before it: {' '.join(path)}")
                            values[axis] = last[axis]
                    last = values[:2]
                out.extend(["("] + values + [")"])
                index = end + 1
                continue
            out.append(token)
            index += 1
        resolved.append(tuple(out))
    return resolved


def wiring(text):
    head, blocks = split_net(text)
    shapes = []
    for block in blocks:
        shapes.extend((block[0],) + path for path in paths(block))
    return head, sorted(shapes)


def measure(path, lengths, vias):
    """Adds a path's wire length per layer (in DEF units) and its vias."""
    layer = path[1]
    index = 2
    point = None
    after_via = False
    while index < len(path):
        token = path[index]
        if token == "TAPER":
            index += 1
        elif token in ("TAPERRULE", "STYLE", "MASK"):
            index += 2
        elif token == "RECT":
            index += 7
        elif token == "VIRTUAL":
            point = (int(path[index + 2]), int(path[index + 3]))
            index += 5
        elif token == "(":
            end = path.index(")", index)
            here = (int(path[index + 1]), int(path[index + 2]))
            if after_via:
                raise DefError(f"a wire that goes on past a via is not measured: {' '.join(path)}")
            if point is not None:
                lengths[layer] += abs(here[0] - point[0]) + abs(here[1] - point[1])
            point = here
            index = end + 1
        else:
            vias[token] += 1
            after_via = True
            index += 1
            if index < len(path) and path[index] in ORIENTATIONS:
                index += 1


def resolve(layout, names):
    """The DEF's own names of the listed nets, which may come with or without escapes."""
    plain = {key.replace("\\", ""): key for key in layout.names("NETS")}
    keys = []
    for name in names:
        key = name if name in layout.sections["NETS"][1] else plain.get(name.replace("\\", ""))
        if key is None:
            raise DefError(f"{layout.path} has no net {name}")
        keys.append(key)
    return keys


# COMPARISON
def compare(before, after, touched):
    """Differences between two DEFs outside the touched nets' wiring."""
    faults = []
    if before.outside != after.outside:
        changed = [line for line in after.outside if line not in before.outside]
        faults.append(f"lines outside the sections differ, such as: {(changed or ['(removed lines)'])[0][:100]}")
    if set(before.order) != set(after.order):
        faults.append(f"sections differ: {sorted(before.order)} against {sorted(after.order)}")
    for section in before.order:
        if section not in after.sections or section in ("NETS", "VIAS"):
            continue
        changed = [key for key in before.names(section)
                   if key not in after.sections[section][1] or before.text(section, key) != after.text(section, key)]
        added = [key for key in after.names(section) if key not in before.sections[section][1]]
        if changed or added:
            faults.append(f"{section}: {len(changed)} changed or removed, {len(added)} added, "
                          f"such as {(changed + added)[0]}")
    after_vias = after.sections.get("VIAS", ([], {}))[1]
    for key in before.names("VIAS"):
        if key not in after_vias or before.text("VIAS", key) != after.text("VIAS", key):
            faults.append(f"VIAS: {key} changed or removed")
    if "NETS" not in before.sections or "NETS" not in after.sections:
        faults.append("no NETS section")
        return faults
    if before.names("NETS") != after.names("NETS"):
        faults.append("NETS: other nets or another order")
    changed = []
    for key in before.names("NETS"):
        if key not in after.sections["NETS"][1]:
            continue
        old = before.text("NETS", key)
        new = after.text("NETS", key)
        if key in touched:
            if connections(split_net(old)[0]) != connections(split_net(new)[0]):
                faults.append(f"NETS: the touched net {key} has other pins")
        elif old != new and wiring(old) != wiring(new):
            changed.append(key)
    if changed:
        faults.append(f"NETS: {len(changed)} held nets changed, such as {' '.join(changed[:5])}")
    return faults


def held_counts(before, touched):
    counts = defaultdict(int)
    for key in before.names("NETS"):
        if key in touched:
            continue
        head, _ = split_net(before.text("NETS", key))
        use = head[head.index("USE") + 1] if "USE" in head else "SIGNAL"
        counts[use] += 1
    return counts


# SPLICE
def routing_lines(text, key):
    lines = text.split("\n")
    for index, line in enumerate(lines):
        words = line.split()
        if len(words) > 1 and words[0] == "+" and words[1] in WIRING:
            return lines[index:]
    raise DefError(f"the router's DEF has no wiring for {key}")


def splice(source, routed, touched):
    """The text of source with the touched nets' wiring taken from routed."""
    lines = list(source.lines)
    replace = {}
    for key in touched:
        old = source.text("NETS", key)
        head, blocks = split_net(old)
        if blocks:
            raise DefError(f"the touched net {key} still has wiring in {source.path}")
        if key not in routed.sections["NETS"][1]:
            raise DefError(f"the router's DEF has no net {key}")
        new = routed.text("NETS", key)
        if connections(split_net(new)[0]) != connections(head):
            raise DefError(f"the router's DEF gives {key} other pins")
        if len(connections(head)) < 2:
            continue
        body = old.split("\n")
        body[-1] = re.sub(r"\s*;\s*$", "", body[-1])
        replace[source.sections["NETS"][1][key]] = body + routing_lines(new, key)
    used = set()
    for key in touched:
        if key in routed.sections["NETS"][1]:
            for shape in wiring(routed.text("NETS", key))[1]:
                used.update(token for token in shape if token in routed.sections.get("VIAS", ([], {}))[1])
    known = source.sections["VIAS"][1] if "VIAS" in source.sections else {}
    added = sorted(name for name in used if name not in known)
    if added and "VIAS" not in source.sections:
        raise DefError(f"{source.path} has no VIAS section for {' '.join(added)}")
    out = []
    index = 0
    spans = dict(replace)
    while index < len(lines):
        span = next((span for span in spans if span[0] == index), None)
        if span is not None:
            out.extend(spans.pop(span))
            index = span[1] + 1
            continue
        line = lines[index]
        if added and line == "END VIAS":
            out.extend(routed.text("VIAS", name) for name in added)
        match = re.match(r"^VIAS (\d+) ;$", line)
        if added and match:
            line = f"VIAS {int(match.group(1)) + len(added)} ;"
        out.append(line)
        index += 1
    return "\n".join(out), added


def figures(result, touched):
    lengths = defaultdict(int)
    vias = defaultdict(int)
    routed = 0
    for key in touched:
        if split_net(result.text("NETS", key))[1]:
            routed += 1
        for shape in wiring(result.text("NETS", key))[1]:
            measure(shape, lengths, vias)
    return routed, lengths, vias


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("command", choices=["splice", "compare"])
    parser.add_argument("--source", required=True, help="the edited layout's DEF")
    parser.add_argument("--routed", help="the router's DEF, for splice")
    parser.add_argument("--nets", help="file of the touched nets, one a line")
    parser.add_argument("--out", help="the spliced DEF; for compare, the DEF to hold against the source")
    args = parser.parse_args()

    touched = []
    if args.nets:
        touched = [line.strip() for line in open(args.nets) if line.strip()]
    try:
        source = Def(args.source)
        touched = resolve(source, touched)
        result_path = args.out
        if args.command == "splice":
            if os.path.realpath(args.out) == os.path.realpath(args.source):
                raise DefError(f"the result would overwrite {args.source}")
            # The result takes its name only once it has passed
            if os.path.exists(args.out):
                os.remove(args.out)
            result_path = args.out + ".part"
            routed = Def(args.routed)
            text, added = splice(source, routed, touched)
            with open(result_path, "w") as channel:
                channel.write(text)
            for name in added:
                print(f"via added {name}")
        result = Def(result_path)
        faults = compare(source, result, set(touched))
        for key in touched:
            if len(connections(split_net(result.text("NETS", key))[0])) >= 2 \
                    and not split_net(result.text("NETS", key))[1]:
                faults.append(f"NETS: the touched net {key} has no wiring")
        if args.command == "splice":
            for key in touched:
                if key in routed.sections["NETS"][1] and \
                        wiring(result.text("NETS", key))[1] != wiring(routed.text("NETS", key))[1]:
                    faults.append(f"NETS: the wiring of {key} differs from the router's")
        routed_count, lengths, vias = figures(result, touched)
        units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", "\n".join(source.outside)).group(1))
    except (DefError, OSError, ValueError, IndexError, KeyError, AttributeError) as error:
        print(f"FAIL ECO DEF: {error}")
        return 1
    for fault in faults:
        print(f"FAIL held layout: {fault}")
    print(f"nets touched {len(touched)}")
    print(f"nets routed {routed_count}")
    print(f"wire length {sum(lengths.values()) / units:.2f} um")
    for layer in sorted(lengths):
        print(f"wire length on {layer} {lengths[layer] / units:.2f} um")
    for name in sorted(vias):
        print(f"vias {name} {vias[name]}")
    if faults:
        return 1
    if result_path != args.out:
        os.replace(result_path, args.out)
    held = held_counts(source, set(touched))
    print("PASS held layout: " + ", ".join(f"{count} {use.lower()} nets" for use, count in sorted(held.items()))
          + ", " + ", ".join(f"{len(source.names(section))} {name}" for section, name in
                             (("COMPONENTS", "components"), ("PINS", "pins"), ("SPECIALNETS", "special nets")))
          + " unchanged")
    return 0


if __name__ == "__main__":
    sys.exit(main())
