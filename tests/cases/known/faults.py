#!/usr/bin/env python3
import argparse
import sys
from pathlib import Path

# Each copy loses the reset of a register behind a control output: a line
# goes, or a written text takes the place of one that stands exactly once
FAULTS = {
    "lrf_unit": [
        ("frame_error", "rtl/unit/lrf_front_end.sv", "      frame_error <= 1'b0;\n", "", "frame_error is unknown"),
        ("export_count", "rtl/unit/lrf_export.sv", "      count <= '0;\n", "", "exp_valid is unknown"),
    ],
    "lrf_tile": [
        ("live", "rtl/tile/lrf_tile.sv", "      live   <= '0;\n", "", "pp_data is unknown"),
        ("clear", "rtl/tile/lrf_tile.sv", "      clear  <= '0;\n", "", "pp_data is unknown"),
        # The stage control takes its next state in reset too, as if rst_n
        # stood at 1 there. The reset is one cycle shorter than the clear
        # chain with slot_load ahead of it, so the chain is still unknown
        # when reset ends.
        ("control_reset", "rtl/tile/lrf_tile.sv", "    if (!rst_n) begin\n      live   <= '0;\n",
         "    if (1'b0) begin\n      live   <= '0;\n", "pp_data is unknown"),
        ("partial_dirty", "rtl/tile/lrf_tile_force.sv", "      pp_dirty <= 1'b1;\n", "", "clock gate enable is unknown"),
    ],
}


def main():
    parser = argparse.ArgumentParser(description="Writes RTL copies without a reset for the four-state check.")
    parser.add_argument("--level", required=True, choices=sorted(FAULTS))
    parser.add_argument("--out", type=Path, required=True)
    args = parser.parse_args()

    for name, source, old, new, expect in FAULTS[args.level]:
        text = Path(source).read_text()
        found = text.count(old)
        if found != 1:
            print(f"{source} holds '{old.strip()}' {found} times, the fault {name} needs exactly one")
            return 1
        copy = args.out / name / Path(source).name
        copy.parent.mkdir(parents=True, exist_ok=True)
        copy.write_text(text.replace(old, new))
        (args.out / f"{name}.replace").write_text(f"{source}={copy}\n")
        (args.out / f"{name}.expect").write_text(expect + "\n")
        print(f"wrote {copy}: '{old.strip()}' made '{new.strip()}', expects '{expect}'")
    return 0


if __name__ == "__main__":
    sys.exit(main())
