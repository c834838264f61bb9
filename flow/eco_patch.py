#!/usr/bin/env python3
import argparse
import fnmatch
import random
import re
import shlex
import subprocess
import sys
import time
from collections import defaultdict
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent.parent / "checks"))
from netlist import NetlistError, read_netlist, read_text  # noqa: E402

ROLES = ("inv", "nand2", "nor2", "and2", "or2", "xor2", "xnor2", "ao21", "oa21")
# Roles whose spares are wired by their pin map: the gates, and the buffer
# that drives a changed port
WIRED_ROLES = ROLES + ("buf",)
SPARE = re.compile(r"^spare_g(\d+)_([a-z]+\d*)$")
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
SCAN_PINS = {"SE": 0, "SI": 0}
CONST_NETS = {"0": "1'b0", "1": "1'b1"}

# Role functions over a, b, c
ROLE_FUNCTIONS = {
    "inv": (1, lambda a, b, c: not a),
    "nand2": (2, lambda a, b, c: not (a and b)),
    "nor2": (2, lambda a, b, c: not (a or b)),
    "and2": (2, lambda a, b, c: a and b),
    "or2": (2, lambda a, b, c: a or b),
    "xor2": (2, lambda a, b, c: a != b),
    "xnor2": (2, lambda a, b, c: a == b),
    "ao21": (3, lambda a, b, c: (a and b) or c),
    "oa21": (3, lambda a, b, c: (a or b) and c),
    "buf": (1, lambda a, b, c: a),
}


# Spares that stand in for a role: the spare's role and, for each of its
# inputs, the role input it takes (None leaves the pin on the group's tie)
STAND_INS = {
    "inv": [("inv", (0,)), ("nand2", (0, 0)), ("nor2", (0, 0)), ("xnor2", (0, None))],
    "and2": [("and2", (0, 1)), ("ao21", (0, 1, None)), ("oa21", (0, None, 1))],
    "or2": [("or2", (0, 1)), ("ao21", (0, 0, 1))],
}


def stand_ins(role):
    if role in ROLE_FUNCTIONS:
        return STAND_INS.get(role, [(role, tuple(range(ROLE_FUNCTIONS[role][0])))])
    return [(role, None)]


class EcoError(Exception):
    pass


class Shortage(EcoError):
    def __init__(self, role, label, text):
        super().__init__(text)
        self.role = role
        self.label = label


# EXPRESSIONS
# Trees of tuples: ('var'|'leaf', name), ('const', 0|1), ('not', e), ('and'|'or'|'xor', a, b)
# and ('choice', e, ...), equal forms of which the first counts the leaves

def parse_function(text, origin):
    items = re.findall(r"[A-Za-z_][\w\[\]]*|[01]|[!'*&+|^()]", text)
    if "".join(items) != re.sub(r"\s+", "", text):
        raise EcoError(f"{origin}: unreadable function {text!r}")
    position = 0

    def peek():
        return items[position] if position < len(items) else None

    def take():
        nonlocal position
        position += 1
        return items[position - 1]

    def primary():
        token = take() if peek() is not None else None
        if token == "!":
            return ("not", primary())
        if token == "(":
            inner = disjunction()
            if take() != ")":
                raise EcoError(f"{origin}: unbalanced function {text!r}")
            node = inner
        elif token in ("0", "1"):
            node = ("const", int(token))
        elif token and re.match(r"[A-Za-z_]", token):
            node = ("var", token)
        else:
            raise EcoError(f"{origin}: unreadable function {text!r}")
        while peek() == "'":
            take()
            node = ("not", node)
        return node

    def exclusive():
        node = primary()
        while peek() == "^":
            take()
            node = ("xor", node, primary())
        return node

    # Juxtaposition is AND as well
    def conjunction():
        node = exclusive()
        while peek() in ("*", "&") or (peek() is not None and peek() not in ("+", "|", ")")):
            if peek() in ("*", "&"):
                take()
            node = ("and", node, exclusive())
        return node

    def disjunction():
        node = conjunction()
        while peek() in ("+", "|"):
            take()
            node = ("or", node, conjunction())
        return node

    tree = disjunction()
    if peek() is not None:
        raise EcoError(f"{origin}: unreadable function {text!r}")
    return tree


def variables(tree, found=None):
    found = [] if found is None else found
    if tree[0] == "var":
        found.append(tree[1])
    for child in tree[1:] if tree[0] in ("not", "and", "or", "xor") else ():
        variables(child, found)
    return found


def python_source(tree, names):
    kind = tree[0]
    if kind == "var":
        return names[tree[1]]
    if kind == "const":
        return "M" if tree[1] else "0"
    if kind == "not":
        return f"(M ^ {python_source(tree[1], names)})"
    operator = {"and": "&", "or": "|", "xor": "^"}[kind]
    return f"({python_source(tree[1], names)} {operator} {python_source(tree[2], names)})"


def compile_tree(tree, inputs):
    names = {name: f"v{index}" for index, name in enumerate(inputs)}
    arguments = ", ".join(["M"] + [names[name] for name in inputs])
    return eval(f"lambda {arguments}: {python_source(tree, names)}")


def substitute(tree, values):
    kind = tree[0]
    if kind == "var":
        return values[tree[1]]
    if kind == "const":
        return tree
    return simplify((kind,) + tuple(substitute(child, values) for child in tree[1:]))


def simplify(tree):
    kind = tree[0]
    if kind == "not":
        inner = tree[1]
        if inner[0] == "const":
            return ("const", 1 - inner[1])
        if inner[0] == "not":
            return inner[1]
        return tree
    if kind not in ("and", "or", "xor"):
        return tree
    a, b = tree[1], tree[2]
    for first, second in ((a, b), (b, a)):
        if first[0] != "const":
            continue
        value = first[1]
        if kind == "and":
            return second if value else ("const", 0)
        if kind == "or":
            return ("const", 1) if value else second
        return simplify(("not", second)) if value else second
    return tree


def truth_table(tree, leaves):
    rows = 1 << len(leaves)
    masks = [sum(1 << row for row in range(rows) if row >> index & 1) for index in range(len(leaves))]
    full = (1 << rows) - 1
    index = {leaf: masks[position] for position, leaf in enumerate(leaves)}

    def value(node):
        kind = node[0]
        if kind == "leaf":
            return index[node]
        if kind == "const":
            return full if node[1] else 0
        if kind == "not":
            return full ^ value(node[1])
        left, right = value(node[1]), value(node[2])
        return left & right if kind == "and" else left | right if kind == "or" else left ^ right

    return value(tree), masks, full


def leaf_uses(tree, counts):
    if tree[0] == "leaf":
        counts[tree] = counts.get(tree, 0) + 1
    elif tree[0] == "choice":
        leaf_uses(tree[1], counts)
    elif tree[0] in ("not", "and", "or", "xor"):
        for child in tree[1:]:
            leaf_uses(child, counts)
    return counts


# TREE MAPPER
# Spare gates for a tree at either polarity (1 = complement)

UNMAPPED = 10 ** 6


class Mapper:
    def __init__(self, complement_cost, roles=ROLES, weights=None):
        self.complement_cost = complement_cost
        self.roles = set(roles)
        self.weights = weights or {}
        self.memo = {}

    def weight(self, role):
        return self.weights.get(role, 1)

    def cost(self, tree, polarity):
        return self.best(tree, polarity)[0]

    def best(self, tree, polarity):
        key = (tree, polarity)
        if key in self.memo:
            return self.memo[key]
        kind = tree[0]
        if kind == "leaf":
            result = (0, ("leaf",)) if polarity == 0 else (self.complement_cost(tree), ("leaf",))
        elif kind == "not":
            result = (self.best(tree[1], 1 - polarity)[0], ("not",))
        elif kind == "const":
            result = (0, ("const",))
        elif kind == "choice":
            costs = [self.best(form, polarity)[0] for form in tree[1:]]
            index = min(range(len(costs)), key=costs.__getitem__)
            result = (costs[index], ("choice", index + 1))
        else:
            direct = self.direct(tree, polarity)
            other = self.direct(tree, 1 - polarity)
            inverter = other[0] + self.weight("inv") if "inv" in self.roles else UNMAPPED
            result = direct if direct[0] <= inverter else (inverter, ("inv",))
        self.memo[key] = result
        return result

    def direct(self, tree, polarity):
        options = []
        both = as_and(tree, polarity)
        if both:
            (a, pa), (b, pb) = both
            options.append((self.weight("and2") + self.cost(a, pa) + self.cost(b, pb), ("and2", both)))
            flipped = [(a, 1 - pa), (b, 1 - pb)]
            options.append((self.weight("nor2") + self.cost(a, 1 - pa) + self.cost(b, 1 - pb), ("nor2", flipped)))
            for (first, pf), (second, ps) in ((both[0], both[1]), (both[1], both[0])):
                inner = as_or(first, pf)
                if inner:
                    (x, px), (y, py) = inner
                    total = self.weight("oa21") + self.cost(x, px) + self.cost(y, py) + self.cost(second, ps)
                    options.append((total, ("oa21", [(x, px), (y, py), (second, ps)])))
        either = as_or(tree, polarity)
        if either:
            (a, pa), (b, pb) = either
            options.append((self.weight("or2") + self.cost(a, pa) + self.cost(b, pb), ("or2", either)))
            flipped = [(a, 1 - pa), (b, 1 - pb)]
            options.append((self.weight("nand2") + self.cost(a, 1 - pa) + self.cost(b, 1 - pb), ("nand2", flipped)))
            for (first, pf), (second, ps) in ((either[0], either[1]), (either[1], either[0])):
                inner = as_and(first, pf)
                if inner:
                    (x, px), (y, py) = inner
                    total = self.weight("ao21") + self.cost(x, px) + self.cost(y, py) + self.cost(second, ps)
                    options.append((total, ("ao21", [(x, px), (y, py), (second, ps)])))
        if tree[0] == "xor":
            a, b = tree[1], tree[2]
            for qa in (0, 1):
                for qb in (0, 1):
                    role = "xor2" if polarity ^ qa ^ qb == 0 else "xnor2"
                    options.append((self.weight(role) + self.cost(a, qa) + self.cost(b, qb), (role, [(a, qa), (b, qb)])))
        options = [option for option in options if option[1][0] in self.roles]
        return min(options, key=lambda option: option[0], default=(UNMAPPED, ("none",)))


def as_and(tree, polarity):
    kind = tree[0]
    if kind == "not":
        return as_and(tree[1], 1 - polarity)
    if (kind, polarity) == ("and", 0):
        return [(tree[1], 0), (tree[2], 0)]
    if (kind, polarity) == ("or", 1):
        return [(tree[1], 1), (tree[2], 1)]
    return None


def as_or(tree, polarity):
    kind = tree[0]
    if kind == "not":
        return as_or(tree[1], 1 - polarity)
    if (kind, polarity) == ("or", 0):
        return [(tree[1], 0), (tree[2], 0)]
    if (kind, polarity) == ("and", 1):
        return [(tree[1], 1), (tree[2], 1)]
    return None


# Shannon steps for binate functions (XOR, majority, full adder)
def decompose(table, leaves, masks, full):
    memo = {}
    trial = Mapper(lambda leaf: 1)

    def cofactors(function, index):
        shift = 1 << index
        high = function & masks[index]
        low = function & ~masks[index] & full
        return (low | (low << shift)) & full, (high | (high >> shift)) & full

    def build(function):
        if function in memo:
            return memo[function]
        if function == 0:
            return ("const", 0)
        if function == full:
            return ("const", 1)
        support = [index for index in range(len(leaves))
                   if cofactors(function, index)[0] != cofactors(function, index)[1]]
        if len(support) == 1:
            leaf = leaves[support[0]]
            result = leaf if function == masks[support[0]] else ("not", leaf)
            memo[function] = result
            return result
        options = []
        for index in support:
            low, high = cofactors(function, index)
            leaf = leaves[index]
            if low == 0:
                options.append(("and", leaf, build(high)))
            if high == 0:
                options.append(("and", ("not", leaf), build(low)))
            if high == full:
                options.append(("or", leaf, build(low)))
            if low == full:
                options.append(("or", ("not", leaf), build(high)))
            if high == full ^ low:
                options.append(("xor", leaf, build(low)))
        if not options:
            for index in support:
                low, high = cofactors(function, index)
                leaf = leaves[index]
                if low & ~high & full == 0:
                    options.append(("or", build(low), ("and", leaf, build(high))))
                    options.append(("and", build(high), ("or", leaf, build(low))))
                elif high & ~low & full == 0:
                    options.append(("or", build(high), ("and", ("not", leaf), build(low))))
                    options.append(("and", build(low), ("or", ("not", leaf), build(high))))
                else:
                    options.append(("or", ("and", leaf, build(high)), ("and", ("not", leaf), build(low))))
        result = min(options, key=lambda tree: trial.cost(tree, 0))
        memo[function] = result
        return result

    return build(table)


# The kit writes its AO and OA cells as flat sums of products. A unate function
# is split into OR or AND parts on disjoint inputs, from its prime implicants
# or implicates, which gives back the cell's own form.
def factor_unate(table, leaves, masks, full):
    count = len(leaves)
    rows = 1 << count
    leaves = list(leaves)
    for index in range(count):
        shift = 1 << index
        high = (table & masks[index]) >> shift
        low = table & ~masks[index] & full
        if high & low == high:
            table = (low << shift) | high
            leaves[index] = ("not", leaves[index])
        elif high & low != low:
            return None

    def value(function, row):
        return function >> row & 1

    def terms_of(function):
        found = []
        for row in range(rows):
            if value(function, row) and all(not value(function, row & ~(1 << bit))
                                           for bit in range(count) if row >> bit & 1):
                found.append(row)
        return found

    def parts(terms):
        """Terms grouped by shared inputs: [inputs, terms] for each group."""
        groups = []
        for term in terms:
            joined = [group for group in groups if group[0] & term]
            merged = [term, [term]]
            for group in joined:
                groups.remove(group)
                merged[0] |= group[0]
                merged[1] += group[1]
            groups.append(merged)
        return groups

    def product(row):
        return [index for index in range(count) if row >> index & 1]

    def chain(kind, items):
        tree = items[0]
        for item in items[1:]:
            tree = (kind, tree, item)
        return tree

    def table_of(terms, kind):
        result = 0 if kind == "or" else full
        for term in terms:
            inner = full if kind == "or" else 0
            for index in product(term):
                inner = inner & masks[index] if kind == "or" else inner | masks[index]
            result = result | inner if kind == "or" else result & inner
        return result

    def build(function):
        if function == 0:
            return ("const", 0)
        if function == full:
            return ("const", 1)
        terms = terms_of(function)
        if len(terms) == 1:
            return chain("and", [leaves[index] for index in product(terms[0])])
        groups = parts(terms)
        if len(groups) > 1:
            return chain("or", [build(table_of(group[1], "or")) for group in groups])
        dual = sum(1 << row for row in range(rows) if not value(function, (rows - 1) ^ row))
        clauses = terms_of(dual)
        if len(clauses) == 1:
            return chain("or", [leaves[index] for index in product(clauses[0])])
        groups = parts(clauses)
        if len(groups) > 1:
            return chain("and", [build(table_of(group[1], "and")) for group in groups])
        return decompose(function, leaves, masks, full)

    return build(table)


def gate_tree(function, connections):
    """The function of one cell output over its input signals, factored from
    the truth table where an input occurs more than once."""
    tree = substitute(function, connections)
    counts = leaf_uses(tree, {})
    if all(count == 1 for count in counts.values()) or not counts or len(counts) > 10:
        return tree
    leaves = sorted(counts)
    table, masks, full = truth_table(tree, leaves)
    factored = factor_unate(table, leaves, masks, full)
    if factored is not None:
        return factored
    if len(leaves) > 6:
        return tree
    return decompose(table, leaves, masks, full)


# LIBERTY

class Cell:
    def __init__(self, name):
        self.name = name
        self.kind = "comb"
        self.area = 0.0
        self.direction = {}       # pin bit -> input, output, internal
        self.buses = {}           # bus -> its pin bits, most significant first
        self.functions = {}       # output pin -> tree
        self.evaluators = {}      # output pin -> (compiled, input pins)
        self.clock_pins = set()
        self.data_pin = None
        self.state = None         # (var, complement var, next-state tree)
        self.enable_pin = self.test_pin = self.gate_clock_pin = self.gate_out_pin = None

    def pin_bits(self, pin):
        return self.buses.get(pin, [pin])

    def inputs(self):
        return [pin for pin, direction in self.direction.items() if direction == "input"]

    def outputs(self):
        return [pin for pin, direction in self.direction.items() if direction == "output"]


LIB_GROUP = re.compile(r'^\s*(\w+)\s*\(\s*"?([^")]*?)"?\s*(?:,\s*"?([^")]*?)"?\s*)?\)\s*\{')
LIB_ATTRIBUTE = re.compile(r'^\s*(\w+)\s*:\s*(?:"([^"]*)"|([^;]*?))\s*;')
READ_IN = {"cell", "pin", "bus", "ff", "latch", "type"}


def read_liberty(paths):
    """Pin directions and functions, flops, latches, clock gates and buses,
    read line by line past the timing tables."""
    library = {}
    for path in paths:
        try:
            text = read_text(path)
        except NetlistError as error:
            raise EcoError(str(error))
        types = {}
        stack = []
        cell = pin = bus = state = None
        found = 0
        for line in text.splitlines():
            opens = line.count("{")
            if opens:
                match = LIB_GROUP.match(line)
                kind = match.group(1) if match else "?"
                stack.append((kind, match.groups()[1:] if match else ()))
                if kind == "cell":
                    name = match.group(2)
                    cell = None if name in library else Cell(name)
                    found += 1
                elif cell is not None and kind == "bus" and stack[-2][0] == "cell":
                    bus = {"kind": kind, "name": match.group(2)}
                elif cell is not None and kind == "pin" and stack[-2][0] in ("cell", "bus"):
                    pin = {"kind": kind, "name": match.group(2)}
                    if stack[-2][0] == "bus" and bus.get("direction"):
                        pin["direction"] = bus["direction"]
                elif cell is not None and kind in ("ff", "latch") and stack[-2][0] == "cell":
                    state = {"kind": kind, "states": [match.group(2), match.group(3)]}
                elif kind == "type":
                    types[match.group(2)] = {}
                for _ in range(opens - 1):
                    stack.append(("?", ()))
            elif ":" in line and stack and stack[-1][0] in READ_IN:
                match = LIB_ATTRIBUTE.match(line)
                if match:
                    key = match.group(1)
                    value = match.group(2) if match.group(2) is not None else match.group(3)
                    kind = stack[-1][0]
                    if kind == "type":
                        types[stack[-1][1][0]][key] = value
                    elif cell is None:
                        pass
                    elif kind == "pin" and pin is not None:
                        pin[key] = value
                    elif kind == "bus" and bus is not None:
                        bus[key] = value
                    elif kind in ("ff", "latch") and state is not None:
                        state[key] = value
                    elif kind == "cell":
                        if key == "area":
                            cell.area = float(value)
                        elif key == "clock_gating_integrated_cell":
                            cell.kind = "gate"
            for _ in range(line.count("}")):
                kind, _ = stack.pop() if stack else ("?", ())
                if kind == "pin" and pin is not None and cell is not None:
                    add_pin(cell, pin, types, path)
                    pin = None
                elif kind == "bus" and bus is not None and cell is not None:
                    add_pin(cell, bus, types, path)
                    bus = None
                elif kind in ("ff", "latch") and state is not None and cell is not None:
                    add_state(cell, state, path)
                    state = None
                elif kind == "cell" and cell is not None:
                    library[cell.name] = finish_cell(cell)
                    cell = None
        if not found:
            raise EcoError(f"{path}: no cell read")
    return library


def add_pin(cell, pin, types, origin):
    name, direction = pin["name"], pin.get("direction")
    if pin["kind"] == "bus":
        bounds = types.get(pin.get("bus_type"), {})
        if "bit_from" not in bounds or "bit_to" not in bounds:
            raise EcoError(f"{origin}: bus {name} of {cell.name} has no type")
        start, end = int(bounds["bit_from"]), int(bounds["bit_to"])
        step = -1 if start >= end else 1
        cell.buses[name] = [f"{name}[{index}]" for index in range(start, end + step, step)]
        for bit in cell.buses[name]:
            cell.direction.setdefault(bit, direction)
        return
    if direction is None:
        return
    cell.direction[name] = direction
    if pin.get("function") is not None and direction == "output":
        cell.functions[name] = parse_function(pin["function"], f"{origin} {cell.name}/{name}")
    if pin.get("clock") == "true":
        cell.clock_pins.add(name)
    for role, field in (("enable", "enable_pin"), ("test", "test_pin"),
                        ("clock", "gate_clock_pin"), ("out", "gate_out_pin")):
        if pin.get(f"clock_gate_{role}_pin") == "true":
            setattr(cell, field, name)


def add_state(cell, state, origin):
    clocked = state.get("clocked_on") or state.get("enable")
    following = state.get("next_state") or state.get("data_in")
    if clocked is None or following is None:
        raise EcoError(f"{origin}: {cell.name} has a state without a clock or next state")
    cell.kind = "flop" if state["kind"] == "ff" else "latch"
    cell.clock_pins.update(variables(parse_function(clocked, cell.name)))
    tree = parse_function(following, f"{origin} {cell.name}")
    data = [pin for pin in dict.fromkeys(variables(tree)) if pin not in SCAN_PINS]
    if len(data) != 1:
        raise EcoError(f"{origin}: {cell.name} has data pins {data}, one is read")
    cell.data_pin = data[0]
    cell.state = (state["states"][0], state["states"][1], tree)


def finish_cell(cell):
    if cell.kind == "gate":
        cell.clock_pins.add(cell.gate_clock_pin)
    elif cell.kind == "comb" and cell.outputs() and len(cell.functions) < len(cell.outputs()):
        cell.kind = "macro"
    elif cell.kind == "comb" and not cell.outputs():
        cell.kind = "physical"
    if cell.kind == "comb":
        for pin, tree in cell.functions.items():
            used = list(dict.fromkeys(variables(tree)))
            cell.evaluators[pin] = (compile_tree(tree, used), used)
    return cell


def buffer_cell():
    cell = Cell("assign")
    cell.direction = {"A": "input", "Y": "output"}
    cell.functions = {"Y": ("var", "A")}
    cell.evaluators = {"Y": (compile_tree(("var", "A"), ["A"]), ["A"])}
    return cell


# NETLISTS

class Design:
    """A flat netlist: cells with one net on each pin bit, and ports."""

    def __init__(self, label, cells, inputs, outputs, library):
        self.label = label
        self.cells = cells                  # instance -> (master, {pin bit: net})
        self.inputs = inputs
        self.outputs = dict(outputs)        # output port bit -> net
        self.library = library
        self.analyze()

    def cell(self, instance):
        return self.library[self.cells[instance][0]]

    def analyze(self):
        self.driver = {}
        self.loads = defaultdict(list)
        for port in self.inputs:
            self.driver[port] = (None, port)
        for instance, (master, pins) in self.cells.items():
            cell = self.library[master]
            for pin, net in pins.items():
                direction = cell.direction.get(pin)
                if direction == "output":
                    if net in self.driver:
                        raise EcoError(f"{self.label}: net {net} has several drivers "
                                       f"({describe_pin(self.driver[net])} and {instance}/{pin})")
                    self.driver[net] = (instance, pin)
                elif direction == "input":
                    self.loads[net].append((instance, pin))
        for port, net in self.outputs.items():
            self.loads[net].append((None, port))
        self.registers = sorted(name for name, (master, _) in self.cells.items()
                                if self.library[master].kind in ("flop", "latch"))
        self.gates = sorted(name for name, (master, _) in self.cells.items() if self.library[master].kind == "gate")
        self.macros = sorted(name for name, (master, _) in self.cells.items() if self.library[master].kind == "macro")
        self.order = self.topological()

    def topological(self):
        comb = [name for name, (master, _) in self.cells.items() if self.library[master].kind == "comb"]
        waiting = {}
        users = defaultdict(list)
        for name in comb:
            master, pins = self.cells[name]
            sources = set()
            for pin in self.library[master].inputs():
                net = pins.get(pin)
                source = self.driver.get(net, (None, None))[0] if net else None
                if source is not None and self.library[self.cells[source][0]].kind == "comb":
                    sources.add(source)
            waiting[name] = len(sources)
            for source in sources:
                users[source].append(name)
        ready = [name for name in comb if waiting[name] == 0]
        order = []
        while ready:
            name = ready.pop()
            order.append(name)
            for user in users[name]:
                waiting[user] -= 1
                if waiting[user] == 0:
                    ready.append(user)
        if len(order) != len(comb):
            looped = sorted(name for name in comb if waiting[name] > 0)[:5]
            raise EcoError(f"{self.label}: combinational loop through {', '.join(looped)}")
        return order

    # Clock nets
    def clock_nets(self):
        found = set()
        work = []
        for master, pins in self.cells.values():
            for pin in self.library[master].clock_pins:
                if pins.get(pin):
                    work.append(pins[pin])
        while work:
            net = work.pop()
            if net in found:
                continue
            found.add(net)
            instance, pin = self.driver.get(net, (None, None))
            if instance is None:
                continue
            cell = self.cell(instance)
            pins = self.cells[instance][1]
            if cell.kind == "gate" and pin == cell.gate_out_pin:
                work.append(pins.get(cell.gate_clock_pin))
            elif cell.kind == "comb" and len(cell.inputs()) == 1 and pins.get(cell.inputs()[0]):
                work.append(pins[cell.inputs()[0]])
        found.discard(None)
        return found

    def clock_path(self, instance, pin):
        """The clock gates between a clock pin and its root, nearest first, the
        root and whether the clock arrives inverted."""
        gates, inverted = [], False
        net = self.cells[instance][1].get(pin)
        while True:
            source, source_pin = self.driver.get(net, (None, None)) if net else (None, None)
            if source is None:
                return gates, source_pin or net, inverted
            cell = self.cell(source)
            pins = self.cells[source][1]
            if cell.kind == "gate" and source_pin == cell.gate_out_pin:
                gates.append(source)
                net = pins.get(cell.gate_clock_pin)
            elif cell.kind == "comb" and len(cell.inputs()) == 1:
                if cell.functions[source_pin][0] == "not":
                    inverted = not inverted
                net = pins.get(cell.inputs()[0])
            else:
                return gates, f"{source}/{source_pin}", inverted

    # Scan-only nets
    def scan_only_nets(self, scan_ports, held):
        sink = set()
        for name, (master, pins) in self.cells.items():
            cell = self.library[master]
            for pin in pins:
                if (cell.kind in ("flop", "latch") and pin in SCAN_PINS) or pin == cell.test_pin:
                    sink.add((name, pin))
                elif cell.kind == "macro" and cell.direction.get(pin) == "input" and \
                        (matches(pin, scan_ports) or pin.split("[")[0] in held):
                    sink.add((name, pin))
        for port in self.outputs:
            if matches(port, scan_ports):
                sink.add((None, port))
        passing = [name for name, (master, _) in self.cells.items()
                   if (self.library[master].kind == "comb" and len(self.library[master].inputs()) == 1)
                   or self.library[master].kind in ("flop", "latch")]
        found = set()
        changed = True
        while changed:
            changed = False
            for net, loads in self.loads.items():
                if net in found or not loads:
                    continue
                if all(load in sink for load in loads):
                    found.add(net)
                    changed = True
            for name in passing:
                master, pins = self.cells[name]
                cell = self.library[master]
                outs = [pins[pin] for pin in cell.outputs() if pins.get(pin)]
                if outs and all(net in found for net in outs):
                    for pin in cell.inputs():
                        if (name, pin) not in sink:
                            sink.add((name, pin))
                            changed = True
        return found

    def held_nets(self, held_ports):
        found = set(port for port in self.inputs if port in held_ports)
        for name in self.order:
            master, pins = self.cells[name]
            cell = self.library[master]
            if any(pins.get(pin) in found for pin in cell.inputs()):
                found.update(pins[pin] for pin in cell.outputs() if pins.get(pin))
        return found

    def endpoints(self, scan_ports, held):
        found = {}
        for name in self.registers:
            cell = self.cell(name)
            found[("reg", name)] = (name, cell.data_pin, self.cells[name][1].get(cell.data_pin, "1'b0"))
        for name in self.gates:
            cell = self.cell(name)
            found[("gate", name)] = (name, cell.enable_pin, self.cells[name][1].get(cell.enable_pin, "1'b0"))
        for name in self.macros:
            cell = self.cell(name)
            pins = self.cells[name][1]
            for pin in cell.inputs():
                if pin in cell.clock_pins or matches(pin, scan_ports) or pin.split("[")[0] in held:
                    continue
                found[("macro", name, pin)] = (name, pin, pins.get(pin, "1'b0"))
        for port, net in self.outputs.items():
            if not matches(port, scan_ports):
                found[("port", port)] = (None, port, net)
        return found


def describe_pin(pin):
    instance, name = pin
    return f"port {name}" if instance is None else f"{instance}/{name}"


def matches(name, patterns):
    return any(fnmatch.fnmatchcase(name, pattern) for pattern in patterns)


def plain(name, escaped=None):
    if not name.startswith("\\"):
        return name
    if escaped is not None and re.search(r"[\[\]/]", name):
        escaped.add(name[1:])
    return name[1:]


def read_design(path, library, label):
    try:
        modules = read_netlist(path)
    except NetlistError as error:
        raise EcoError(str(error))
    used = {cell for module in modules.values() for cell, _, _ in module.instances}
    tops = [name for name in modules if name not in used]
    if len(tops) != 1 or any(cell in modules for cell in used):
        raise EcoError(f"{path}: a flat netlist of one module is read, found {', '.join(sorted(modules))}")
    module = modules[tops[0]]
    inputs, outputs = [], {}
    for port in module.port_order:
        direction = module.ports[port][0]
        for bit in module.pin_bits(port):
            if direction == "input":
                inputs.append(bit)
            elif direction == "output":
                outputs[bit] = bit
            else:
                raise EcoError(f"{path}: inout port {bit} is not read")
    cells = {}
    escaped = set()
    for master, name, pins in module.instances:
        cell = library.get(master)
        if cell is None:
            if PHYSICAL.match(master):
                continue
            raise EcoError(f"{path}: no Liberty for cell {master} ({name})")
        if cell.kind == "physical":
            continue
        bound = {}
        for pin, bits in pins.items():
            if not bits:
                continue
            names = cell.pin_bits(pin)
            if pin not in cell.direction and pin not in cell.buses:
                raise EcoError(f"{path}: {name} connects pin {pin}, which {master} lacks")
            if len(names) != len(bits):
                raise EcoError(f"{path}: {name}.{pin} has {len(bits)} bits, {master} has {len(names)}")
            for bit_name, bit in zip(names, bits):
                bound[bit_name] = CONST_NETS.get(bit, plain(bit, escaped))
        cells[plain(name, escaped)] = (master, bound)
    for number, (left, right) in enumerate(module.assigns):
        cells[f"assign_{number}"] = ("assign", {"A": CONST_NETS.get(right, plain(right)), "Y": plain(left)})
    library.setdefault("assign", buffer_cell())
    design = Design(f"{path}", cells, inputs, outputs, library)
    design.escaped = escaped
    return design


# SIMULATION
# Bit k of a net's value is pattern k

class Stimulus:
    def __init__(self, seed, width, held, aliases=None, forces=None, share=0.0):
        self.seed = seed
        self.width = width
        self.mask = (1 << width) - 1
        self.held = held
        self.aliases = aliases or {}
        self.forced = 0
        self.levels = {}          # forced bus -> the vector of each bit
        if forces:
            draw = random.Random(f"{seed}|forced")
            chosen = [pattern for pattern in range(width) if draw.random() < share]
            self.forced = sum(1 << pattern for pattern in chosen)
            for bus, (value, bits) in sorted(forces.items()):
                levels = [self.forced if value >> bit & 1 else 0 for bit in range(bits)]
                # Three forced patterns in four are the value with one bit
                # flipped. A compare with the value that drops a bit is then
                # seen as well as the compare itself.
                for pattern in chosen:
                    if draw.random() < 0.75:
                        levels[draw.randrange(bits)] ^= 1 << pattern
                self.levels[bus] = levels

    def vector(self, *key):
        return random.Random("|".join((str(self.seed),) + key)).getrandbits(self.width)

    def port(self, name):
        if name in self.held:
            return self.mask if self.held[name] else 0
        return self.vector("port", name)

    # A forced register takes its bit of the forced value on the forced
    # patterns in either netlist, since both read it by the new netlist's name
    def register(self, name):
        name = self.aliases.get(name, name)
        value = self.vector("reg", name)
        bus, bit = register_bit(name)
        if bit < len(self.levels.get(bus, ())):
            value = value & ~self.forced | self.levels[bus][bit]
        return value


def register_bit(name):
    """The bus of a register and its bit, from the register's RTL name."""
    stem = name.split("$")[0]
    match = re.fullmatch(r"(.+)\[(\d+)\]", stem)
    return (match.group(1), int(match.group(2))) if match else (stem, 0)


def simulate(design, stimulus):
    mask = stimulus.mask
    values = {"1'b0": 0, "1'b1": mask}
    for port in design.inputs:
        values[port] = stimulus.port(port)
    for name in design.registers:
        master, pins = design.cells[name]
        cell = design.library[master]
        data = stimulus.register(name)
        state, complement, tree = cell.state
        captured = tree_value(tree, {**{pin: 0 for pin in SCAN_PINS}, cell.data_pin: data}, mask)
        states = {state: captured, complement: mask ^ captured}
        for pin in cell.outputs():
            if pins.get(pin):
                values[pins[pin]] = tree_value(cell.functions[pin], states, mask)
    for name in design.macros:
        master, pins = design.cells[name]
        for pin in design.library[master].outputs():
            if pins.get(pin):
                values[pins[pin]] = stimulus.vector("macro", name, pin)
    for name in design.gates:
        master, pins = design.cells[name]
        net = pins.get(design.library[master].gate_out_pin)
        if net:
            values[net] = 0
    cells = design.cells
    library = design.library
    for name in design.order:
        master, pins = cells[name]
        for pin, (evaluate, used) in library[master].evaluators.items():
            net = pins.get(pin)
            if net:
                values[net] = evaluate(mask, *[values.get(pins.get(source), 0) for source in used])
    return values


def tree_value(tree, values, mask):
    kind = tree[0]
    if kind == "var":
        return values[tree[1]]
    if kind == "const":
        return mask if tree[1] else 0
    if kind == "not":
        return mask ^ tree_value(tree[1], values, mask)
    left, right = tree_value(tree[1], values, mask), tree_value(tree[2], values, mask)
    return left & right if kind == "and" else left | right if kind == "or" else left ^ right


# PROOF
# A base net stands for a new net, and a patched endpoint for the new
# netlist's, only where the equivalence checker proves them equal with every
# register, box and input free. Both sides are cut there, and the cuts are
# paired by name: ports by theirs, registers by the new netlist's.

IDENTIFIER = re.compile(r"[A-Za-z_][A-Za-z0-9_$]*")
CONSTANT = "1'b"


def verilog_name(net):
    return net if IDENTIFIER.fullmatch(net) else f"\\{net} "


def signal_name(net):
    return net if net.startswith(CONSTANT) else verilog_name(net)


def capture_polarity(cell, pin):
    """The values of an output pin after the register captured 0 and 1."""
    state, complement, tree = cell.state
    inputs = {name: 0 for name in variables(tree)}
    inputs[cell.data_pin] = 1
    high = tree_value(tree, inputs, 1)
    values = []
    for data in (0, 1):
        level = data if high else 1 - data
        values.append(tree_value(cell.functions[pin], {state: level, complement: 1 - level}, 1))
    return values


class Cones:
    """Cones of one design's nets, cut at registers, boxes and ports."""

    def __init__(self, design, register_name, held):
        self.design = design
        self.register_name = register_name
        self.held = held

    def collect(self, nets):
        cells, cuts, seen = [], {}, set()
        work = list(nets)
        while work:
            net = work.pop()
            if net is None or net in seen or net.startswith(CONSTANT):
                continue
            seen.add(net)
            instance, pin = self.design.driver.get(net, (None, None))
            if instance is None:
                cuts[net] = ("port", pin or net)
                continue
            cell = self.design.cell(instance)
            if cell.kind in ("flop", "latch"):
                cuts[net] = ("reg", self.register_name(instance), instance, pin)
            elif cell.kind != "comb":
                cuts[net] = ("box", instance, pin)
            else:
                cells.append(instance)
                pins = self.design.cells[instance][1]
                work.extend(pins.get(source) for source in cell.inputs())
        return cells, cuts

    @staticmethod
    def key(cut):
        return cut[:2] if cut[0] == "reg" else cut

    def module(self, cells, cuts, outputs, names):
        """outputs: (net, inverted) or ('hold', enable nets, data net, register)"""
        design = self.design
        body, wires = [], set()
        for net, cut in sorted(cuts.items()):
            wires.add(net)
            if cut[0] == "port" and cut[1] in self.held:
                body.append(f"  assign {verilog_name(net)} = 1'b{self.held[cut[1]]};")
                continue
            source = names[self.key(cut)]
            if cut[0] == "reg":
                low, high = capture_polarity(design.cell(cut[2]), cut[3])
                source = {(0, 1): source, (1, 0): f"~{source}"}.get((low, high), f"1'b{low}")
            body.append(f"  assign {verilog_name(net)} = {source};")
        for instance in cells:
            master, pins = design.cells[instance]
            cell = design.library[master]
            wires.update(net for net in pins.values() if not net.startswith(CONSTANT))
            if master == "assign":
                body.append(f"  assign {verilog_name(pins['Y'])} = {signal_name(pins['A'])};")
                continue
            if not cell.inputs():
                for pin in cell.outputs():
                    if pins.get(pin):
                        body.append(f"  assign {verilog_name(pins[pin])} = 1'b{tree_value(cell.functions[pin], {}, 1)};")
                continue
            bound = ", ".join(f".{pin}({signal_name(net)})" for pin, net in sorted(pins.items()) if net)
            body.append(f"  {master} {verilog_name('cone_' + instance)} ({bound});")
        ports = sorted(names.values(), key=lambda name: int(name[1:]))
        results = [f"result_{number}" for number in range(len(outputs))]
        for result, spec in zip(results, outputs):
            if spec[0] == "hold":
                _, enables, data, register = spec
                enable = " & ".join(signal_name(net) for net in enables) or "1'b1"
                body.append(f"  assign {result} = (({enable}) & {signal_name(data)}) | (~({enable}) & {names[('reg', register)]});")
            elif spec[0] == "const":
                body.append(f"  assign {result} = 1'b{spec[1]};")
            else:
                net, inverted = spec
                body.append(f"  assign {result} = {'~' if inverted else ''}{signal_name(net)};")
        lines = [f"module eco_cones ({', '.join(ports + results)});"]
        lines += [f"  input {port};" for port in ports]
        lines += [f"  output {result};" for result in results]
        lines += [f"  wire {verilog_name(net)};" for net in sorted(wires)]
        return "\n".join(lines + body + ["endmodule", ""])


def spec_nets(spec):
    if spec[0] == "hold":
        return list(spec[1]) + [spec[2]]
    return [] if spec[0] == "const" else [spec[0]]


VERDICT_WORDS = {1: "differs in some state", 2: "undecided"}


class Prover:
    """Runs the equivalence checker on cones of the new netlist (the golden)
    and of the base or edited netlist (the candidate)."""

    def __init__(self, command, folder):
        self.command = command
        self.folder = Path(folder)
        self.runs = 0
        self.seconds = 0.0

    def prove(self, golden, candidate, pairs):
        """Verdicts for (golden output, candidate output) pairs: 0 equal, 1
        different, 2 undecided. All pairs go in one run, and each alone if
        that run does not pass."""
        verdict = self.run(golden, candidate, pairs)
        if verdict == 0 or len(pairs) == 1:
            return [verdict] * len(pairs)
        return [self.run(golden, candidate, [pair]) for pair in pairs]

    def run(self, golden, candidate, pairs):
        self.runs += 1
        folder = self.folder / f"{self.runs:04d}"
        (folder / "in").mkdir(parents=True, exist_ok=True)
        golden_cells, golden_cuts = golden.collect([net for spec, _ in pairs for net in spec_nets(spec)])
        candidate_cells, candidate_cuts = candidate.collect([net for _, spec in pairs for net in spec_nets(spec)])
        keys = {Cones.key(cut) for cut in golden_cuts.values() if not (cut[0] == "port" and cut[1] in golden.held)}
        keys |= {Cones.key(cut) for cut in candidate_cuts.values() if not (cut[0] == "port" and cut[1] in candidate.held)}
        keys |= {("reg", spec[3]) for spec, _ in pairs if spec[0] == "hold"}
        names = {key: f"s{number}" for number, key in enumerate(sorted(keys, key=str))}
        (folder / "in" / "golden.v").write_text(golden.module(golden_cells, golden_cuts, [spec for spec, _ in pairs], names))
        (folder / "in" / "candidate.v").write_text(candidate.module(candidate_cells, candidate_cuts, [spec for _, spec in pairs], names))
        (folder / "inputs.txt").write_text("".join(f"{name} {' '.join(key)}\n" for key, name in names.items()))
        (folder / "outputs.txt").write_text("".join(f"result_{number} {golden_spec} {candidate_spec}\n"
                                                    for number, (golden_spec, candidate_spec) in enumerate(pairs)))
        start = time.monotonic()
        result = subprocess.run(f"{self.command} {shlex.quote(str(folder))}", shell=True,
                                stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
        self.seconds += time.monotonic() - start
        (folder / "verdict.txt").write_text(result.stdout + f"exit {result.returncode}\n")
        if result.returncode not in (0, 1, 2):
            raise EcoError(f"the equivalence checker did not run on {folder} (exit {result.returncode})")
        return result.returncode


# LAYOUT

class Layout:
    def __init__(self, def_path, lef_paths, library):
        self.components = {}     # instance -> (master, x, y, orientation) in um, or None place
        self.ports = {}
        self.sizes = {}
        self.pins = {}
        self.library = library
        self.read_def(def_path)
        for path in lef_paths:
            self.read_lef(path)

    def read_def(self, path):
        path = Path(path)
        if not path.is_file():
            raise EcoError(f"{path}: no such file")
        units, section, rows = None, None, set()
        statement = ""
        with open(path) as handle:
            for line in handle:
                word = line.split(None, 1)[0] if line.strip() else ""
                if word == "UNITS":
                    units = float(line.split()[3])
                elif word == "ROW":
                    rows.add(int(line.split()[4]))
                elif word in ("COMPONENTS", "PINS") and section is None:
                    section = word
                elif word == "END" and section and line.split()[1] == section:
                    section = None
                    statement = ""
                elif word == "NETS" or word == "SPECIALNETS":
                    if self.components:
                        break
                elif section:
                    statement += line
                    if ";" in line:
                        self.read_statement(section, statement, units, path)
                        statement = ""
        if units is None:
            raise EcoError(f"{path}: no UNITS line")
        if not self.components:
            raise EcoError(f"{path}: no COMPONENTS read")
        heights = sorted(b - a for a, b in zip(sorted(rows), sorted(rows)[1:]) if b > a)
        self.row_height = heights[0] / units if heights else 0.27

    def read_statement(self, section, text, units, path):
        words = text.replace("(", " ( ").replace(")", " ) ").split()
        if not words or words[0] != "-":
            return
        name = words[1].replace("\\", "")
        place = None
        for index, word in enumerate(words):
            if word in ("PLACED", "FIXED", "COVER") and words[index + 1] == "(":
                place = (float(words[index + 2]) / units, float(words[index + 3]) / units, words[index + 5])
        if section == "COMPONENTS":
            self.components[name] = (words[2], place)
        elif place:
            self.ports.setdefault(name, place[:2])

    def read_lef(self, path):
        text = read_text(path)
        for match in re.finditer(r"^\s*MACRO\s+(\S+)(.*?)^\s*END\s+\1(?=\s)", text, re.M | re.S):
            name, body = match.groups()
            size = re.search(r"\bSIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body)
            if size:
                self.sizes[name] = (float(size.group(1)), float(size.group(2)))
            for pin in re.finditer(r"^\s*PIN\s+(\S+)(.*?)^\s*END\s+\1(?=\s)", body, re.M | re.S):
                rect = re.search(r"\bRECT\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)", pin.group(2))
                if rect:
                    x1, y1, x2, y2 = map(float, rect.groups())
                    self.pins[(name, pin.group(1))] = ((x1 + x2) / 2, (y1 + y2) / 2)

    def size(self, master):
        if master in self.sizes:
            return self.sizes[master]
        cell = self.library.get(master)
        height = self.row_height
        return (cell.area / height if cell and cell.area else 0.0), height

    def place(self, instance, pin=None):
        entry = self.components.get(instance)
        if not entry or not entry[1]:
            return None
        master, (x, y, orientation) = entry
        width, height = self.size(master)
        if orientation in ("E", "W", "FE", "FW"):
            width, height = height, width
        cell = self.library.get(master)
        offset = self.pins.get((master, pin)) or self.pins.get((master, (pin or "").split("[")[0]))
        if cell and cell.kind == "macro" and offset:
            px, py = offset
            if orientation in ("S", "FN"):
                px = width - px
            if orientation in ("S", "FS"):
                py = height - py
            if orientation in ("N", "S", "FN", "FS"):
                return x + px, y + py
        return x + width / 2, y + height / 2

    def point(self, pin):
        instance, name = pin
        if instance is None:
            return self.ports.get(name)
        return self.place(instance, name)


def distance(a, b):
    return abs(a[0] - b[0]) + abs(a[1] - b[1])


def centroid(points):
    points = [point for point in points if point]
    if not points:
        return None
    return sum(p[0] for p in points) / len(points), sum(p[1] for p in points) / len(points)


# SPARES

class Spare:
    def __init__(self, name, group, role, master, place, pins):
        self.name, self.group, self.role, self.master = name, group, role, master
        self.place, self.pins = place, pins
        self.pin_map = None


def role_pins(cell, role):
    """The cell's pins in the order of the role's inputs, or None."""
    count, reference = ROLE_FUNCTIONS[role]
    inputs = cell.inputs()
    outputs = cell.outputs()
    if cell.kind != "comb" or len(outputs) != 1 or len(inputs) != count:
        return None
    evaluate, used = cell.evaluators[outputs[0]]
    from itertools import permutations
    for order in permutations(inputs):
        good = True
        for row in range(1 << count):
            bits = [(row >> index) & 1 for index in range(count)] + [0] * (3 - count)
            pin_values = dict(zip(order, bits))
            value = evaluate(1, *[pin_values.get(pin, 0) for pin in used])
            if bool(value) != bool(reference(*bits)):
                good = False
                break
        if good:
            return list(order), outputs[0]
    return None


def inverting(cell):
    """Whether a flop's output is the complement of the data it took."""
    captured = tree_value(cell.state[2], {**{pin: 0 for pin in SCAN_PINS}, cell.data_pin: 1}, 1)
    states = {cell.state[0]: captured, cell.state[1]: 1 - captured}
    return not tree_value(cell.functions[cell.outputs()[0]], states, 1)


def find_spares(layout, base, library):
    spares = []
    for name, (master, place) in sorted(layout.components.items()):
        match = SPARE.match(name)
        if not match or not place:
            continue
        group, role = match.group(1), match.group(2)
        # The group's three buffers share one role
        if re.fullmatch(r"buf\d", role):
            role = "buf"
        if name not in base.cells:
            raise EcoError(f"spare {name} is in the DEF but not in the base netlist")
        pins = base.cells[name][1]
        spare = Spare(name, group, role, master, layout.place(name), pins)
        if role in WIRED_ROLES:
            mapping = role_pins(library[master], role) if master in library else None
            if mapping is None:
                raise EcoError(f"spare {name} ({master}) does not implement the role {role}")
            spare.pin_map = mapping
        spares.append(spare)
    return spares


# PATCH

class Patch:
    def __init__(self):
        self.nodes = {}          # new net -> (instance, master, pin, tree over leaves)
        self.flops = {}          # new register -> (clock gates, clock root)
        self.sinks = {}          # new net or ('flop', register) -> tree
        self.reused = {}         # new net -> base signature it takes
        self.inverted = {}       # new net -> base signature of its complement


def main():
    parser = argparse.ArgumentParser(description="Functional patch from a base to a new netlist, mapped onto spare cells")
    parser.add_argument("--base", required=True, help="finished netlist of the level (6_final.v)")
    parser.add_argument("--def", dest="def_path", required=True, help="finished DEF of the level")
    parser.add_argument("--new", required=True, help="netlist synthesized from the changed RTL")
    parser.add_argument("--lib", action="append", default=[], help="Liberty files, several to an argument")
    parser.add_argument("--lef", action="append", default=[], help="LEF files for cell sizes and macro pins")
    parser.add_argument("--reach", type=float, required=True, help="largest distance of a spare from its logic, um")
    parser.add_argument("--out", required=True)
    parser.add_argument("--patterns", type=int, default=2048)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--hold", action="append", default=["scan_en=0"], help="input held in functional mode")
    parser.add_argument("--force", action="append", default=[],
                        help="register or bus held at a value on a share of the patterns (NAME=VALUE)")
    parser.add_argument("--force-share", type=float, default=0.25, help="share of the patterns that are forced")
    parser.add_argument("--scan", action="append", default=["scan_in*", "scan_out*"],
                        help="port or macro pin of the scan chains")
    parser.add_argument("--prove", required=True,
                        help="command that proves FOLDER/in/candidate.v equal to FOLDER/in/golden.v, given FOLDER")
    parser.add_argument("--trust-patterns", action="store_true",
                        help="reuse base nets that match on the patterns alone, unproven, so that the proof "
                             "of the patched endpoints has to refuse a wrong one")
    args = parser.parse_args()
    if args.patterns < 64:
        parser.error("--patterns must be 64 or more")
    if not 0 < args.force_share < 1:
        parser.error("--force-share must lie between 0 and 1")
    for item in args.force:
        name, _, value = item.partition("=")
        if not name or not re.fullmatch(r"0x[0-9a-fA-F]+|0b[01]+|0|[1-9]\d*", value):
            parser.error(f"--force {item}: give NAME=VALUE with a value of 0 or more")
    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    report = Report(out / "patch.txt")
    try:
        Engine(args, report).run()
    except (EcoError, NetlistError) as error:
        report.line(f"FAIL eco patch: {error}")
        report.write()
        print(f"FAIL eco patch: {error}")
        return 1
    report.write()
    return 0


class Report:
    def __init__(self, path):
        self.path = path
        self.lines = []

    def line(self, text=""):
        self.lines.append(text)

    def heading(self, text):
        if self.lines:
            self.lines.append("")
        self.lines.append(text)
        self.lines.append("-" * len(text))

    def write(self):
        self.path.write_text("\n".join(self.lines) + "\n")


class Engine:
    def __init__(self, args, report):
        self.args = args
        self.report = report
        self.start = time.monotonic()
        self.held = {}
        for item in args.hold:
            name, _, value = item.partition("=")
            self.held[name] = int(value or 0)
        self.forces = {}
        for item in args.force:
            name, _, value = item.partition("=")
            self.forces[name] = int(value, 0)
        self.scan = args.scan

    def stimulus(self, seed, aliases=None):
        forces = {bus: (value, self.forced_bits[bus][2]) for bus, value in self.forces.items()}
        return Stimulus(seed, self.args.patterns, self.held, aliases, forces, self.args.force_share)

    def note(self, text):
        print(f"{time.monotonic() - self.start:6.1f} s  {text}")

    def run(self):
        args = self.args
        lib_paths = [path for item in args.lib for path in item.split()]
        if not lib_paths:
            raise EcoError("no Liberty file given")
        self.library = read_liberty(lib_paths)
        self.note(f"read {len(self.library)} cells from {len(lib_paths)} Liberty files")
        self.base = read_design(args.base, self.library, "base")
        self.new = read_design(args.new, self.library, "new")
        self.note(f"read base ({len(self.base.cells)} cells) and new ({len(self.new.cells)} cells) netlists")
        self.layout = Layout(args.def_path, [path for item in args.lef for path in item.split()], self.library)
        self.note(f"read {len(self.layout.components)} components from {args.def_path}")
        self.check_forces()
        self.find_changes()
        self.prover = Prover(args.prove, Path(args.out) / "proofs")
        self.new_cones = Cones(self.new, lambda name: name, self.held)
        self.base_cones = Cones(self.base, self.register_name, self.held)
        self.find_patch()
        self.write_changes()
        self.spares = find_spares(self.layout, self.base, self.library)
        self.check_spares()
        self.weights = defaultdict(dict)
        free = {role: list(spares) for role, spares in self.free.items()}
        # An endpoint rebuilt from base nets that the proof does not pass is
        # mapped again from the new netlist's gates
        self.plain = set()
        for _ in range(3):
            # A role that runs short near a part of the patch is priced up there and the patch mapped again
            attempts = 40
            for attempt in range(attempts):
                try:
                    self.map_patch()
                    self.place_patch()
                    break
                except Shortage as shortage:
                    self.note(f"{shortage}; mapping again with {shortage.role} priced higher there")
                    self.free = {role: list(spares) for role, spares in free.items()}
                    prices = self.weights[shortage.label]
                    prices[shortage.role] = prices.get(shortage.role, 1) + 1
                    if attempt == attempts - 1 or shortage.role == "flop":
                        raise
            self.write_edits()
            self.self_check()
            failures = self.prove_patch()
            if not failures:
                break
            again = {sink for sink, _, _ in failures if sink in self.rebuilt and sink not in self.plain}
            if not again:
                self.refuse(failures)
            self.plain |= again
            self.note(f"proof: {len(again)} endpoints rebuilt from base nets are not proven, mapped again "
                      f"from the new netlist's gates")
            self.free = {role: list(spares) for role, spares in free.items()}
        else:
            self.refuse(failures)
        self.write_mapping()
        self.note(f"wrote {self.args.out}/edits.txt and patch.txt")

    # CHANGED ENDPOINTS

    def match_registers(self):
        base_names = set(self.base.registers)
        stems = defaultdict(list)
        for name in base_names:
            stems[name.split("$")[0]].append(name)
        matched = {}
        for name in self.new.registers:
            if name in base_names:
                matched[name] = name
            elif len(stems.get(name.split("$")[0], [])) == 1:
                matched[name] = stems[name.split("$")[0]][0]
        return matched

    def find_changes(self):
        base, new = self.base, self.new
        held = set(self.held)
        self.matched = self.match_registers()
        self.base_register = {base_name: name for name, base_name in self.matched.items()}
        self.new_registers = sorted(name for name in new.registers if name not in self.matched)
        self.base_scan = base.scan_only_nets(self.scan, held)
        self.spare_names = {name for name in base.cells if SPARE.match(name)}
        unmatched = [name for name in base.registers
                     if name not in self.base_register and name not in self.spare_names]
        aliases = {base_name: name for name, base_name in self.matched.items()}
        base_values = simulate(base, self.stimulus(self.args.seed, aliases))
        self.new_values = simulate(new, self.stimulus(self.args.seed))
        self.note(f"simulated both netlists on {self.args.patterns} patterns")

        # Clones by D net or D function
        self.clones = defaultdict(list)
        by_data = {}
        for base_name in self.base_register:
            cell = base.cell(base_name)
            net = base.cells[base_name][1].get(cell.data_pin)
            by_data.setdefault(net, base_name)
            by_data.setdefault(("value", base_values.get(net, 0)), base_name)
        self.removed = []
        self.scan_registers = []
        for name in unmatched:
            cell = base.cell(name)
            pins = base.cells[name][1]
            outs = [pins.get(pin) for pin in cell.outputs() if pins.get(pin)]
            if outs and all(net in self.base_scan for net in outs):
                self.scan_registers.append(name)
                continue
            net = pins.get(cell.data_pin)
            original = by_data.get(net) or by_data.get(("value", base_values.get(net, 0)))
            if original and base.cell(original).kind == cell.kind and \
                    self.clock_of(base, name, str) == self.clock_of(base, original, str):
                self.clones[original].append(name)
                aliases[name] = self.base_register[original]
            else:
                self.removed.append(name)
        if self.clones:
            base_values = simulate(base, self.stimulus(self.args.seed, aliases))
        self.aliases = aliases
        self.base_values = base_values

        # Clock gates and their clones
        new_gates = set(new.gates)
        self.gate_clones = defaultdict(list)
        enable_of = {}
        for name in base.gates:
            if name in new_gates:
                cell = base.cell(name)
                net = base.cells[name][1].get(cell.enable_pin)
                enable_of.setdefault(net, name)
                enable_of.setdefault(("value", base_values.get(net, 0)), name)
        self.removed_gates = []
        for name in base.gates:
            if name in new_gates:
                continue
            cell = base.cell(name)
            net = base.cells[name][1].get(cell.enable_pin)
            original = enable_of.get(net) or enable_of.get(("value", base_values.get(net, 0)))
            if original:
                self.gate_clones[original].append(name)
            else:
                self.removed_gates.append(name)
        self.added_gates = sorted(new_gates - set(base.gates))

        # Endpoints by the new netlist's keys
        base_points = base.endpoints(self.scan, held)
        new_points = new.endpoints(self.scan, held)
        self.base_points = base_points
        self.new_points = new_points
        self.changed = []
        self.problems = []
        self.unchanged = 0
        for key, (_, _, net) in sorted(new_points.items(), key=lambda item: str(item[0])):
            targets = self.base_targets(key)
            if key[0] == "reg" and key[1] not in self.matched:
                continue
            if key[0] == "gate" and key[1] in self.added_gates:
                continue
            if not targets:
                self.problems.append(f"{key_text(key)} has no counterpart in the base")
                continue
            value = self.new_values.get(net, 0)
            if any(base_values.get(base_points[target][2], 0) != value for target in targets):
                self.changed.append(key)
            else:
                self.unchanged += 1
        for key in base_points:
            if key[0] in ("macro", "port") and key not in new_points:
                self.problems.append(f"{key_text(key)} of the base is not in the new netlist")
        self.clock_changes = []
        for name, base_name in sorted(self.matched.items()):
            before = self.clock_of(base, base_name, self.gate_name)
            after = self.clock_of(new, name, lambda gate: gate)
            if before != after:
                self.clock_changes.append(f"{name}: clock {clock_text(before)} in the base, {clock_text(after)} in the new netlist")
        self.note(f"{len(self.changed)} changed endpoints, {len(self.new_registers)} new registers")

    def check_forces(self):
        """A forced bus must name registers of the new netlist, with bits
        enough for its value."""
        self.forced_bits = {}
        for bus, value in self.forces.items():
            bits = [register_bit(name)[1] for name in self.new.registers if register_bit(name)[0] == bus]
            base_count = sum(register_bit(name)[0] == bus for name in self.base.registers)
            if not bits:
                raise EcoError(f"forced {bus} is no register of the new netlist")
            width = max(bits) + 1
            if value >> width:
                raise EcoError(f"forced value {value} does not fit the {width} bits of {bus}")
            self.forced_bits[bus] = (len(bits), base_count, width)
        if self.forces:
            self.forced_patterns = bin(self.stimulus(self.args.seed).forced).count("1")
            for bus, value in self.forces.items():
                new_count, base_count, _ = self.forced_bits[bus]
                self.note(f"forced {bus} = {value} or a bit from it on {self.forced_patterns} patterns "
                          f"({new_count} registers in the new netlist, {base_count} in the base)")

    def gate_name(self, gate):
        for original, copies in self.gate_clones.items():
            if gate in copies:
                return original
        return gate

    def clock_of(self, design, name, rename):
        cell = design.cell(name)
        clocks = sorted(cell.clock_pins)
        gates, root, inverted = design.clock_path(name, clocks[0])
        return tuple(rename(gate) for gate in gates), root, inverted

    def register_name(self, name):
        """A base or edited register by the new netlist's name it stands for"""
        return self.aliases[name] if name in self.aliases else f"base {name}"

    def base_targets(self, key):
        """Base endpoints that must carry a new endpoint's function."""
        kind = key[0]
        if kind == "reg":
            base_name = self.matched.get(key[1])
            if base_name is None:
                return []
            return [("reg", name) for name in [base_name] + self.clones.get(base_name, [])]
        if kind == "gate":
            if key[1] not in self.base.gates:
                return []
            return [("gate", name) for name in [key[1]] + self.gate_clones.get(key[1], [])]
        return [key] if key in self.base_points else []

    # PATCH LOGIC

    def find_patch(self):
        base, new = self.base, self.new
        mask = (1 << self.args.patterns) - 1
        self.mask = mask
        excluded = base.clock_nets() | self.base_scan | base.held_nets(set(self.held))
        excluded |= {net for net, (instance, _) in base.driver.items() if instance in self.spare_names}
        self.index = {}
        for net, value in self.base_values.items():
            if net in excluded or net not in base.driver or net.startswith("1'b"):
                continue
            self.index.setdefault(value, []).append(net)
        self.new_clock = new.clock_nets()
        self.refused = []
        self.register_reads = set()
        patch = self.patch = Patch()
        self.classified = {}
        for key in self.changed:
            patch.sinks.setdefault(self.new_points[key][2], None)
        for name in self.new_registers:
            self.add_register(name)
        for net in list(patch.sinks):
            patch.sinks[net] = self.classify(net)
        for name in self.new_registers:
            patch.sinks[("flop", name)] = self.flop_input(name)
        self.note(f"patch of {len(patch.nodes)} new-netlist gates and {len(patch.flops)} registers")

    def add_register(self, name):
        if name in self.patch.flops:
            return
        cell = self.new.cell(name)
        gates, root, inverted = self.new.clock_path(name, sorted(cell.clock_pins)[0])
        if inverted:
            raise EcoError(f"new register {name} is clocked on the falling edge, which no spare flop is")
        self.patch.flops[name] = (gates, root)

    def flop_input(self, name):
        new = self.new
        cell = new.cell(name)
        data = self.classify(new.cells[name][1].get(cell.data_pin))
        gates = self.patch.flops[name][0]
        if not gates:
            return data
        # A gated clock becomes a hold mux in front of D: D' = EN ? D : !QN
        enable = None
        for gate in gates:
            gate_cell = new.cell(gate)
            term = self.classify(new.cells[gate][1].get(gate_cell.enable_pin))
            enable = term if enable is None else simplify(("and", enable, term))
        hold = ("not", ("leaf", ("flopq", name)))
        if enable[0] == "const":
            return data if enable[1] else hold
        inverse = simplify(("not", enable))
        return ("choice",
                simplify(("or", simplify(("and", enable, data)), simplify(("and", inverse, hold)))),
                simplify(("and", simplify(("or", enable, hold)), simplify(("or", inverse, data)))),
                simplify(("xor", hold, simplify(("and", enable, simplify(("xor", data, hold)))))))

    def classify(self, net):
        """The tree that stands for a new net: a constant, a base net, the
        complement of one, a new register's output or a patch gate."""
        if net is None or net.startswith("1'b"):
            return ("const", 1 if net == "1'b1" else 0)
        if net in self.classified:
            return self.classified[net]
        value = self.new_values.get(net, 0)
        if value in (0, self.mask) and self.accept_constant(net, 1 if value else 0):
            result = ("const", 1 if value else 0)
        elif value in self.index and self.accept(net, value, False):
            self.patch.reused[net] = value
            result = ("leaf", ("base", value))
        elif (value ^ self.mask) in self.index and self.accept(net, value ^ self.mask, True):
            self.patch.inverted[net] = value ^ self.mask
            result = ("not", ("leaf", ("base", value ^ self.mask)))
        else:
            if net in self.new_clock:
                raise EcoError(f"new net {net} is on a clock and has no base equivalent")
            instance, pin = self.new.driver.get(net, (None, None))
            if instance is None:
                raise EcoError(f"new net {net}, driven by {'port ' + pin if pin else 'nothing'}, has no base equivalent")
            cell = self.new.cell(instance)
            if cell.kind in ("flop", "latch") and instance in self.matched:
                # Kept register read for the first time
                if net in self.register_reads:
                    raise EcoError(f"output {net} of register {instance} is not proven equal to the base's")
                self.register_reads.add(net)
                base_name = self.matched[instance]
                pins = self.base.cells[base_name][1]
                for base_pin in self.base.cell(base_name).outputs():
                    base_net = pins.get(base_pin)
                    if base_net and self.base_values.get(base_net) in (value, value ^ self.mask):
                        self.index.setdefault(self.base_values[base_net], []).append(base_net)
                        self.classified.pop(net, None)
                        return self.classify(net)
                raise EcoError(f"output {net} of register {instance} differs from the base's")
            if cell.kind in ("flop", "latch"):
                if cell.kind == "latch":
                    raise EcoError(f"new latch {instance} has no spare")
                self.add_register(instance)
                qn = ("leaf", ("flopq", instance))
                # Output polarity against the spare's QN
                state = tree_value(cell.state[2], {**{p: 0 for p in SCAN_PINS}, cell.data_pin: 1}, 1)
                high = tree_value(cell.functions[pin], {cell.state[0]: state, cell.state[1]: 1 - state}, 1)
                result = ("not", qn) if high else qn
            elif cell.kind != "comb":
                raise EcoError(f"new net {net} comes from {cell.kind} {instance}, which no spare replaces")
            else:
                self.classified[net] = ("leaf", ("patch", net))
                pins = self.new.cells[instance][1]
                connections = {source: self.classify(pins.get(source)) for source in variables(cell.functions[pin])}
                tree = gate_tree(cell.functions[pin], connections)
                self.patch.nodes[net] = (instance, cell.name, pin, tree)
                result = ("leaf", ("patch", net))
        self.classified[net] = result
        return result

    def accept(self, net, value, inverted):
        """Keeps the base nets of a signature that the checker proves equal to
        a new net, or to its complement. A signature left with none is
        dropped, and so are the nets of the opposite signature that do not
        prove to be the other polarity."""
        if self.args.trust_patterns:
            return True
        proven = self.proven_nets(net, value, inverted)
        if not proven:
            return False
        opposite = value ^ self.mask
        if opposite in self.index:
            self.proven_nets(net, opposite, not inverted)
        return True

    def proven_nets(self, net, value, inverted):
        nets = self.index[value]
        verdicts = self.prover.prove(self.new_cones, self.base_cones,
                                     [((net, False), (base_net, inverted)) for base_net in nets])
        proven = [base_net for base_net, verdict in zip(nets, verdicts) if verdict == 0]
        self.refused += [(net, inverted, base_net, verdict) for base_net, verdict in zip(nets, verdicts) if verdict]
        # A signature that another new net already stands on keeps its nets
        in_use = set(self.patch.reused.values()) | set(self.patch.inverted.values())
        if proven:
            self.index[value] = proven
        elif value not in in_use and value ^ self.mask not in in_use:
            del self.index[value]
        return proven

    def accept_constant(self, net, bit):
        if self.args.trust_patterns:
            return True
        verdict = self.prover.prove(self.new_cones, self.new_cones, [((net, False), ("const", bit))])[0]
        if verdict:
            self.refused.append((net, False, f"constant {bit}", verdict))
        return verdict == 0

    def write_changes(self):
        report = self.report
        report.line(f"Base {self.args.base}, DEF {self.args.def_path}, new {self.args.new}")
        report.line(f"{self.args.patterns} random patterns, seed {self.args.seed}, held "
                    + ", ".join(f"{name} = {value}" for name, value in self.held.items()))
        for bus, value in self.forces.items():
            new_count, base_count, _ = self.forced_bits[bus]
            report.line(f"forced {bus} = {value} or a bit from it on {self.forced_patterns} of them "
                        f"({new_count} registers in the new netlist, {base_count} in the base)")
        report.line(f"{len(self.base.cells)} base cells, {len(self.new.cells)} new cells, "
                    f"{len(self.matched)} registers matched by name, {self.unchanged} endpoints unchanged")
        report.heading("Changed endpoints")
        for key in self.changed:
            base_pins = [self.base_points[target] for target in self.base_targets(key)]
            places = ", ".join(describe_pin((instance, pin)) for instance, pin, _ in base_pins)
            report.line(f"{key_text(key)}  (base {places})")
        for name in self.new_registers:
            gates, root = self.patch.flops[name]
            clock = f"gated by {', '.join(gates)}" if gates else f"on {root}"
            report.line(f"new register {name} ({self.new.cells[name][0]}, clock {clock})")
        if not self.changed and not self.new_registers:
            report.line("none")
        for name in self.removed:
            report.line(f"register {name} of the base is not in the new netlist (left in place)")
        for original, copies in sorted(self.clones.items()):
            report.line(f"register {original} has clones {', '.join(copies)}")
        for name in self.added_gates:
            report.line(f"new clock gate {name}")
        for name in self.removed_gates:
            report.line(f"clock gate {name} of the base is not in the new netlist")
        for text in self.clock_changes + self.problems:
            report.line(text)
        if self.scan_registers:
            report.line(f"{len(self.scan_registers)} base registers on scan links only are not compared")
        report.heading("Patch gates of the new netlist")
        for net, (instance, master, pin, tree) in sorted(self.patch.nodes.items(), key=lambda item: item[1][0]):
            report.line(f"{instance} ({master}) {pin} -> {net}")
        for name in sorted(self.patch.flops):
            report.line(f"{name} ({self.new.cells[name][0]}) new register")
        report.heading("Base nets reused")
        if self.args.trust_patterns:
            report.line("taken on the patterns alone, unproven (--trust-patterns)")
        else:
            report.line("each proven equal in every state, with registers, boxes and inputs free")
        for net, value in sorted(self.patch.reused.items()):
            report.line(f"{net} = {self.index[value][0]}" + (f" (or {len(self.index[value]) - 1} more)" if len(self.index[value]) > 1 else ""))
        for net, value in sorted(self.patch.inverted.items()):
            report.line(f"{net} = !{self.index[value][0]}")
        constants = sorted(net for net, tree in self.classified.items() if tree[0] == "const")
        for net in constants:
            report.line(f"{net} = constant {self.classified[net][1]}")
        report.heading("Base nets not proven, left unused")
        for net, inverted, base_net, verdict in self.refused:
            report.line(f"{net} = {'!' if inverted else ''}{base_net}: {VERDICT_WORDS[verdict]}")
        if not self.refused:
            report.line("none")
        self.report.write()
        for text in self.clock_changes + self.problems:
            print(text)
        print(f"changed endpoints: {', '.join(key_text(key) for key in self.changed) or 'none'}")
        print(f"new registers: {', '.join(self.new_registers) or 'none'}")
        print(f"patch gates: {len(self.patch.nodes)}")

    # SPARES AND MAPPING

    def check_spares(self):
        if not self.spares:
            raise EcoError(f"no spare cells (spare_gNN_ROLE) in {self.args.def_path}, so the patch has nowhere to go")
        if self.clock_changes:
            raise EcoError(f"{len(self.clock_changes)} registers change clock or clock gate, which spares don't mend "
                           f"({self.clock_changes[0]})")
        if self.problems:
            raise EcoError(self.problems[0])
        self.ties = {}
        for spare in self.spares:
            if spare.role == "tielo":
                net = spare.pins.get("L") or next(iter(spare.pins.values()), None)
                if net:
                    self.ties[spare.group] = net
        self.free = defaultdict(list)
        for spare in self.spares:
            tie = self.ties.get(spare.group)
            cell = self.library[spare.master]
            if spare.role in WIRED_ROLES:
                used = any(spare.pins.get(pin) for pin in cell.outputs()) or \
                    any(spare.pins.get(pin) != tie for pin in cell.inputs())
            elif spare.role == "flop":
                if cell.kind != "flop" or len(cell.outputs()) != 1 or not inverting(cell):
                    raise EcoError(f"spare flop {spare.name} ({spare.master}) has no single inverted output")
                used = spare.pins.get(cell.data_pin) != tie
                gates, root, inverted = self.base.clock_path(spare.name, sorted(cell.clock_pins)[0])
                used = used or bool(gates) or inverted
                spare.root = root
            elif spare.role == "tiehi":
                used = any(spare.pins.values())
            else:
                continue
            if not used:
                self.free[spare.role].append(spare)

    def map_patch(self):
        patch = self.patch
        uses = defaultdict(int)
        for tree in list(patch.sinks.values()) + [node[3] for node in patch.nodes.values()]:
            for leaf, count in leaf_uses(tree, {}).items():
                uses[leaf] += count

        # Single-use patch nets folded in
        def expand(tree):
            kind = tree[0]
            if kind == "leaf":
                source = tree[1]
                if source[0] == "patch" and uses[tree] == 1:
                    return expand(patch.nodes[source[1]][3])
                return tree
            if kind == "choice":
                return (kind,) + tuple(expand(child) for child in tree[1:])
            if kind in ("not", "and", "or", "xor"):
                return simplify((kind,) + tuple(expand(child) for child in tree[1:]))
            return tree

        self.roots = {net: expand(node[3]) for net, node in patch.nodes.items()}
        self.gates = []          # [role, [signals], description]
        self.built = {}
        self.inverters = {}
        self.signal = {}         # ('patch', net) -> signal
        self.realized = {}       # signature -> signal of each endpoint function built so far
        self.sink_signal = {}
        self.resubstituted = []
        self.rebuilt = set()
        pool = {role: list(spares) for role, spares in self.free.items()}

        # Each endpoint is mapped with the roles of the spares left around it, and
        # reserves them. A role it can't get there is priced up, and the prices
        # are spread at random so that the trials don't circle among a few roles.
        spread = random.Random(self.args.seed)
        trials = 40
        for sink in sorted(patch.sinks, key=str):
            tree = expand(patch.sinks[sink])
            label = f"D of new register {sink[1]}" if isinstance(sink, tuple) else f"new net {sink}"
            if isinstance(sink, tuple) and patch.flops[sink[1]][0]:
                label += f" (hold mux for clock gate {', '.join(patch.flops[sink[1]][0])})"
            anchor = self.anchor(sink, tree)
            penalties = dict(self.weights.get(label, {}))
            for trial in range(trials):
                saved = self.save()
                prices = dict(penalties)
                if trial:
                    prices = {role: prices.get(role, 1) + spread.uniform(0, 1.5) for role in ROLES}
                self.current = prices
                self.roles = {role for role in ROLES if self.near(role, anchor, pool)}
                target = self.signature(tree)
                mapped = tree
                cost = self.tree_cost(tree, set())
                guess = cost >= UNMAPPED
                if guess:
                    # Nothing in reach of the anchor: mapped with every free role, and placement judges
                    self.roles = {role for role in ROLES if self.near(role, None, pool)}
                    cost = self.tree_cost(tree, set())
                if cost > 0 and sink not in self.plain:
                    found = self.resubstitute(target, self.window(sink, tree), cost)
                    if found and found[0] < cost:
                        mapped = found[1]
                signal = self.emit_tree(mapped, label)
                short = None if guess else self.reserve(self.gates[saved[0]:], anchor, pool)
                if short is None or trial == trials - 1:
                    break
                self.restore(saved)
                penalties[short] = penalties.get(short, 1) + 1
            if mapped is not tree:
                self.resubstituted.append((label, cost, len(self.gates) - saved[0]))
                self.rebuilt.add(sink)
            self.sink_signal[sink] = signal
            self.realized.setdefault(target, signal)
        self.note(f"mapped the patch onto {len(self.gates)} spare gates and {len(patch.flops)} flops")

    def save(self):
        return (len(self.gates), dict(self.built), dict(self.inverters), dict(self.signal), dict(self.realized))

    def restore(self, saved):
        del self.gates[saved[0]:]
        self.built, self.inverters, self.signal, self.realized = (dict(part) for part in saved[1:])

    def anchor(self, sink, tree):
        """Where an endpoint's logic will sit: its endpoint pins and the
        drivers of the base nets it reads."""
        points = []
        if not isinstance(sink, tuple):
            for key in self.changed:
                if self.new_points[key][2] == sink:
                    for target in self.base_targets(key):
                        instance, pin, _ = self.base_points[target]
                        points.append(self.layout.point((instance, pin)))
        for leaf in leaf_uses(tree, {}):
            if leaf[1][0] == "base":
                points.append(self.driver_point(self.index[leaf[1][1]][0]))
        return centroid(points)

    def near(self, role, anchor, pool):
        for spare_role, _ in stand_ins(role):
            for spare in pool.get(spare_role, []):
                if anchor is None or distance(spare.place, anchor) <= self.args.reach:
                    return True
        return False

    def reserve(self, gates, anchor, pool):
        """Takes a spare near the anchor for each gate, scarcest roles first;
        returns the first role that finds none."""
        taken = []
        for role, _, _ in sorted(gates, key=lambda gate: len(stand_ins(gate[0]))):
            found = None
            for spare_role, _ in stand_ins(role):
                near = [spare for spare in pool.get(spare_role, []) if spare not in taken and
                        (anchor is None or distance(spare.place, anchor) <= self.args.reach)]
                if near:
                    found = min(near, key=lambda spare: distance(spare.place, anchor) if anchor else 0)
                    break
            if found is None:
                return role
            taken.append(found)
        for spare in taken:
            pool[spare.role].remove(spare)
        return None

    def signature(self, tree):
        kind = tree[0]
        if kind == "leaf":
            source = tree[1]
            if source[0] == "base":
                return source[1]
            if source[0] == "flopq":
                return self.mask ^ self.stimulus(self.args.seed).register(source[1])
            if source[0] == "signal":
                return source[2]
            return self.new_values[source[1]]
        if kind == "const":
            return self.mask if tree[1] else 0
        if kind == "choice":
            return self.signature(tree[1])
        if kind == "not":
            return self.mask ^ self.signature(tree[1])
        left, right = self.signature(tree[1]), self.signature(tree[2])
        return left & right if kind == "and" else left | right if kind == "or" else left ^ right

    def tree_cost(self, tree, seen):
        """Spare gates for a tree and the patch nets under it not built yet."""
        total = Mapper(self.complement_cost, self.roles, self.current).cost(tree, 0)
        for leaf in leaf_uses(tree, {}):
            source = leaf[1]
            if source[0] == "patch" and source not in self.signal and source[1] not in seen:
                seen.add(source[1])
                total += self.tree_cost(self.roots[source[1]], seen)
        return total

    # RESUBSTITUTION
    # One or two gates over the base nets around an endpoint

    def window(self, sink, tree, limit=120):
        found = {}

        def add(value, source):
            if value not in found and value != 0 and value != self.mask:
                found[value] = source

        for signature, signal in self.realized.items():
            add(signature, ("signal", signal, signature))
        for name in self.patch.flops:
            leaf = ("leaf", ("flopq", name))
            add(self.signature(leaf), ("flopq", name))
        queue = []
        if not isinstance(sink, tuple):
            for key in self.changed:
                if self.new_points[key][2] == sink:
                    queue += [self.base_points[target][2] for target in self.base_targets(key)]

        def leaves(node, seen):
            for leaf in leaf_uses(node, {}):
                source = leaf[1]
                if source[0] == "base":
                    queue.extend(self.index[source[1]][:1])
                elif source[0] == "patch" and source[1] not in seen:
                    seen.add(source[1])
                    leaves(self.roots[source[1]], seen)

        leaves(tree, set())
        seen = set()
        while queue and len(found) < limit:
            net = queue.pop(0)
            if net in seen or net is None:
                continue
            seen.add(net)
            value = self.base_values.get(net, 0)
            if value in self.index:
                add(value, ("base", value))
            instance, _ = self.base.driver.get(net, (None, None))
            if instance is None or self.base.cell(instance).kind != "comb":
                continue
            pins = self.base.cells[instance][1]
            queue.extend(pins.get(pin) for pin in self.base.cell(instance).inputs())
        literals = {}
        for value, source in found.items():
            for polarity in (0, 1):
                literal_value = value ^ (self.mask if polarity else 0)
                leaf = ("leaf", source)
                tree = leaf if polarity == 0 else ("not", leaf)
                cost = 0 if polarity == 0 else self.complement_cost(leaf)
                if polarity and source[0] == "base" and literal_value in self.index:
                    tree, cost = ("leaf", ("base", literal_value)), 0
                if cost < UNMAPPED and (literal_value not in literals or literals[literal_value][1] > cost):
                    literals[literal_value] = (tree, cost)
        return [(value, tree, cost) for value, (tree, cost) in literals.items()]

    def resubstitute(self, target, literals, bound):
        mask = self.mask
        best = None

        def better(option):
            nonlocal best
            if option and option[0] < bound and (best is None or option[0] < best[0]):
                best = option

        for value, tree, cost in literals:
            if value == target:
                better((cost, tree))
        better(self.pair_search(target, mask, literals))
        better(self.triple_search(target, literals))
        if best and best[0] <= 1:
            return best
        for flip in (0, mask):
            goal = target ^ flip
            wrap = (lambda tree: ("not", tree)) if flip else (lambda tree: tree)
            if ("nand2" if flip else "and2") in self.roles:
                for value, tree, cost in literals:
                    if value & goal == goal and value != goal:
                        inner = self.pair_search(goal, value, literals)
                        if inner:
                            better((self.current.get("nand2" if flip else "and2", 1) + cost + inner[0],
                                    wrap(("and", tree, inner[1]))))
            if ("nor2" if flip else "or2") in self.roles:
                for value, tree, cost in literals:
                    if value & ~goal & mask == 0 and value != goal:
                        inner = self.pair_search(goal, mask ^ value, literals)
                        if inner:
                            better((self.current.get("nor2" if flip else "or2", 1) + cost + inner[0],
                                    wrap(("or", tree, inner[1]))))
        return best

    def pair_search(self, goal, care, literals, limit=48):
        """The cheapest single gate of two literals that equals goal where care is set."""
        mask = self.mask
        best = None
        for flip in (0, mask):
            wanted = (goal ^ flip) & care
            wrap = (lambda tree: ("not", tree)) if flip else (lambda tree: tree)
            for role, kind in (("nand2" if flip else "and2", "and"), ("nor2" if flip else "or2", "or")):
                if role not in self.roles:
                    continue
                if kind == "and":
                    chosen = [item for item in literals if item[0] & wanted == wanted]
                else:
                    chosen = [item for item in literals if item[0] & care & ~wanted == 0]
                chosen = sorted(chosen, key=lambda item: item[2])[:limit]
                for index, (a, tree_a, cost_a) in enumerate(chosen):
                    for b, tree_b, cost_b in chosen[index + 1:]:
                        value = (a & b) if kind == "and" else (a | b)
                        if value & care == wanted:
                            cost = self.current.get(role, 1) + cost_a + cost_b
                            if best is None or cost < best[0]:
                                best = (cost, wrap((kind, tree_a, tree_b)))
            role = "xnor2" if flip else "xor2"
            if care == mask and role in self.roles:
                by_value = {item[0]: item for item in literals}
                for a, tree_a, cost_a in literals:
                    other = by_value.get(wanted ^ a)
                    if other and other[0] != a:
                        cost = self.current.get(role, 1) + cost_a + other[2]
                        if best is None or cost < best[0]:
                            best = (cost, wrap(("xor", tree_a, other[1])))
        return best

    def triple_search(self, goal, literals, limit=48):
        mask = self.mask
        best = None

        def keep(cost, tree):
            nonlocal best
            if best is None or cost < best[0]:
                best = (cost, tree)

        if "ao21" in self.roles:
            for c, tree_c, cost_c in literals:
                if c & ~goal & mask or c == goal:
                    continue
                rest = goal & ~c
                chosen = sorted([item for item in literals if item[0] & rest == rest], key=lambda item: item[2])[:limit]
                for index, (a, tree_a, cost_a) in enumerate(chosen):
                    for b, tree_b, cost_b in chosen[index + 1:]:
                        if (a & b) | c == goal:
                            keep(self.current.get("ao21", 1) + cost_a + cost_b + cost_c, ("or", ("and", tree_a, tree_b), tree_c))
        if "oa21" in self.roles:
            for c, tree_c, cost_c in literals:
                if goal & ~c or c == goal:
                    continue
                chosen = sorted([item for item in literals if item[0] & c & ~goal & mask == 0],
                                key=lambda item: item[2])[:limit]
                for index, (a, tree_a, cost_a) in enumerate(chosen):
                    for b, tree_b, cost_b in chosen[index + 1:]:
                        if (a | b) & c == goal:
                            keep(self.current.get("oa21", 1) + cost_a + cost_b + cost_c, ("and", ("or", tree_a, tree_b), tree_c))
        return best

    def complement_cost(self, leaf):
        source = leaf[1]
        if source[0] == "base" and (source[1] ^ self.mask) in self.index:
            return 0
        if source[0] == "signal" and (self.signature(leaf) ^ self.mask) in self.realized:
            return 0
        if leaf in self.inverters:
            return 0
        return self.current.get("inv", 1) if "inv" in self.roles else UNMAPPED

    def emit_tree(self, tree, label):
        mapper = Mapper(self.complement_cost, self.roles, self.current)
        if mapper.cost(tree, 0) >= UNMAPPED:
            raise EcoError(f"{label} needs a spare role that no group has free "
                           f"(free roles: {', '.join(sorted(self.roles)) or 'none'})")
        return self.emit(mapper, tree, 0, label)

    def emit(self, mapper, tree, polarity, label):
        kind = tree[0]
        if kind == "const":
            return ("const", tree[1] ^ polarity)
        if kind == "not":
            return self.emit(mapper, tree[1], 1 - polarity, label)
        if kind == "leaf":
            source = tree[1]
            if source[0] == "patch":
                if source not in self.signal:
                    node = self.patch.nodes[source[1]]
                    outer = self.current
                    root_label = f"{node[0]} -> {source[1]}"
                    self.current = self.weights.get(root_label, {})
                    self.signal[source] = self.emit_tree(self.roots[source[1]], root_label)
                    self.current = outer
                signal = self.signal[source]
            elif source[0] == "signal":
                signal = source[1]
                complement = self.realized.get(self.signature(tree) ^ self.mask)
                if polarity and complement:
                    return complement
            elif source[0] == "flopq":
                signal = ("flopq", source[1])
            else:
                signal = ("base", source[1])
            if polarity == 0:
                return signal
            if source[0] == "base" and (source[1] ^ self.mask) in self.index:
                return ("base", source[1] ^ self.mask)
            if tree not in self.inverters:
                self.inverters[tree] = self.add_gate("inv", [signal], label)
            return self.inverters[tree]
        key = (tree, polarity)
        if key in self.built:
            return self.built[key]
        choice = mapper.best(tree, polarity)[1]
        if choice[0] == "choice":
            signal = self.emit(mapper, tree[choice[1]], polarity, label)
        elif choice[0] == "inv":
            inner = self.emit(mapper, tree, 1 - polarity, label)
            signal = self.add_gate("inv", [inner], label)
        else:
            role, arguments = choice[0], choice[1]
            inputs = [self.emit(mapper, child, child_polarity, label) for child, child_polarity in arguments]
            signal = self.add_gate(role, inputs, label)
        self.built[key] = signal
        return signal

    def add_gate(self, role, inputs, label):
        self.gates.append([role, inputs, label])
        return ("gate", len(self.gates) - 1)

    # PLACEMENT

    def driver_point(self, net):
        return self.layout.point(self.base.driver.get(net, (None, None))) if net in self.base.driver else None

    def place_patch(self):
        """Each mapped cell takes the free spare nearest to the centroid of the
        pins it connects, flops first, then the gates in logic order."""
        layout = self.layout
        consumers = defaultdict(list)      # signal -> [('gate', i) | ('flop', name) | ('pin', point)]
        for number, (_, inputs, _) in enumerate(self.gates):
            for signal in inputs:
                consumers[signal].append(("gate", number))
        for sink, signal in self.sink_signal.items():
            if isinstance(sink, tuple):
                consumers[signal].append(("flop", sink[1]))
            else:
                for key in self.changed:
                    if self.new_points[key][2] == sink:
                        for target in self.base_targets(key):
                            instance, pin, _ = self.base_points[target]
                            consumers[signal].append(("pin", layout.point((instance, pin))))
        fixed_points = [point for users in consumers.values() for kind, point in users if kind == "pin" and point]
        fallback = centroid(fixed_points) or (0.0, 0.0)

        # A port that switches keeps its own buffer as its only load, so the
        # buffer's net is taken wherever it carries the same value
        def base_point(value, near):
            nets = self.index[value]
            nets = [net for net in nets if self.base.driver.get(net, (None, None))[0] is not None] or nets
            points = [(self.driver_point(net), net) for net in nets]
            points = [item for item in points if item[0]]
            if not points:
                return None, nets[0]
            if near is None:
                return points[0]
            return min(points, key=lambda item: distance(item[0], near))

        # Position estimates
        estimate = {}
        for name in self.patch.flops:
            estimate[("flop", name)] = None
        for number in range(len(self.gates)):
            estimate[("gate", number)] = None

        def neighbours(item, positions):
            points = []
            if item[0] == "gate":
                inputs = self.gates[item[1]][1]
                output = ("gate", item[1])
            else:
                inputs = [self.sink_signal[("flop", item[1])]]
                output = ("flopq", item[1])
            here = positions.get(item)
            for signal in inputs:
                points.append(self.signal_point(signal, positions, here, base_point))
            for kind, target in consumers.get(output, []):
                points.append(target if kind == "pin" else positions.get((kind, target)))
            return points

        for _ in range(30):
            for item in estimate:
                estimate[item] = centroid(neighbours(item, estimate)) or estimate[item] or fallback
        # Assignment
        self.position = {}
        self.assigned = {}
        self.stand_in = {}
        self.distances = {}
        order = [("flop", name) for name in sorted(self.patch.flops)] + [("gate", n) for n in range(len(self.gates))]
        for item in order:
            positions = {**estimate, **self.position}
            target = centroid(neighbours(item, positions)) or fallback
            role = "flop" if item[0] == "flop" else self.gates[item[1]][0]
            root = self.patch.flops[item[1]][1] if item[0] == "flop" else None
            label = item[1] if item[0] == "flop" else self.gates[item[1]][2]
            spare, use = self.take_spare(role, target, self.describe(item), label, root)
            self.assigned[item] = spare
            self.stand_in[item] = use
            self.position[item] = spare.place
            self.distances[item] = (distance(spare.place, target), target)
        self.base_point = base_point
        self.note(f"placed {len(order)} cells on spares")

    def signal_point(self, signal, positions, near, base_point):
        kind = signal[0]
        if kind == "gate":
            return positions.get(signal)
        if kind == "flopq":
            return positions.get(("flop", signal[1]))
        if kind == "base":
            return base_point(signal[1], near)[0]
        return None

    def describe(self, item):
        if item[0] == "flop":
            return f"new register {item[1]}"
        role, _, label = self.gates[item[1]]
        return f"{role} of {label}"

    def take_spare(self, role, target, description, label, root=None):
        """The nearest free spare of the role within reach, else the nearest
        one that stands in for it."""
        options = []
        for spare_role, use in stand_ins(role):
            free = [spare for spare in self.free.get(spare_role, []) if root is None or spare.root == root]
            if free:
                spare = min(free, key=lambda spare: (distance(spare.place, target), spare.name))
                options.append((distance(spare.place, target), spare_role != role, spare, use))
        within = [option for option in options if option[0] <= self.args.reach]
        nearest = min(within, key=lambda option: (option[1], option[0]), default=None) or \
            min(options, key=lambda option: option[0], default=None)
        place = f"({target[0]:.2f}, {target[1]:.2f}) um"
        if nearest is None:
            raise Shortage(role, label, f"no free {role} spare left for {description} near {place}")
        far, _, spare, use = nearest
        if far > self.args.reach:
            raise Shortage(role, label, f"no free {role} spare within {self.args.reach:g} um of {place} "
                           f"for {description}; the nearest, {spare.name}, is {far:.2f} um away")
        self.free[spare.role].remove(spare)
        return spare, use

    # EDITS

    def write_edits(self):
        edits = []
        names = {}
        nets_created = []
        self.reuse_choice = []
        counter = 0

        # A layout patched before may hold eco nets already
        taken = {net for _, pins in self.base.cells.values() for net in pins.values()} | set(self.base.outputs)

        def new_net():
            nonlocal counter
            counter += 1
            while f"eco_net_{counter}" in taken:
                counter += 1
            name = f"eco_net_{counter}"
            nets_created.append(name)
            return name

        tiehi_nets = {}
        self.tiehi_used = []
        self.port_buffers = []

        def net_of(signal, near, label):
            kind = signal[0]
            if kind == "gate":
                return names[signal]
            if kind == "flopq":
                return names[signal]
            if kind == "base":
                point, net = self.base_point(signal[1], near)
                self.reuse_choice.append((label, net, point, near))
                return net
            value = signal[1]
            if value == 0:
                tielo = min((spare for spare in self.spares if spare.role == "tielo" and spare.group in self.ties),
                            key=lambda spare: distance(spare.place, near or (0, 0)), default=None)
                if tielo is None or (near and distance(tielo.place, near) > self.args.reach):
                    raise EcoError(f"no tie within {self.args.reach:g} um of {label} for a constant 0")
                return self.ties[tielo.group]
            choices = [spare for spare in self.spares if spare.role == "tiehi" and
                       (spare.name in tiehi_nets or spare in self.free.get("tiehi", []))]
            tiehi = min(choices, key=lambda spare: distance(spare.place, near or (0, 0)), default=None)
            if tiehi is None or (near and distance(tiehi.place, near) > self.args.reach):
                raise EcoError(f"no free tiehi spare within {self.args.reach:g} um of {label} for a constant 1")
            if tiehi.name not in tiehi_nets:
                self.free["tiehi"].remove(tiehi)
                tiehi_nets[tiehi.name] = new_net()
                edits.append(("connect", tiehi.name, self.library[tiehi.master].outputs()[0], tiehi_nets[tiehi.name]))
                self.tiehi_used.append(tiehi)
            return tiehi_nets[tiehi.name]

        # Outputs first
        for name in sorted(self.patch.flops):
            spare = self.assigned[("flop", name)]
            cell = self.library[spare.master]
            qn = next(pin for pin in cell.outputs())
            if spare.pins.get(qn):
                names[("flopq", name)] = spare.pins[qn]
            else:
                names[("flopq", name)] = new_net()
                edits.append(("connect", spare.name, qn, names[("flopq", name)]))
        for number in range(len(self.gates)):
            spare = self.assigned[("gate", number)]
            names[("gate", number)] = new_net()
            edits.append(("connect", spare.name, spare.pin_map[1], names[("gate", number)]))
        for number, (_, inputs, _) in enumerate(self.gates):
            spare = self.assigned[("gate", number)]
            for pin, which in zip(spare.pin_map[0], self.stand_in[("gate", number)]):
                if which is None:
                    continue
                signal = inputs[which]
                edits.append(("disconnect", spare.name, pin))
                edits.append(("connect", spare.name, pin, net_of(signal, spare.place, spare.name)))
        for name in sorted(self.patch.flops):
            spare = self.assigned[("flop", name)]
            data = self.library[spare.master].data_pin
            edits.append(("disconnect", spare.name, data))
            edits.append(("connect", spare.name, data, net_of(self.sink_signal[("flop", name)], spare.place, spare.name)))
        for key in self.changed:
            signal = self.sink_signal[self.new_points[key][2]]
            for target in self.base_targets(key):
                instance, pin, _ = self.base_points[target]
                owner = "PIN" if instance is None else instance
                near = self.layout.point((instance, pin))
                net = net_of(signal, near, describe_pin((instance, pin)))
                # An output port is driven through a spare buffer, as every
                # port that switches has a buffer of its own
                if instance is None:
                    buffer, _ = self.take_spare("buf", near, f"the buffer of port {pin}", pin)
                    self.port_buffers.append((pin, buffer.name, distance(buffer.place, near)))
                    (buffer_input,), buffer_output = buffer.pin_map
                    edits.append(("disconnect", buffer.name, buffer_input))
                    edits.append(("connect", buffer.name, buffer_input, net))
                    net = new_net()
                    edits.append(("connect", buffer.name, buffer_output, net))
                edits.append(("disconnect", owner, pin))
                edits.append(("connect", owner, pin, net))
        self.nets_created = nets_created
        self.edits = [("net", name) for name in nets_created] + edits
        # Names as the layout holds them: an escaped Verilog name keeps its brackets escaped
        def layout_name(name):
            return re.sub(r"([\[\]/])", r"\\\1", name) if name in self.base.escaped else name

        lines = [" ".join(word if position == 2 else layout_name(word) for position, word in enumerate(edit))
                 for edit in self.edits]
        (Path(self.args.out) / "edits.txt").write_text("\n".join(lines) + "\n")

        # Touched nets
        touched = set(nets_created)
        for edit in self.edits:
            if edit[0] == "connect":
                touched.add(edit[3])
            elif edit[0] == "disconnect":
                old = self.pin_net(edit[1], edit[2])
                if old:
                    touched.add(old)
        self.touched = touched

    def pin_net(self, owner, pin):
        if owner == "PIN":
            return self.base.outputs.get(pin)
        return self.base.cells.get(owner, (None, {}))[1].get(pin)

    # SELF-CHECK

    def self_check(self):
        cells = {name: (master, dict(pins)) for name, (master, pins) in self.base.cells.items()}
        outputs = dict(self.base.outputs)
        created = set()
        for edit in self.edits:
            if edit[0] == "net":
                created.add(edit[1])
                continue
            owner, pin = edit[1], edit[2]
            if owner == "PIN":
                if edit[0] == "disconnect":
                    outputs[pin] = f"eco_open_{pin}"
                else:
                    outputs[pin] = edit[3]
                continue
            if owner not in cells:
                raise EcoError(f"self-check: edit names {owner}, which the base netlist lacks")
            if edit[0] == "disconnect":
                cells[owner][1].pop(pin, None)
            else:
                if pin in cells[owner][1]:
                    raise EcoError(f"self-check: {owner}/{pin} is connected twice")
                cells[owner][1][pin] = edit[3]
        edited = Design("edited base", cells, list(self.base.inputs), outputs, self.library)
        aliases = dict(self.aliases)
        for name in self.patch.flops:
            aliases[self.assigned[("flop", name)].name] = name
        self.edited, self.edited_aliases = edited, aliases
        seed = self.args.seed + 1
        edited_values = simulate(edited, self.stimulus(seed, aliases))
        stimulus = self.stimulus(seed)
        new_values = simulate(self.new, stimulus)
        points = edited.endpoints(self.scan, set(self.held))
        failures = []
        checked = 0
        for key, (_, _, net) in self.new_points.items():
            if key[0] == "gate" and key[1] in self.added_gates:
                continue
            value = new_values.get(net, 0)
            if key[0] == "reg" and key[1] not in self.matched:
                targets = [("reg", self.assigned[("flop", key[1])].name)]
                # Gated new register: EN ? D : Q
                enable = self.mask
                for gate in self.patch.flops[key[1]][0]:
                    enable &= new_values.get(self.new_points[("gate", gate)][2], 0)
                value = (enable & value) | (~enable & stimulus.register(key[1]) & self.mask)
            else:
                targets = self.base_targets(key)
            for target in targets:
                checked += 1
                if edited_values.get(points[target][2], 0) != value:
                    failures.append(f"{key_text(target)} (new {key_text(key)})")
        self.checked = checked
        if failures:
            raise EcoError(f"self-check: {len(failures)} endpoints of the edited base differ from the new netlist: "
                           + ", ".join(failures[:8]))
        self.note(f"self-check: {checked} endpoints of the edited base match the new netlist on fresh patterns")

    # PROOF OF THE PATCH

    def prove_patch(self):
        """Each patched endpoint of the edited base against the new netlist's,
        every register, box and input free"""
        aliases = self.edited_aliases
        cones = Cones(self.edited, lambda name: aliases[name] if name in aliases else f"base {name}", self.held)
        points = self.edited.endpoints(self.scan, set(self.held))
        pairs, owners = [], []
        for key in self.changed:
            net = self.new_points[key][2]
            for target in self.base_targets(key):
                pairs.append(((net, False), (points[target][2], False)))
                owners.append((net, key_text(target)))
        for name in sorted(self.patch.flops):
            cell = self.new.cell(name)
            data = self.new.cells[name][1].get(cell.data_pin, "1'b0")
            enables = [self.new_points[("gate", gate)][2] for gate in self.patch.flops[name][0]]
            spare = self.assigned[("flop", name)].name
            pairs.append((("hold", enables, data, name) if enables else (data, False), (points[("reg", spare)][2], False)))
            owners.append((("flop", name), f"D of new register {name} ({spare})"))
        verdicts = self.prover.prove(self.new_cones, cones, pairs)
        failures = [(sink, text, verdict) for (sink, text), verdict in zip(owners, verdicts) if verdict]
        self.proven_points = len(pairs)
        if not failures:
            self.note(f"proof: {len(pairs)} patched endpoints of the edited base equal the new netlist in every state "
                      f"({self.prover.runs} runs of the equivalence checker, {self.prover.seconds:.1f} s)")
        return failures

    def refuse(self, failures):
        """Stops on a patch whose endpoints are not proven, naming the
        reused base nets that do not prove equal to the new nets they stand for."""
        used = {net for _, net, _, _ in self.reuse_choice}
        culprits = []
        for net, value in sorted(self.patch.reused.items()) + sorted(self.patch.inverted.items()):
            inverted = net in self.patch.inverted
            for base_net in self.index.get(value, []):
                if base_net not in used:
                    continue
                verdict = self.prover.prove(self.new_cones, self.base_cones, [((net, False), (base_net, inverted))])[0]
                if verdict:
                    culprits.append(f"base net {base_net} for {'the complement of ' if inverted else ''}new net {net}")
        for net, tree in sorted(self.classified.items()):
            if tree[0] == "const" and \
                    self.prover.prove(self.new_cones, self.new_cones, [((net, False), tree)])[0]:
                culprits.append(f"constant {tree[1]} for new net {net}")
        text = ", ".join(f"{what} {VERDICT_WORDS[verdict].replace('differs', 'differs from the new netlist')}"
                         for _, what, verdict in failures)
        if culprits:
            text += f"; it reuses {', '.join(culprits)}, a match seen on the patterns alone"
        (Path(self.args.out) / "edits.txt").unlink(missing_ok=True)
        raise EcoError(f"patch not proven: {text}")

    def write_mapping(self):
        report = self.report
        report.heading("Endpoint functions rebuilt from base nets")
        for label, before, after in self.resubstituted:
            report.line(f"{label}: {after} spare gates in place of {before} from the new netlist's gates")
        if not self.resubstituted:
            report.line("none")
        used = set()
        work = [tree for sink, tree in self.patch.sinks.items() if sink not in self.rebuilt]
        while work:
            for leaf in leaf_uses(work.pop(), {}):
                if leaf[1][0] == "patch" and leaf[1][1] not in used:
                    used.add(leaf[1][1])
                    work.append(self.patch.nodes[leaf[1][1]][3])
        replaced = sorted(node[0] for net, node in self.patch.nodes.items() if net not in used)
        if replaced:
            report.line(f"new-netlist gates left out: {', '.join(replaced)}")
        report.heading("Mapped gates on spares")
        for item, spare in self.assigned.items():
            far, target = self.distances[item]
            where = f"{far:6.2f} um from ({target[0]:.2f}, {target[1]:.2f})"
            if item[0] == "flop":
                report.line(f"{spare.name:22s} flop   {where}  new register {item[1]}")
                continue
            role, _, label = self.gates[item[1]]
            use = self.stand_in[item]
            if spare.role != role:
                pins = spare.pin_map[0]
                tied = [pin for pin, which in zip(pins, use) if which is None]
                joined = [pin for pin, which in zip(pins, use) if which is not None and use.count(which) > 1]
                how = f"pins {' and '.join(joined)} joined" if joined else f"{', '.join(tied)} left on the tie"
                role = f"{role} ({how})"
            report.line(f"{spare.name:22s} {role:6s} {where}  {label}")
        for spare in self.tiehi_used:
            report.line(f"{spare.name:22s} tiehi  constant 1")
        report.heading("Base nets chosen")
        for label, net, point, near in self.reuse_choice:
            where = f", driver {distance(point, near):.2f} um away" if point and near else ""
            report.line(f"{net} into {label}{where}")
        report.heading("Spares used by role")
        counts = defaultdict(int)
        totals = defaultdict(int)
        for spare in self.spares:
            totals[spare.role] += 1
        for spare in list(self.assigned.values()) + self.tiehi_used:
            counts[spare.role] += 1
        counts["buf"] += len(self.port_buffers)
        for role in ROLES + ("buf", "flop", "tiehi"):
            if counts[role]:
                report.line(f"{role:6s} {counts[role]} of {totals[role]}")
        for port, buffer, far in self.port_buffers:
            report.line(f"port {port} is driven through {buffer}, {far:.2f} um from it")
        report.heading("Touched nets")
        report.line(" ".join(sorted(self.touched)))
        report.heading("Summary")
        report.line(f"{len(self.edits)} edits, {len(self.nets_created)} new nets, {len(self.touched)} touched nets")
        used = len(self.assigned) + len(self.tiehi_used) + len(self.port_buffers)
        report.line(f"self-check passed: {self.checked} endpoints of the edited base equal the new netlist "
                    f"on {self.args.patterns} fresh patterns")
        report.line(f"proof passed: {self.proven_points} patched endpoints of the edited base equal the new netlist "
                    f"in every state, with registers, boxes and inputs free ({self.prover.runs} runs of the "
                    f"equivalence checker, {self.prover.seconds:.1f} s)")
        report.line(f"PASS eco patch: {len(self.changed)} changed endpoints, {len(self.patch.flops)} new registers, "
                    f"{used} spares used")
        print(f"PASS eco patch: {len(self.changed)} changed endpoints, {len(self.patch.flops)} new registers, "
              f"{used} spares, {len(self.touched)} touched nets")


def key_text(key):
    kind = key[0]
    if kind == "reg":
        return f"register {key[1]}"
    if kind == "gate":
        return f"clock gate {key[1]}"
    if kind == "macro":
        return f"macro pin {key[1]}/{key[2]}"
    return f"output {key[1]}"


def clock_text(clock):
    gates, root, inverted = clock
    text = f"from {root}" + (" inverted" if inverted else "")
    return text + (f" through {', '.join(gates)}" if gates else "")


if __name__ == "__main__":
    sys.exit(main())
