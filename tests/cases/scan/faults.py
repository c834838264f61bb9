#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[3] / "checks"))

from netlist import Module, classify_cell, is_spare_flop, read_models, read_netlist  # noqa: E402
from scan_shift import Tracer, index_of  # noqa: E402


def connection(text, instance, pin):
    """Span of the net text that an instance connects to a pin."""
    head = re.search(r"(?m)^\s*\S+\s+" + re.escape(instance) + r"\s*\(", text)
    if head is None:
        raise SystemExit(f"instance {instance} not found")
    end = text.index(");", head.end())
    found = re.compile(r"\." + pin + r"\s*\(\s*(.*?)\s*\)", re.S).search(text, head.end(), end)
    if found is None:
        raise SystemExit(f"{instance} has no pin {pin}")
    return found.start(1), found.end(1)


def replace(text, edits):
    for start, end, value in sorted(edits, reverse=True):
        text = text[:start] + value + text[end:]
    return text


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

    def middle(chain):
        return chains[chain][len(chains[chain]) // 2]

    def write(name, edits, expect):
        (args.out / f"{name}.v").write_text(replace(text, edits))
        (args.out / f"{name}.expect").write_text(expect + "\n")
        print(f"wrote {args.out / name}.v: expects '{expect}'")

    # Two flops of neighbouring chains take each other's scan input
    first, second = middle(0), middle(1)
    first_span, second_span = connection(text, first, "SI"), connection(text, second, "SI")
    write("swap", [(*first_span, text[slice(*second_span)]), (*second_span, text[slice(*first_span)])],
          f"{outputs[0]} is reached from scan_in[{index_of(outputs[1])}]")

    # A scan input tied low cuts the chain
    write("cut", [(*connection(text, middle(2), "SI"), "1'b0")], f"FAIL scan chains: {args.top}: {outputs[2]} is cut")

    # A flop whose scan enable is tied low loads its data input while shifting
    write("enable", [(*connection(text, middle(3), "SE"), "1'b0")], "FAIL scan shift")

    # A spare flop spliced into a chain is counted on it, and one left off the
    # chains fails by name
    spares = sum(is_spare_flop(name) for _, name, _ in modules[args.top].instances)
    host = middle(4)
    clock, enable, scan = (text[slice(*connection(text, host, pin))] for pin in ("CLK", "SE", "SI"))
    header = re.compile(r"(?m)^module\s+" + re.escape(args.top) + r"\b.*?\);\n", re.S).search(text)
    end = text.index("endmodule", header.end())
    cells = "".join(f" SDFHx1_ASAP7_75t_L {name} (.CLK({clock} ),\n    .D(1'b0),\n    .QN({output}),\n"
                    f"    .SE({enable} ),\n    .SI({source} ));\n"
                    for name, output, source in (("spare_g98_flop", "spare_g98_link", scan),
                                                 ("spare_g99_flop", "", "1'b0")))
    write("spare", [(header.end(), header.end(), " wire spare_g98_link;\n"),
                    (*connection(text, host, "SI"), "spare_g98_link"), (end, end, cells)],
          f"FAIL scan chains: {args.top}: 1 of {spares + 2} spare flops on no chain, such as spare_g99_flop")
    return 0


if __name__ == "__main__":
    sys.exit(main())
