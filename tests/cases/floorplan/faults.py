#!/usr/bin/env python3
"""Write damaged copies of a placed DEF that the floorplan check must reject."""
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


FAULTS = {
    "pin_side": (move_pin_west, "FAIL pin sides"),
    "outline": (stretch_die, "FAIL outline"),
}


def main():
    source, folder = Path(sys.argv[1]), Path(sys.argv[2])
    folder.mkdir(parents=True, exist_ok=True)
    text = source.read_text()
    for name, (damage, expected) in FAULTS.items():
        (folder / f"{name}.def").write_text(damage(text))
        (folder / f"{name}.expect").write_text(expected + "\n")


if __name__ == "__main__":
    main()
