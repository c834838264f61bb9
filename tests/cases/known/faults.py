#!/usr/bin/env python3
import argparse
import sys
from pathlib import Path

# Each copy loses the reset of one register behind a control output
FAULTS = {
    "lrf_unit": [
        ("frame_error", "rtl/unit/lrf_front_end.sv", "      frame_error <= 1'b0;", "frame_error is unknown"),
        ("export_count", "rtl/unit/lrf_export.sv", "      count <= '0;", "exp_valid is unknown"),
    ],
    "lrf_tile": [
        ("live", "rtl/tile/lrf_tile.sv", "      live    <= '0;", "pp_data is unknown"),
        ("partial_dirty", "rtl/tile/lrf_tile_force.sv", "      pp_dirty <= 1'b1;", "clock gate enable is unknown"),
    ],
}


def main():
    parser = argparse.ArgumentParser(description="Writes RTL copies without a reset for the four-state check.")
    parser.add_argument("--level", required=True, choices=sorted(FAULTS))
    parser.add_argument("--out", type=Path, required=True)
    args = parser.parse_args()

    for name, source, line, expect in FAULTS[args.level]:
        lines = Path(source).read_text().splitlines(keepends=True)
        kept = [text for text in lines if text.rstrip("\n") != line]
        if len(lines) - len(kept) != 1:
            print(f"{source} holds {len(lines) - len(kept)} lines '{line.strip()}', the fault {name} needs exactly one")
            return 1
        copy = args.out / name / Path(source).name
        copy.parent.mkdir(parents=True, exist_ok=True)
        copy.write_text("".join(kept))
        (args.out / f"{name}.replace").write_text(f"{source}={copy}\n")
        (args.out / f"{name}.expect").write_text(expect + "\n")
        print(f"wrote {copy}: without '{line.strip()}', expects '{expect}'")
    return 0


if __name__ == "__main__":
    sys.exit(main())
