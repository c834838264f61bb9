#!/usr/bin/env python3
"""Splice an ECO's new wiring into a DEF and hold every other part of it."""
import argparse
import os
import re
import sys
from collections import Counter, defaultdict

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

    def units(self):
        """DEF database units per micron."""
        match = re.search(r"UNITS DISTANCE MICRONS (\d+)", "\n".join(self.outside))
        if match is None:
            raise DefError(f"{self.path}: no UNITS DISTANCE MICRONS")
        return int(match.group(1))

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
def compare(before, after, touched, kept=frozenset()):
    """Differences between two DEFs outside the touched nets' wiring, and in
    the old wiring of the touched nets that keep it."""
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
            if key in kept and Counter(wiring(old)[1]) - Counter(wiring(new)[1]):
                faults.append(f"NETS: the kept wiring of {key} changed")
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


def pin_rect(layout, name):
    """The layer and box of a block pin placed without rotation."""
    text = " ".join(layout.text("PINS", name).split())
    match = re.search(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \).*"
                      r"\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) N ", text + " ")
    if not match:
        raise DefError(f"{layout.path}: no box of pin {name} to read")
    layer, x1, y1, x2, y2, x, y = match.groups()
    x, y = int(x), int(y)
    return layer, (x + int(x1), y + int(y1), x + int(x2), y + int(y2))


def echoes(path, layer, box):
    """Whether a path is metal of the pin's own layer inside the pin, which
    the router writes as wire of the pin's net."""
    if path[0] != layer or any(token not in ("(", ")", "RECT") and not token.lstrip("-").isdigit()
                               for token in path[1:]):
        return False
    numbers = [int(token) for token in path[1:] if token.lstrip("-").isdigit()]
    if "RECT" in path:
        x, y, dx1, dy1, dx2, dy2 = numbers
        corners = [(x + dx1, y + dy1), (x + dx2, y + dy2)]
    else:
        corners = list(zip(numbers[0::2], numbers[1::2]))
    return all(box[0] <= x <= box[2] and box[1] <= y <= box[3] for x, y in corners)


def joined_paths(routed, part):
    """The paths of a scratch net's route, less those that only repeat its pin."""
    layer, box = pin_rect(routed, part)
    found = []
    for block in split_net(routed.text("NETS", part))[1]:
        found.extend(path for path in paths(block) if not echoes(path, layer, box))
    return found


def joined_lines(source, routed, key, parts):
    """A kept net's statement with the wiring of its scratch nets added."""
    old = source.text("NETS", key)
    head, blocks = split_net(old)
    if not blocks:
        raise DefError(f"the net {key} that keeps its wiring has none in {source.path}")
    body = old.split("\n")
    body[-1] = re.sub(r"\s*;\s*$", "", body[-1])
    pins = connections(head)
    for part in parts:
        if part not in routed.sections["NETS"][1]:
            raise DefError(f"the router's DEF has no net {part}")
        joined = connections(split_net(routed.text("NETS", part))[0]) - {("PIN", part)}
        if not joined or not joined <= pins:
            raise DefError(f"the router's {part} joins {sorted(joined)}, not pins of {key}")
        body.extend("      NEW " + " ".join(path) for path in joined_paths(routed, part))
    body[-1] += " ;"
    return body


def splice(source, routed, touched, joins):
    """The text of source with the touched nets' wiring taken from routed."""
    lines = list(source.lines)
    replace = {}
    for key in touched:
        if key in joins:
            replace[source.sections["NETS"][1][key]] = joined_lines(source, routed, key, joins[key])
            continue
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
    for key in list(touched) + [part for parts in joins.values() for part in parts]:
        if key in routed.sections["NETS"][1]:
            for shape in wiring(routed.text("NETS", key))[1]:
                used.update(token for token in shape if token in routed.sections.get("VIAS", ([], {}))[1])
    known = source.sections["VIAS"][1] if "VIAS" in source.sections else {}
    added = sorted(name for name in used if name not in known)
    if added and "VIAS" not in source.sections:
        raise DefError(f"{source.path} has no VIAS section for {' '.join(added)}")
    def via_lines(line):
        if added and line == "END VIAS":
            return [routed.text("VIAS", name) for name in added] + [line]
        match = re.match(r"^VIAS (\d+) ;$", line)
        if added and match:
            return [f"VIAS {int(match.group(1)) + len(added)} ;"]
        return [line]

    return "\n".join(replace_spans(lines, replace, via_lines)), added


def replace_spans(lines, spans, edit=lambda line: [line]):
    """The lines with each span (first, last index) replaced by its lines,
    and every other line passed through edit."""
    spans = dict(spans)
    out = []
    index = 0
    while index < len(lines):
        span = next((span for span in spans if span[0] == index), None)
        if span is not None:
            out.extend(spans.pop(span))
            index = span[1] + 1
            continue
        out.extend(edit(lines[index]))
        index += 1
    return out


# TRIM
# A net that loses pins keeps its wiring less the branches that led only to
# those pins. Each path of the wiring must be one segment, via or patch, as
# the router writes them, and is a piece; pieces meet at their points on a
# layer, a via's point on both of its layers, and a point that lies within
# another piece's segment. From each lost pin the pieces are taken away one
# at a time while the point reached is a dead end, so the walk stops at a
# junction or at a pin that stays.
def via_layers(layout, name):
    match = re.fullmatch(r"VIA(\d)(\d)", name)
    if match:
        return f"M{match.group(1)}", f"M{match.group(2)}"
    if name in layout.sections.get("VIAS", ([], {}))[1]:
        layers = re.search(r"\+ LAYERS (\S+) \S+ (\S+)", layout.text("VIAS", name))
        if layers:
            return layers.group(1), layers.group(2)
    raise DefError(f"via {name} has no layers to read")


def cut_layer(bottom):
    return "V" + bottom[1:]


def metal_rules(lef, units):
    """The width and minimum area of each routing layer, in DEF units."""
    rules = {}
    for name, body in re.findall(r"^LAYER (\S+)\s*\n(.*?)^END \1", open(lef).read(), re.M | re.S):
        if not re.search(r"^\s*TYPE ROUTING ;", body, re.M):
            continue
        width = re.search(r"^\s*WIDTH ([\d.]+) ;", body, re.M)
        area = re.search(r"^\s*AREA ([\d.]+) ;", body, re.M)
        if width and area:
            rules[name] = (round(float(width.group(1)) * units), float(area.group(1)) * units * units)
    return rules


class Piece:
    """One path of a net's wiring: its points on each layer and its segments."""

    def __init__(self, layout, line, path):
        self.line = line
        self.points = set()
        self.segments = []
        self.layers = set()
        self.patch = "RECT" in path
        layer = path[0]
        self.layers.add(layer)
        numbers = []
        index = 1
        while index < len(path):
            token = path[index]
            if token == "(":
                end = path.index(")", index)
                x, y = int(path[index + 1]), int(path[index + 2])
                if numbers:
                    self.segments.append((layer, numbers[-1], (x, y)))
                numbers.append((x, y))
                self.points.add((layer, x, y))
                index = end + 1
            elif token == "RECT":
                index += 7
            elif token.startswith("VIA") or token.lower().startswith("via"):
                bottom, top = via_layers(layout, token)
                x, y = numbers[-1]
                layer = top if layer == bottom else bottom
                self.points.update({(bottom, x, y), (top, x, y)})
                self.layers.update({bottom, top, cut_layer(bottom)})
                index += 2 if index + 1 < len(path) and path[index + 1] in ORIENTATIONS else 1
            else:
                raise DefError(f"a path that can't be trimmed: {' '.join(path)}")
        if len(self.segments) + (len(self.layers) > 1) > 1:
            raise DefError(f"a path of more than one segment or via: {' '.join(path)}")

    def arms(self, point):
        """How many ways this piece leads on from a point: two from within a
        segment, one from its end or a via."""
        if self.patch or not self.touches(point):
            return 0
        if point in self.points:
            return 1
        return 2

    def crosses(self, layer, box):
        """Whether a point or segment of this piece lies on a box of a layer."""
        if any(point[0] == layer and box[0] <= point[1] <= box[2] and box[1] <= point[2] <= box[3]
               for point in self.points):
            return True
        return any(segment_layer == layer and min(x1, x2) <= box[2] and max(x1, x2) >= box[0]
                   and min(y1, y2) <= box[3] and max(y1, y2) >= box[1]
                   for segment_layer, (x1, y1), (x2, y2) in self.segments)

    def touches(self, point):
        if point in self.points:
            return True
        layer, x, y = point
        for segment_layer, (x1, y1), (x2, y2) in self.segments:
            if segment_layer == layer and min(x1, x2) <= x <= max(x1, x2) and min(y1, y2) <= y <= max(y1, y2) \
                    and (x1 == x2 or y1 == y2):
                return True
        return False


def area_patches(pieces, alive, rules):
    """Patches where a branch was taken away at a junction and the metal left
    there on its layer is under the minimum area. Each lies on the old
    branch, from the junction, so it adds no metal that the base lacked."""
    patches = []
    patched = set()
    for index, piece in enumerate(pieces):
        if index in alive or piece.patch or len(piece.segments) != 1:
            continue
        layer, start, end = piece.segments[0]
        if layer not in rules:
            continue
        width, area = rules[layer]
        for near, far in ((start, end), (end, start)):
            point = (layer, *near)
            if point in patched:
                continue
            if not any(pieces[other].touches(point) for other in alive if not pieces[other].patch):
                continue
            left = [max(abs(x2 - x1), abs(y2 - y1)) for other in alive for segment_layer, (x1, y1), (x2, y2)
                    in pieces[other].segments if segment_layer == layer and pieces[other].touches(point)]
            if (max(left, default=0) + width) * width >= area:
                continue
            half = width // 2
            length = min(-(-round(area) // width), max(abs(far[0] - near[0]), abs(far[1] - near[1])) + half)
            step = (far[0] > near[0]) - (far[0] < near[0]) or (far[1] > near[1]) - (far[1] < near[1])
            low, high = sorted((-step * half, step * (length - half)))
            box = [low, -half, high, half] if far[0] != near[0] else [-half, low, half, high]
            patched.add(point)
            patches.append(f"      NEW {layer} ( {near[0]} {near[1]} ) RECT ( {' '.join(map(str, box))} )")
    return patches


def trim_net(layout, key, pins, rules=None):
    """The lines of the net's wiring that stay, the layers of those that go
    and the patches added. pins holds (kept, pin, layer, box) for each shape
    of each pin that the net had."""
    text = layout.text("NETS", key)
    lines = text.split("\n")
    pieces = []
    for number, line in enumerate(lines):
        words = line.split()
        if not words or words[0] not in ("+", "NEW") or (words[0] == "+" and words[1] not in WIRING):
            continue
        body = words[2:] if words[0] == "+" else words[1:]
        body = [word for word in body if word != ";"]
        resolved = paths(["ROUTED"] + body)
        if len(resolved) != 1:
            raise DefError(f"{key}: line {number} holds {len(resolved)} paths")
        pieces.append(Piece(layout, number, resolved[0]))

    def inside(point, layer, box):
        return point[0] == layer and box[0] <= point[1] <= box[2] and box[1] <= point[2] <= box[3]

    points = {point for piece in pieces for point in piece.points}
    stays = {point for point in points for kept, _, layer, box in pins if kept and inside(point, layer, box)}
    lost = [point for point in points for kept, _, layer, box in pins if not kept and inside(point, layer, box)]
    alive = set(range(len(pieces)))
    frontier = list(lost)
    while frontier:
        point = frontier.pop()
        if point in stays:
            continue
        touching = [index for index in alive if pieces[index].arms(point)]
        if sum(pieces[index].arms(point) for index in touching) != 1:
            continue
        alive.discard(touching[0])
        frontier.extend(pieces[touching[0]].points - {point})
    for index in list(alive):
        piece = pieces[index]
        if piece.patch and not any(pieces[other].touches(point) for point in piece.points
                                   for other in alive if other != index and not pieces[other].patch):
            alive.discard(index)

    # What stays must leave the lost pins and reach every pin that stays as one
    if any(not kept and pieces[index].crosses(layer, box) for index in alive for kept, _, layer, box in pins):
        raise DefError(f"{key}: the wire still reaches a pin that left it")
    for pin in {pin for kept, pin, _, _ in pins if kept}:
        if not any(pieces[index].crosses(layer, box) for index in alive
                   for kept, other, layer, box in pins if other == pin):
            raise DefError(f"{key}: the pin {pin}, which stays, has no wire on it")
    groups = {index: {index} for index in alive}
    for index in alive:
        for other in alive:
            if index < other and (any(pieces[other].touches(point) for point in pieces[index].points)
                                  or any(pieces[index].touches(point) for point in pieces[other].points)):
                merged = groups[index] | groups[other]
                for member in merged:
                    groups[member] = merged
    if len({frozenset(group) for group in groups.values()}) > 1:
        raise DefError(f"{key}: the wire left after the trim is in pieces")
    if not alive:
        raise DefError(f"{key}: no wire is left after the trim")
    gone = [pieces[index] for index in range(len(pieces)) if index not in alive]
    layers = set().union(*(piece.layers for piece in gone)) if gone else set()
    drop = {piece.line for piece in gone}
    kept_lines = [line for number, line in enumerate(lines) if number not in drop]
    patches = area_patches(pieces, alive, rules or {})
    if patches:
        kept_lines[-1] = re.sub(r"\s*;\s*$", "", kept_lines[-1])
        kept_lines += patches
    # The first path that stays opens the wiring
    for number, line in enumerate(kept_lines):
        words = line.split()
        if words and words[0] == "NEW":
            kept_lines[number] = line.replace("NEW", "+ ROUTED", 1)
            break
        if words[:1] == ["+"] and words[1:2] and words[1] in WIRING:
            break
    return kept_lines, layers, len(gone), len(patches)


def trim(layout, table, rules=None):
    """The DEF text with each listed net trimmed, the layers that changed and a
    line of report for each net. A net that can't be trimmed loses all its
    wiring, to be routed again whole."""
    lines = list(layout.lines)
    replace = {}
    changed = set()
    whole = []
    report = []
    for key, pins in table.items():
        try:
            body, layers, count, patched = trim_net(layout, key, pins, rules)
            report.append(f"trimmed {key}: {count} paths taken away on {' '.join(sorted(layers)) or 'no layer'}"
                          + (f", {patched} patched to the minimum area" if patched else ""))
        except DefError as error:
            head, blocks = split_net(layout.text("NETS", key))
            body = layout.text("NETS", key).split("\n")
            first = next(index for index, line in enumerate(body) if line.split()[:2] in (["+", "ROUTED"],
                                                                                        ["+", "FIXED"]))
            body = body[:first]
            body[-1] = body[-1].rstrip() + " ;"
            layers = set()
            for block in blocks:
                for path in paths(block):
                    layers.add(path[0])
                    for token in path:
                        if token.startswith("VIA"):
                            bottom, top = via_layers(layout, token)
                            layers.update({bottom, top, cut_layer(bottom)})
            whole.append(key)
            report.append(f"routed again whole {key}: {error}")
        # The last line of a trimmed statement may have lost its ';'
        if not body[-1].rstrip().endswith(";"):
            body[-1] = body[-1].rstrip() + " ;"
        replace[layout.sections["NETS"][1][key]] = body
        changed |= layers
    return "\n".join(replace_spans(lines, replace)), changed, whole, report


def figures(source, result, touched, kept):
    """The new wire's length by layer and its vias; a kept net counts only
    the paths that it gained."""
    lengths = defaultdict(int)
    vias = defaultdict(int)
    routed = 0
    for key in touched:
        if split_net(result.text("NETS", key))[1]:
            routed += 1
        shapes = Counter(wiring(result.text("NETS", key))[1])
        if key in kept:
            shapes -= Counter(wiring(source.text("NETS", key))[1])
        for shape in shapes.elements():
            measure(shape, lengths, vias)
    return routed, lengths, vias


# LAYERS
# The layers that the ECO left alone, found by comparing each net's wiring
# in the result with the base: a path that either lacks counts on its layer,
# and a via's on its cut and both metals.
def tech_layers(lef):
    return re.findall(r"^LAYER (\S+)\s*\n\s*TYPE (?:ROUTING|CUT) ;", open(lef).read(), re.M)


def path_layers(layouts, path):
    layers = {path[0]}
    for token in path:
        if token.startswith("VIA") or token.lower().startswith("via"):
            for layout in layouts:
                try:
                    bottom, top = via_layers(layout, token)
                    break
                except DefError:
                    continue
            else:
                raise DefError(f"via {token} has no layers to read")
            layers.update({bottom, top, cut_layer(bottom)})
    return layers


def changed_layers(base, result):
    changed = set()
    names = set(base.names("NETS")) | set(result.names("NETS"))
    for key in sorted(names):
        old = Counter(wiring(base.text("NETS", key))[1]) if key in base.sections["NETS"][1] else Counter()
        new = Counter(wiring(result.text("NETS", key))[1]) if key in result.sections["NETS"][1] else Counter()
        for shape in ((old - new) + (new - old)).elements():
            changed |= path_layers((base, result), shape[1:])
    return changed


def layers_main(args):
    try:
        order = tech_layers(args.lef)
        base = Def(args.source)
        result = Def(args.out)
        changed = changed_layers(base, result)
    except (DefError, OSError, ValueError, IndexError, KeyError) as error:
        print(f"FAIL ECO layers: {error}")
        return 1
    unknown = changed - set(order)
    if not order or unknown:
        print(f"FAIL ECO layers: {args.lef} lacks {' '.join(sorted(unknown)) or 'every layer'}")
        return 1
    held = [layer for layer in order if layer not in changed]
    with open(args.held, "w") as channel:
        channel.write("[" + ", ".join(f'"{layer}"' for layer in held) + "]\n")
    print(f"layers changed {' '.join(layer for layer in order if layer in changed)}")
    print(f"layers held {' '.join(held)}")
    return 0


def trim_main(args):
    """Trims the listed nets of the edited DEF in place, and brings the list
    of nets to join up to date."""
    table = defaultdict(list)
    for line in open(args.trims):
        words = line.split()
        if words:
            table[words[0]].append((words[1] == "kept", words[2], words[3], tuple(int(word) for word in words[4:8])))
    joins = [line.split() for line in open(args.joins) if line.strip()]
    try:
        layout = Def(args.source)
        keys = resolve(layout, list(table))
        rules = {}
        if args.lef:
            rules = metal_rules(args.lef, layout.units())
        text, changed, whole, report = trim(layout, {key: table[name] for key, name in zip(keys, table)}, rules)
    except (DefError, OSError, ValueError, IndexError, KeyError, AttributeError) as error:
        print(f"FAIL ECO trim: {error}")
        return 1
    with open(args.source + ".part", "w") as channel:
        channel.write(text)
    os.replace(args.source + ".part", args.source)
    plain = {key.replace("\\", ""): key for key in keys}
    joins = [words for words in joins if plain.get(words[0].replace("\\", ""), words[0]) not in whole]
    listed = {words[0].replace("\\", "") for words in joins}
    joins += [[name] for name, key in zip(table, keys) if key not in whole and name.replace("\\", "") not in listed]
    with open(args.joins, "w") as channel:
        channel.write("".join(" ".join(words) + "\n" for words in joins))
    for line in report:
        print(line)
    return 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("command", choices=["splice", "compare", "trim", "layers"])
    parser.add_argument("--source", required=True, help="the edited layout's DEF; trim changes it in place")
    parser.add_argument("--routed", help="the router's DEF, for splice")
    parser.add_argument("--nets", help="file of the touched nets, one a line")
    parser.add_argument("--out", help="the spliced DEF; for compare, the DEF to hold against the source")
    parser.add_argument("--joins", help="file of the touched nets that keep their wiring, one a line, each "
                        "with the router's scratch nets that join new pins to it; for trim, each with a "
                        "new pin to join, which trim brings up to date")
    parser.add_argument("--trims", help="for trim, the shapes of the pins that each net to trim had, one a "
                        "line: net, kept or lost, pin, layer and box")
    parser.add_argument("--held", help="for layers, the file of the layers that the result holds as the source "
                        "has them")
    parser.add_argument("--lef", help="the technology LEF, which gives the layers in order for layers and the "
                        "widths and minimum areas for trim")
    args = parser.parse_args()
    if args.command == "trim":
        return trim_main(args)
    if args.command == "layers":
        return layers_main(args)

    touched = []
    if args.nets:
        touched = [line.strip() for line in open(args.nets) if line.strip()]
    lines = []
    if args.joins:
        lines = [line.split() for line in open(args.joins) if line.strip()]
    try:
        source = Def(args.source)
        touched = resolve(source, touched)
        joins = {key: words[1:] for key, words in zip(resolve(source, [words[0] for words in lines]), lines)}
        if set(joins) - set(touched):
            raise DefError(f"nets to join that are not touched: {' '.join(sorted(set(joins) - set(touched)))}")
        result_path = args.out
        if args.command == "splice":
            if os.path.realpath(args.out) == os.path.realpath(args.source):
                raise DefError(f"the result would overwrite {args.source}")
            # The result takes its name only once it has passed
            if os.path.exists(args.out):
                os.remove(args.out)
            result_path = args.out + ".part"
            routed = Def(args.routed)
            text, added = splice(source, routed, touched, joins)
            with open(result_path, "w") as channel:
                channel.write(text)
            for name in added:
                print(f"via added {name}")
        result = Def(result_path)
        faults = compare(source, result, set(touched), set(joins))
        for key in touched:
            if len(connections(split_net(result.text("NETS", key))[0])) >= 2 \
                    and not split_net(result.text("NETS", key))[1]:
                faults.append(f"NETS: the touched net {key} has no wiring")
        if args.command == "splice":
            for key in touched:
                if key in joins:
                    text = source.text("NETS", key)
                    kind = split_net(text)[1][-1][0]
                    expected = Counter(wiring(text)[1])
                    for part in joins[key]:
                        expected.update((kind,) + path for path in joined_paths(routed, part))
                    if Counter(wiring(result.text("NETS", key))[1]) != expected:
                        faults.append(f"NETS: the wiring of {key} is not its own and the router's joins")
                elif key in routed.sections["NETS"][1] and \
                        wiring(result.text("NETS", key))[1] != wiring(routed.text("NETS", key))[1]:
                    faults.append(f"NETS: the wiring of {key} differs from the router's")
        routed_count, lengths, vias = figures(source, result, touched, set(joins))
        units = source.units()
    except (DefError, OSError, ValueError, IndexError, KeyError, AttributeError) as error:
        print(f"FAIL ECO DEF: {error}")
        return 1
    for fault in faults:
        print(f"FAIL held layout: {fault}")
    print(f"nets touched {len(touched)}")
    print(f"nets routed {routed_count}")
    print(f"nets that keep their wiring {len(joins)}, joins routed {sum(len(parts) for parts in joins.values())}")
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
