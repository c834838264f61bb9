#!/usr/bin/env python3
import argparse
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[3] / "checks"))

from netlist import (Module, classify_cell, is_spare_flop, parse_netlist, read_models, read_netlist,  # noqa: E402
                     token_spans)
from scan_shift import Tracer, index_of  # noqa: E402

DECLARATIONS = {"input", "output", "inout", "wire", "reg", "supply0", "supply1", "tri", "assign"}


class PinSpans:
    """Where the top module's text lies: the inside of each pin's parentheses by
    instance, the end of its port list and the start of its endmodule."""

    def __init__(self, text, top):
        items = list(token_spans(text, "netlist"))
        values = [value for _, value, _, _ in items]
        index = next((index for index in range(len(values) - 1)
                      if values[index] == "module" and values[index + 1] == top), None)
        if index is None:
            raise SystemExit(f"no module {top} in the netlist")
        index = values.index(";", index)
        self.header_end = items[index][3]
        self.pins = {}
        index += 1
        while values[index] != "endmodule":
            statement_end = values.index(";", index)
            if values[index] not in DECLARATIONS:
                self.pins[values[index + 1]] = self.read_pins(items, values, index + 3, statement_end)
            index = statement_end + 1
        self.body_end = items[index][2]

    @staticmethod
    def read_pins(items, values, index, statement_end):
        pins = {}
        while index < statement_end:
            if values[index] == "." and values[index + 2] == "(":
                close, depth = index + 3, 1
                while True:
                    depth += {"(": 1, ")": -1}.get(values[close], 0)
                    if depth == 0:
                        break
                    close += 1
                pins[values[index + 1]] = (items[index + 2][3], items[close][2])
                index = close
            index += 1
        return pins

    def connection(self, instance, pin):
        if instance not in self.pins:
            raise SystemExit(f"instance {instance} not found")
        if pin not in self.pins[instance]:
            raise SystemExit(f"{instance} has no pin {pin}")
        return self.pins[instance][pin]


def replace(text, edits):
    for start, end, value in sorted(edits, reverse=True):
        text = text[:start] + value + text[end:]
    return text


def connections(module):
    return {(name, pin): bits for _, name, pins in module.instances for pin, bits in pins.items()}


def main():
    parser = argparse.ArgumentParser(description="Writes damaged copies of a level's netlist for the scan check.")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--block", action="append", default=[])
    parser.add_argument("--models", action="append", default=[])
    parser.add_argument("--top", required=True)
    parser.add_argument("--out", type=Path, required=True)
    args = parser.parse_args()
    args.out.mkdir(parents=True, exist_ok=True)

    modules = {}
    for path in [args.netlist] + args.block:
        modules.update({name: module for name, module in read_netlist(path).items() if name not in modules})
    cells = {}
    for path in args.models:
        cells.update(read_models(path))
    for module in modules.values():
        for cell, _, _ in module.instances:
            if cell not in cells and cell not in modules and classify_cell(cell) == "physical":
                cells[cell] = Module(cell)

    # The top's own chains are its last six
    tracer = Tracer(modules, cells)
    outputs = sorted(modules[args.top].pin_bits("scan_out"), key=index_of)[-6:]
    chains = [[flop.split("/", 1)[1] for flop in tracer.trace(args.top, bit).flops if flop.startswith(f"{args.top}/")]
              for bit in outputs]
    text = Path(args.netlist).read_text()
    spans = PinSpans(text, args.top)
    clean = connections(modules[args.top])

    def middle(chain):
        return chains[chain][len(chains[chain]) // 2]

    def net(instance, pin):
        return text[slice(*spans.connection(instance, pin))]

    # A copy must read back with only the intended pins changed
    def write(name, edits, expect, changed, added=()):
        damaged = replace(text, edits)
        found = connections(parse_netlist(damaged, name)[args.top])
        differences = {key: bits for key, bits in found.items() if key[0] not in added and clean.get(key) != bits}
        differences.update({key: None for key in clean.keys() - found.keys()})
        if differences != changed or {key[0] for key in found.keys() - clean.keys()} != set(added):
            raise SystemExit(f"the damaged copy {name} changes {sorted(differences)}, not {sorted(changed)}")
        (args.out / f"{name}.v").write_text(damaged)
        (args.out / f"{name}.expect").write_text(expect + "\n")
        pins = ", ".join(f"{instance}.{pin}" for instance, pin in changed)
        print(f"wrote {args.out / name}.v: {pins} changed, expects '{expect}'")

    # Two flops of neighbouring chains take each other's scan input
    first, second = middle(0), middle(1)
    write("swap", [(*spans.connection(first, "SI"), net(second, "SI")),
                   (*spans.connection(second, "SI"), net(first, "SI"))],
          f"{outputs[0]} is reached from scan_in[{index_of(outputs[1])}]",
          {(first, "SI"): clean[second, "SI"], (second, "SI"): clean[first, "SI"]})

    # A scan input tied low cuts the chain
    write("cut", [(*spans.connection(middle(2), "SI"), "1'b0")], f"FAIL scan chains: {args.top}: {outputs[2]} is cut",
          {(middle(2), "SI"): ["0"]})

    # A flop whose scan enable is tied low loads its data input while shifting,
    # which only the shift of its own chain shows
    write("enable", [(*spans.connection(middle(3), "SE"), "1'b0")], f"ERROR chain {index_of(outputs[3])} after",
          {(middle(3), "SE"): ["0"]})

    # A spare flop spliced into a chain is counted on it, and one left off the
    # chains fails by name
    spares = sum(is_spare_flop(name) for _, name, _ in modules[args.top].instances)
    host = middle(4)
    clock, enable, scan = (net(host, pin) for pin in ("CLK", "SE", "SI"))
    cells = "".join(f" SDFHx1_ASAP7_75t_L {name} (.CLK({clock}),\n    .D(1'b0),\n    .QN({output}),\n"
                    f"    .SE({enable}),\n    .SI({source}));\n"
                    for name, output, source in (("spare_g98_flop", "spare_g98_link", scan),
                                                 ("spare_g99_flop", "", "1'b0")))
    write("spare", [(spans.header_end, spans.header_end, "\n wire spare_g98_link;"),
                    (*spans.connection(host, "SI"), "spare_g98_link"),
                    (spans.body_end, spans.body_end, cells)],
          f"FAIL scan chains: {args.top}: 1 of {spares + 2} spare flops on no chain, such as spare_g99_flop",
          {(host, "SI"): ["spare_g98_link"]}, added=("spare_g98_flop", "spare_g99_flop"))
    return 0


if __name__ == "__main__":
    sys.exit(main())
