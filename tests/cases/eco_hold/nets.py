#!/usr/bin/env python3
"""Names the nets at the listed ports and instance pins of a netlist."""
import argparse
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[3] / "checks"))
from netlist import NetlistError, read_netlist  # noqa: E402


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", type=Path, required=True)
    parser.add_argument("--ends", type=Path, required=True)
    parser.add_argument("--out", type=Path, required=True)
    args = parser.parse_args()

    try:
        modules = read_netlist(args.netlist)
    except (OSError, NetlistError) as error:
        sys.exit(f"FAIL eco hold nets: {error}")
    pins = {}
    for module in modules.values():
        for _, name, connections in module.instances:
            name = name.lstrip("\\")
            for pin, bits in connections.items():
                pins[f"{name}/{pin}"] = bits

    nets = []
    for end in args.ends.read_text().split():
        if "/" not in end:
            nets.append(end)
        elif len(pins.get(end, [])) == 1:
            nets.append(pins[end][0])
        else:
            sys.exit(f"FAIL eco hold nets: {end} is not a connected pin of {args.netlist}")
        print(f"{end}: {nets[-1]}")
    args.out.write_text("\n".join(nets) + "\n")


if __name__ == "__main__":
    main()
