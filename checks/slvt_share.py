#!/usr/bin/env python3
import argparse
import sys
from collections import Counter

from netlist import NetlistError, classify_cell, read_netlist

MACROS = ("lrf_tile", "fakeram_256x128", "fakeram_256x64", "fakeram7_256x32")


def count_cells(path, top):
    """Cells of each threshold flavour and macro instances in a level's netlist."""
    print(f"read netlist {path}")
    modules = read_netlist(path)
    if top not in modules:
        raise NetlistError(f"{path}: no module {top}")
    flavors = Counter()
    macros = Counter()
    for cell, name, _ in modules[top].instances:
        flavor = classify_cell(cell)
        if flavor == "physical":
            continue
        if flavor is not None:
            flavors[flavor] += 1
        elif cell in MACROS:
            macros[cell] += 1
        else:
            raise NetlistError(f"{path}: {name} is a {cell}, which is neither an ASAP7 cell nor a known macro")
    return flavors, macros


def main():
    parser = argparse.ArgumentParser(description="SLVT share of the cells of each level and of the whole unit.")
    parser.add_argument("--tile", default="", help="the tile's placed or routed netlist")
    parser.add_argument("--unit", help="the top's placed or routed netlist, for the top and the whole unit")
    parser.add_argument("--tiles", type=int, help="tiles the top must hold")
    parser.add_argument("--limit", type=float, required=True, help="largest SLVT share in percent")
    args = parser.parse_args()

    rows = []
    try:
        if not args.tile:
            raise NetlistError("no placed or routed netlist of lrf_tile")
        tile, _ = count_cells(args.tile, "lrf_tile")
        rows.append(("lrf_tile", tile))
        if args.unit is not None:
            if not args.unit:
                raise NetlistError("no placed or routed netlist of lrf_unit")
            top, macros = count_cells(args.unit, "lrf_unit")
            if macros["lrf_tile"] != args.tiles:
                raise NetlistError(f"{args.unit} holds {macros['lrf_tile']} tiles, {args.tiles} expected")
            rows.append(("lrf_unit top", top))
            whole = Counter({flavor: args.tiles * count for flavor, count in tile.items()}) + top
            rows.append((f"unit, {args.tiles} tiles and top", whole))
    except NetlistError as error:
        print(f"FAIL SLVT share: {error}")
        return 1

    # Tap, fill and decap cells carry no logic and are left out
    print(f"{'level':<26} {'cells':>9} {'LVT':>9} {'SLVT':>9} {'RVT':>7} {'SLVT %':>7}")
    problems = []
    for name, flavors in rows:
        cells = sum(flavors.values())
        if cells == 0:
            problems.append(f"{name} has no cells")
            continue
        share = 100.0 * flavors["SL"] / cells
        print(f"{name:<26} {cells:9d} {flavors['L']:9d} {flavors['SL']:9d} {flavors['R']:7d} {share:7.2f}")
        if share > args.limit:
            problems.append(f"{name} at {share:.2f}%, over the limit of {args.limit:g}%")
    for problem in problems:
        print(f"FAIL SLVT share: {problem}")
    if problems:
        return 1
    print(f"PASS SLVT share: every level at or below {args.limit:g}%")
    return 0


if __name__ == "__main__":
    sys.exit(main())
