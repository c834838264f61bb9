#!/usr/bin/env python3
"""Write damaged copies of a placed DEF that the floorplan check must reject."""
import argparse
import re
import sys
from pathlib import Path


def move_pin_west(text):
    # The first pass-through output pin is moved onto the west edge
    pattern = re.compile(r"(- pt_out\[0\] .*?\+ (?:FIXED|PLACED) \( )(\d+)( -?\d+ \))", re.S)
    damaged, count = pattern.subn(lambda m: m.group(1) + "100" + m.group(3), text, count=1)
    assert count == 1, "no placed pt_out[0] pin"
    return damaged


def stretch_die(text):
    # A die twice as wide leaves the cells at half the utilization and far off the outline's aspect
    pattern = re.compile(r"^(DIEAREA \( 0 0 \) \( )(\d+)( \d+ \) ;)", re.M)
    damaged, count = pattern.subn(lambda m: m.group(1) + str(2 * int(m.group(2))) + m.group(3), text)
    assert count == 1, "no DIEAREA line"
    return damaged


def drop_top_rows(text):
    # Without its top ten rows the core is smaller, and the cells stand above
    # the plan's utilization
    rows = re.findall(r"^ROW \S+ \S+ -?\d+ (-?\d+) .*$", text, re.M)
    assert len(rows) > 20, "too few rows"
    cut = sorted({int(y) for y in rows})[-10]
    damaged = re.sub(r"^ROW \S+ \S+ -?\d+ (-?\d+) .*\n",
                     lambda m: "" if int(m.group(1)) >= cut else m.group(0), text, flags=re.M)
    return damaged


PLACED_FAULTS = {
    "pin_side": (move_pin_west, "FAIL pin sides"),
    "outline": (stretch_die, "FAIL outline"),
}

FLOORPLAN_FAULTS = {
    "floorplan_rows": (drop_top_rows, "FAIL utilization at the floorplan"),
}


def write(folder, faults, text, stage):
    for name, (damage, expected) in faults.items():
        (folder / f"{name}.def").write_text(damage(text))
        (folder / f"{name}.expect").write_text(expected + "\n")
        (folder / f"{name}.stage").write_text(stage + "\n")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("placed", type=Path)
    parser.add_argument("folder", type=Path)
    parser.add_argument("--floorplan", type=Path)
    args = parser.parse_args()
    args.folder.mkdir(parents=True, exist_ok=True)
    write(args.folder, PLACED_FAULTS, args.placed.read_text(), "place")
    if args.floorplan:
        write(args.folder, FLOORPLAN_FAULTS, args.floorplan.read_text(), "floorplan")


if __name__ == "__main__":
    main()
