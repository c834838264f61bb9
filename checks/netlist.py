import gzip
import re
from pathlib import Path

TOKEN = re.compile(r"""
    (?P<space>\s+|//[^\n]*|/\*.*?\*/)
  | (?P<escaped>\\\S+)
  | (?P<number>\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<symbol>[()\[\]{}.,;:=\#])
  | (?P<bad>.)
""", re.X | re.S)

DIRECTIONS = ("input", "output", "inout")
STANDARD_CELL = re.compile(r"^(?P<base>\w+)_ASAP7_75t_(?P<flavor>L|SL|R)$")
PHYSICAL_ONLY = re.compile(r"^(TAPCELL|FILLER|DECAP)")


class NetlistError(Exception):
    pass


def read_text(path):
    path = Path(path)
    if not path.is_file():
        raise NetlistError(f"{path}: no such file")
    if path.suffix == ".gz":
        return gzip.open(path, "rt").read()
    return path.read_text()


def token_spans(text, origin):
    """Each token with its span in the text. An escaped name that needs no
    escape is given plain, so both spellings of a name are one name."""
    for match in TOKEN.finditer(text):
        kind = match.lastgroup
        if kind == "space":
            continue
        if kind == "bad":
            line = text.count("\n", 0, match.start()) + 1
            raise NetlistError(f"{origin} line {line}: unexpected character {match.group()!r}")
        value = match.group()
        if kind == "escaped":
            plain = value[1:]
            value = plain if re.fullmatch(r"[A-Za-z_][A-Za-z0-9_$]*", plain) else value
            kind = "name"
        yield kind, value, match.start(), match.end()


def tokens(text, origin):
    return [(kind, value) for kind, value, _, _ in token_spans(text, origin)]


def constant_bits(text):
    size, _, rest = text.partition("'")
    rest = rest.lstrip("sS")
    base, digits = rest[0].lower(), rest[1:].replace("_", "").lower()
    step = {"b": 1, "o": 3, "h": 4}.get(base)
    if step is None:
        if re.search(r"[xz?]", digits):
            raise NetlistError(f"unreadable constant {text}")
        width = int(size) if size else 32
        bits = [str((int(digits) >> index) & 1) for index in reversed(range(width))]
        return bits
    bits = []
    for digit in digits:
        if digit in "xz?":
            bits.extend(["x" if digit == "x" else "z"] * step)
        else:
            bits.extend(format(int(digit, 16), f"0{step}b"))
    width = int(size) if size else len(bits)
    bits = bits[-width:] if len(bits) >= width else ["0"] * (width - len(bits)) + bits
    return bits


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = {}          # name -> (direction, msb, lsb) or (direction, None, None)
        self.port_order = []
        self.nets = {}           # name -> (msb, lsb) or None
        self.instances = []      # (cell, name, {pin bit: net bit})
        self.assigns = []        # (left bit, right bit)

    def pin_bits(self, pin):
        direction, msb, lsb = self.ports[pin]
        if msb is None:
            return [pin]
        step = -1 if msb >= lsb else 1
        return [f"{pin}[{index}]" for index in range(msb, lsb + step, step)]

    def direction(self, pin_bit):
        return self.ports[pin_bit.split("[")[0]][0]


class Parser:
    def __init__(self, text, origin):
        self.items = tokens(text, origin)
        self.origin = origin
        self.position = 0

    def peek(self, offset=0):
        index = self.position + offset
        return self.items[index] if index < len(self.items) else ("end", "")

    def take(self, expected=None):
        kind, value = self.peek()
        if kind == "end":
            raise NetlistError(f"{self.origin}: unexpected end of file")
        if expected is not None and value != expected:
            raise NetlistError(f"{self.origin}: expected {expected!r} near {self.context()}")
        self.position += 1
        return value

    def context(self):
        return " ".join(value for _, value in self.items[max(0, self.position - 4):self.position + 4])

    def take_range(self):
        if self.peek()[1] != "[":
            return None, None
        self.take("[")
        msb = int(self.take())
        self.take(":")
        lsb = int(self.take())
        self.take("]")
        return msb, lsb

    def skip_statement(self):
        while self.take() != ";":
            pass


def _range_bits(name, msb, lsb):
    step = -1 if msb >= lsb else 1
    return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]


def _expression_bits(parser, module):
    kind, value = parser.peek()
    if value == "{":
        parser.take("{")
        bits = []
        while True:
            bits.extend(_expression_bits(parser, module))
            if parser.take() == "}":
                return bits
    if kind == "number":
        return constant_bits(parser.take())
    if kind != "name":
        raise NetlistError(f"{parser.origin}: unreadable connection near {parser.context()}")
    name = parser.take()
    if parser.peek()[1] == "[":
        parser.take("[")
        high = int(parser.take())
        if parser.peek()[1] == ":":
            parser.take(":")
            low = int(parser.take())
            parser.take("]")
            return _range_bits(name, high, low)
        parser.take("]")
        return [f"{name}[{high}]"]
    declared = module.nets.get(name)
    if declared is not None:
        return _range_bits(name, *declared)
    return [name]


def parse_netlist(text, origin):
    parser = Parser(text, origin)
    modules = {}
    while parser.peek()[0] != "end":
        word = parser.take()
        if word != "module":
            raise NetlistError(f"{origin}: expected a module near {parser.context()}")
        module = Module(parser.take())
        parser.take("(")
        while parser.peek()[1] != ")":
            value = parser.take()
            if value != ",":
                module.port_order.append(value)
        parser.take(")")
        parser.take(";")
        while True:
            word = parser.take()
            if word == "endmodule":
                break
            if word in DIRECTIONS:
                if parser.peek()[1] in ("wire", "reg", "logic"):
                    parser.take()
                msb, lsb = parser.take_range()
                while True:
                    name = parser.take()
                    module.ports[name] = (word, msb, lsb)
                    if msb is not None:
                        module.nets[name] = (msb, lsb)
                    if parser.take() == ";":
                        break
            elif word in ("wire", "reg", "supply0", "supply1", "tri"):
                msb, lsb = parser.take_range()
                while True:
                    name = parser.take()
                    if msb is not None:
                        module.nets[name] = (msb, lsb)
                    if parser.take() == ";":
                        break
            elif word == "assign":
                while True:
                    left = _expression_bits(parser, module)
                    parser.take("=")
                    right = _expression_bits(parser, module)
                    if len(left) != len(right):
                        raise NetlistError(f"{origin}: assign of unequal widths near {parser.context()}")
                    module.assigns.extend(zip(left, right))
                    if parser.take() == ";":
                        break
            else:
                cell = word
                if parser.peek()[1] == "#":
                    raise NetlistError(f"{origin}: parameters on instance of {cell} are not read")
                name = parser.take()
                parser.take("(")
                pins = {}
                while parser.peek()[1] != ")":
                    if parser.take() != ".":
                        raise NetlistError(f"{origin}: positional connection on {name}")
                    pin = parser.take()
                    parser.take("(")
                    bits = [] if parser.peek()[1] == ")" else _expression_bits(parser, module)
                    parser.take(")")
                    pins[pin] = bits
                    if parser.peek()[1] == ",":
                        parser.take(",")
                parser.take(")")
                parser.take(";")
                module.instances.append((cell, name, pins))
        modules[module.name] = module
    return modules


def read_netlist(path):
    return parse_netlist(read_text(path), str(path))


MODEL = re.compile(r"^module\s+(\S+?)\s*\((.*?)\);(.*?)^endmodule", re.M | re.S)
HEADER = re.compile(r"(?:(input|output|inout)\s+(?:wire\s+|reg\s+|logic\s+)?(?:\[(\d+):(\d+)\]\s*)?)?(\w+)")
DECLARATION = re.compile(r"^\s*(input|output|inout)\s+(?:wire\s+|reg\s+)?(?:\[(\d+):(\d+)\]\s*)?([^;]+);", re.M)


def read_models(path):
    """Port declarations of behavioural cell models, whose bodies are not read.
    Both header styles are taken, with or without directions in the header."""
    text = read_text(path)
    modules = {}
    for match in MODEL.finditer(text):
        module = Module(match.group(1).lstrip("\\"))
        declared = None
        for item in match.group(2).split(","):
            header = HEADER.fullmatch(item.strip())
            if header is None:
                raise NetlistError(f"{path}: unreadable port {item.strip()!r} of {module.name}")
            direction, msb, lsb, name = header.groups()
            if direction:
                declared = (direction, int(msb), int(lsb)) if msb else (direction, None, None)
            if declared:
                module.ports[name] = declared
            module.port_order.append(name)
        for direction, msb, lsb, names in DECLARATION.findall(match.group(3)):
            for name in names.split(","):
                bounds = (int(msb), int(lsb)) if msb else (None, None)
                module.ports[name.strip()] = (direction, *bounds)
        missing = [name for name in module.port_order if name not in module.ports]
        if missing:
            raise NetlistError(f"{path}: {module.name} declares no direction for {missing}")
        modules[module.name] = module
    if not modules:
        raise NetlistError(f"{path}: no module read")
    return modules


def bind_pins(instance, definition, origin):
    """Maps each connected pin bit of an instance to its net bit, by the
    definition's declared ranges."""
    cell, name, pins = instance
    bound = {}
    for pin, bits in pins.items():
        if pin not in definition.ports:
            raise NetlistError(f"{origin}: {name} connects pin {pin}, which {cell} lacks")
        if not bits:
            continue
        pin_bits = definition.pin_bits(pin)
        if len(bits) != len(pin_bits):
            raise NetlistError(f"{origin}: {name}.{pin} has {len(bits)} bits, {cell} declares {len(pin_bits)}")
        bound.update(zip(pin_bits, bits))
    return bound


def classify_cell(cell):
    """Returns 'physical', the threshold flavour (L, SL, R) of a standard cell,
    or None for anything that is not an ASAP7 standard cell."""
    match = STANDARD_CELL.match(cell)
    if not match:
        return None
    if PHYSICAL_ONLY.match(match.group("base")):
        return "physical"
    return match.group("flavor")


# Cells that a scan link may pass through. Repair may put a clock inverter
# (CKINVDC) on a link as one of a pair.
LINK_INVERTER = re.compile(r"^(INV|CKINVDC)")


# SPARE CELLS
# Roles of a spare group and their masters, at both levels
SPARE_MASTERS = {
    "inv": "INVx1_ASAP7_75t_L",
    "nand2": "NAND2x1_ASAP7_75t_L",
    "nor2": "NOR2x1_ASAP7_75t_L",
    "and2": "AND2x2_ASAP7_75t_L",
    "or2": "OR2x2_ASAP7_75t_L",
    "xor2": "XOR2x2_ASAP7_75t_L",
    "xnor2": "XNOR2x2_ASAP7_75t_L",
    "ao21": "AO21x1_ASAP7_75t_L",
    "flop": "SDFHx1_ASAP7_75t_L",
    "tielo": "TIELOx1_ASAP7_75t_L",
    "tiehi": "TIEHIx1_ASAP7_75t_L",
    "buf0": "BUFx2_ASAP7_75t_L",
    "buf1": "BUFx2_ASAP7_75t_L",
    "buf2": "BUFx2_ASAP7_75t_L",
    "hb1": "HB1xp67_ASAP7_75t_L",
    "hb2": "HB2xp67_ASAP7_75t_L",
    "hb3": "HB3xp67_ASAP7_75t_L",
    "hb4": "HB4xp67_ASAP7_75t_L",
}
SPARE_PREFIX = "spare_g"
SPARE_NAME = re.compile(r"^spare_g(?P<group>\d{2})_(?P<role>[a-z0-9]+)$")


def spare_role(name):
    """Group and role of a spare instance named by the plan, or None."""
    match = SPARE_NAME.match(name)
    if not match or match.group("role") not in SPARE_MASTERS:
        return None
    return match.group("group"), match.group("role")


def is_spare_flop(name):
    found = spare_role(name)
    return found is not None and found[1] == "flop"


def spare_tie(group):
    return f"spare_g{group}_tie"

