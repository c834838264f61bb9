#!/usr/bin/env python3
"""Names the nets at the listed ports and instance pins of a netlist."""
import argparse
import re
import sys
from pathlib import Path

INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.M | re.S)
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", type=Path, required=True)
    parser.add_argument("--ends", type=Path, required=True)
    parser.add_argument("--out", type=Path, required=True)
    args = parser.parse_args()

    pins = {}
    for _, name, connections in INSTANCE.findall(args.netlist.read_text()):
        name = name[1:] if name.startswith("\\") else name
        for pin, net in CONNECTION.findall(connections):
            pins[f"{name}/{pin}"] = net

    nets = []
    for end in args.ends.read_text().split():
        if "/" not in end:
            nets.append(end)
        elif end in pins and pins[end]:
            nets.append(pins[end].lstrip("\\"))
        else:
            sys.exit(f"FAIL eco hold nets: {end} is not a connected pin of {args.netlist}")
        print(f"{end}: {nets[-1]}")
    args.out.write_text("\n".join(nets) + "\n")


if __name__ == "__main__":
    main()
