#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

# Each damaged copy keeps one register of its level through the reset: a
# multiplexer feeds the register its own value back while the reset is
# active, so the value that the shift left in it stays. Everything else, the
# scan path included, is unchanged.
FAULTS = (
    # name, level, register, reset, message that the check must give
    ("front_end_flag", "lrf_unit", "u_front_end.frame_error$_DFFE_PP_", "reset_n$_DFF_P_",
     "frame_error is 1 in reset cycle 2"),
    ("export_count", "lrf_unit", "u_export.count[0]$_DFF_P_", "reset_n$_DFF_P_",
     "exp_valid before the last import word of frame 0"),
    ("tile_atom", "lrf_tile", "atom_valid$_SDFFE_PP0P_", "rst_n",
     "frame 0 record 0: expected"),
)


def instance_span(text, name):
    head = re.search(r"(?m)^\s*\S+\s+" + re.escape("\\" + name) + r"\s*\(", text)
    if head is None:
        raise SystemExit(f"register {name} not found")
    return head.end(), text.index(");", head.end())


def connection(text, name, pin):
    """Span of the net that an instance connects to a pin."""
    start, end = instance_span(text, name)
    found = re.compile(r"\." + pin + r"\s*\(\s*(.*?)\s*\)", re.S).search(text, start, end)
    if found is None:
        raise SystemExit(f"{name} has no pin {pin}")
    return found.start(1), found.end(1)


def net(text, span):
    return text[span[0]:span[1]]


def damage(text, register, reset):
    """Returns the netlist with the register held while reset is active."""
    data = connection(text, register, "D")
    output = net(text, connection(text, register, "QN"))
    # The scan flops store the complement of D, so QN of the reset register is
    # high in reset, and QN fed back inverted to D holds a register
    if reset == "rst_n":
        active_low = "rst_n"
        active_high = inverted = "fault_in_reset"
        source = active_low
    else:
        active_high = net(text, connection(text, reset, "QN"))
        active_low = inverted = "fault_out_of_reset"
        source = active_high
    cells = (f" INVx1_ASAP7_75t_L fault_reset_inv (.A({source}), .Y({inverted}));\n"
             f" INVx1_ASAP7_75t_L fault_hold_inv (.A({output}), .Y(fault_hold));\n"
             f" AO22x1_ASAP7_75t_L fault_hold_mux (.A1({active_high}), .A2(fault_hold), .B1({active_low}),\n"
             f"    .B2({net(text, data)}), .Y(fault_data));\n")
    wires = "".join(f" wire {name};\n" for name in (inverted, "fault_hold", "fault_data"))
    header = re.compile(r"(?m)^module\s+\w+\b.*?\);\n", re.S).search(text)
    end = text.index("endmodule", header.end())
    edits = [(header.end(), header.end(), wires), (*data, "fault_data"), (end, end, cells)]
    for start, stop, value in sorted(edits, reverse=True):
        text = text[:start] + value + text[stop:]
    return text


def main():
    parser = argparse.ArgumentParser(description="Writes netlist copies that keep one register through the reset.")
    parser.add_argument("--unit", type=Path, required=True, help="the unit's netlist")
    parser.add_argument("--tile", type=Path, required=True, help="the tile's netlist")
    parser.add_argument("--out", type=Path, required=True)
    args = parser.parse_args()
    args.out.mkdir(parents=True, exist_ok=True)

    sources = {"lrf_unit": args.unit, "lrf_tile": args.tile}
    for path in sources.values():
        if not path.is_file():
            raise SystemExit(f"no netlist {path}")
    for name, level, register, reset, expect in FAULTS:
        folder = args.out / name
        folder.mkdir(exist_ok=True)
        netlists = dict(sources)
        netlists[level] = folder / f"{level}.v"
        netlists[level].write_text(damage(sources[level].read_text(), register, reset))
        (folder / "unit").write_text(f"{netlists['lrf_unit']}\n")
        (folder / "tile").write_text(f"{netlists['lrf_tile']}\n")
        (folder / "expect").write_text(expect + "\n")
        print(f"wrote {netlists[level]}: {register} held in reset, expects '{expect}'")
    return 0


if __name__ == "__main__":
    sys.exit(main())
