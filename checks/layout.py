import re

from netlist import NetlistError, read_text

ORIENTS = "N|S|E|W|FN|FS|FE|FW"
UNITS = re.compile(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;$")
DESIGN = re.compile(r"DESIGN\s+(\S+)\s*;$")
DIEAREA = re.compile(r"DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*;$")
ROW = re.compile(rf"ROW\s+(\S+)\s+(\S+)\s+(-?\d+)\s+(-?\d+)\s+({ORIENTS})\s+DO\s+(\d+)\s+BY\s+(\d+)\s+STEP\s+(\d+)\s+(\d+)\s*;$")
COMPONENT = re.compile(r"-\s+(\S+)\s+(\S+)((?:\s+\+.*)?)", re.S)
PLACEMENT = re.compile(rf"\+\s*(?:PLACED|FIXED|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*({ORIENTS})\b")
PLACEMENT_WORD = re.compile(r"\+\s*(PLACED|FIXED|COVER)\b")
NET = re.compile(r"-\s+(\S+)((?:\s*\(\s*\S+\s+\S+\s*\))*)\s*", re.S)
CONNECTION = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")
SIZE = re.compile(r"SIZE\s+(\d+(?:\.\d+)?)\s+BY\s+(\d+(?:\.\d+)?)\s*;$")


class LayoutError(Exception):
    pass


def read(path):
    try:
        return read_text(path)
    except NetlistError as error:
        raise LayoutError(str(error))
    except (OSError, UnicodeDecodeError) as error:
        raise LayoutError(f"{path}: unreadable ({error})")


# LEF
class Macro:
    def __init__(self, name):
        self.name = name
        self.kind = None         # CLASS line, such as "CORE" or "CORE WELLTAP"
        self.size = None         # (width, height) in microns
        self.pins = {}           # name -> (direction, use)

    def signal_pins(self, direction):
        return [pin for pin, (found, use) in self.pins.items()
                if found == direction and use not in ("POWER", "GROUND")]


class Site:
    def __init__(self, name):
        self.name = name
        self.size = None         # (width, height) in microns


class Library:
    def __init__(self):
        self.macros = {}         # name -> Macro
        self.sites = {}          # name -> Site

    def blocks(self):
        return {name for name, macro in self.macros.items() if macro.kind and macro.kind.split()[0] == "BLOCK"}


def read_lef(paths, complete=True):
    """Macros and sites of the LEF files, the first definition of a name
    winning. With complete, every macro must give its CLASS, SIZE and pin
    directions; without it, what a macro lacks is left as None."""
    library = Library()
    for path in paths:
        block = pin = None
        skipping = False
        for number, line in enumerate(read(path).splitlines(), 1):
            words = line.replace(";", " ; ").split()
            if not words:
                continue
            if skipping:
                skipping = words[:2] != ["END", "PROPERTYDEFINITIONS"]
            elif block is None:
                if words[0] == "PROPERTYDEFINITIONS":
                    skipping = True
                elif words[0] in ("MACRO", "SITE"):
                    if len(words) != 2:
                        raise LayoutError(f"{path} line {number}: unreadable {line.strip()!r}")
                    block = Macro(words[1]) if words[0] == "MACRO" else Site(words[1])
            elif pin is not None:
                if words[0] == "DIRECTION":
                    pin[1] = words[1]
                elif words[0] == "USE":
                    pin[2] = words[1]
                elif words == ["END", pin[0]]:
                    block.pins[pin[0]] = (pin[1], pin[2])
                    pin = None
            elif words[0] == "SIZE":
                match = SIZE.match(line.strip())
                if not match:
                    raise LayoutError(f"{path} line {number}: unparsed SIZE line")
                block.size = (float(match.group(1)), float(match.group(2)))
            elif words == ["END", block.name] and isinstance(block, Site):
                library.sites.setdefault(block.name, block)
                block = None
            elif isinstance(block, Site):
                continue
            elif words[0] == "CLASS":
                if ";" not in words:
                    raise LayoutError(f"{path} line {number}: unreadable {line.strip()!r}")
                block.kind = " ".join(words[1:words.index(";")])
            elif words[0] == "PIN":
                pin = [words[1], None, "SIGNAL"]
            elif words == ["END", block.name]:
                if complete and (block.kind is None or block.size is None):
                    raise LayoutError(f"{path}: macro {block.name} has no CLASS or SIZE")
                if complete and any(direction is None for direction, _ in block.pins.values()):
                    raise LayoutError(f"{path}: a pin of {block.name} has no DIRECTION")
                library.macros.setdefault(block.name, block)
                block = None
        if block is not None:
            raise LayoutError(f"{path}: {'MACRO' if isinstance(block, Macro) else 'SITE'} {block.name} has no END")
    if not library.macros:
        raise LayoutError(f"no macro read from {' '.join(map(str, paths))}")
    return library


# DEF
class Row:
    def __init__(self, name, site, x, y, orientation, count, high, step, line):
        self.name = name
        self.site = site
        self.x = x
        self.y = y
        self.orientation = orientation
        self.count = count
        self.high = high
        self.step = step
        self.line = line


class Layout:
    def __init__(self):
        self.design = None
        self.units = None        # database units per micron
        self.die = None          # (x1, y1, x2, y2)
        self.rows = []
        self.components = {}     # name -> (master, x, y, orientation), x and y None when unplaced
        self.nets = {}           # name -> [(instance, pin)], a port as ("PIN", port)
        self.pin_nets = {}       # (instance, pin) -> net


def section(text, name, path):
    """Declared count and statements of one DEF section, each statement with
    its first line number, and the offset of its head line, or None when the
    file has no such section."""
    head = re.compile(rf"^[ \t]*{name}\b.*$", re.M).search(text)
    if head is None:
        return None
    line = text.count("\n", 0, head.start()) + 1
    count = re.fullmatch(rf"{name}\s+(\d+)\s*;", head.group().strip())
    if count is None:
        raise LayoutError(f"{path} line {line}: unparsed {name} line")
    end = re.compile(rf"^[ \t]*END {name}\b", re.M).search(text, head.end())
    if end is None:
        raise LayoutError(f"{path}: no complete {name} section")
    position = head.end()
    found = []
    for match in re.finditer(r"[^;]*;", text[head.end():end.start()]):
        body = match.group()
        statement = body.strip()
        if statement:
            found.append((line + body[:len(body) - len(body.lstrip())].count("\n"), statement[:-1].strip()))
        line += body.count("\n")
        position = head.end() + match.end()
    rest = text[position:end.start()].strip()
    if rest:
        raise LayoutError(f"{path} line {line}: unparsed {name} line {rest[:80]!r}")
    return int(count.group(1)), found, head.start()


def header(layout, text, path):
    """Design, units, die and rows, from the lines ahead of the components"""
    for number, line in enumerate(text.splitlines(), 1):
        line = line.strip()
        if line.startswith("UNITS "):
            match = UNITS.match(line)
            if not match:
                raise LayoutError(f"{path} line {number}: unparsed UNITS line")
            layout.units = int(match.group(1))
        elif line.startswith("DIEAREA "):
            match = DIEAREA.match(line)
            if not match:
                raise LayoutError(f"{path} line {number}: unparsed DIEAREA line")
            layout.die = tuple(int(value) for value in match.groups())
        elif line.startswith("ROW "):
            match = ROW.match(line)
            if not match:
                raise LayoutError(f"{path} line {number}: unparsed ROW line")
            name, site, x, y, orientation, count, high, step, _ = match.groups()
            layout.rows.append(Row(name, site, int(x), int(y), orientation, int(count), int(high), int(step), number))
        elif line.startswith("DESIGN ") and layout.design is None:
            match = DESIGN.match(line)
            if match:
                layout.design = match.group(1)


def read_def(path, nets=False, placed=False):
    """The header and components of a DEF, and its nets if asked. A missing
    design, units, die or rows is left for the caller to judge. With placed,
    every component must be placed."""
    text = read(path)
    layout = Layout()
    found = section(text, "COMPONENTS", path)
    if found is None:
        raise LayoutError(f"{path}: no COMPONENTS section")
    declared, statements, start = found
    header(layout, text[:start], path)

    # Components
    for line, statement in statements:
        match = COMPONENT.fullmatch(statement)
        if match is None:
            raise LayoutError(f"{path} line {line}: unparsed component")
        name, master, rest = match.groups()
        position = PLACEMENT.search(rest)
        if position is None and placed:
            raise LayoutError(f"{path} line {line}: component {name} is not placed")
        if position is None and PLACEMENT_WORD.search(rest):
            raise LayoutError(f"{path} line {line}: unparsed placement of {name}")
        if position is None:
            layout.components[name] = (master, None, None, None)
        else:
            layout.components[name] = (master, int(position.group(1)), int(position.group(2)), position.group(3))
    if declared != len(statements):
        raise LayoutError(f"{path}: {len(statements)} components read, {declared} declared")
    if not nets:
        return layout

    # Nets, whose routing after the first property is not read
    found = section(text, "NETS", path)
    if found is None:
        raise LayoutError(f"{path}: no NETS section")
    declared, statements, _ = found
    for line, statement in statements:
        match = NET.fullmatch(re.split(r"\s\+\s", statement, maxsplit=1)[0])
        if match is None:
            raise LayoutError(f"{path} line {line}: unparsed net {statement[:80]!r}")
        net = match.group(1)
        connections = CONNECTION.findall(match.group(2))
        layout.nets[net] = connections
        for connection in connections:
            if connection[0] == "PIN":
                continue
            if connection[0] not in layout.components:
                raise LayoutError(f"{path} line {line}: net {net} connects {connection[0]}, which is no component")
            layout.pin_nets[connection] = net
    if declared != len(statements):
        raise LayoutError(f"{path}: {len(statements)} nets read, {declared} declared")
    return layout
