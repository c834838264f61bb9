#!/usr/bin/env python3
"""Static IR drop of the whole unit against the specification's budget.

The specification (Power and IR drop) holds static drop within 3% per rail,
shared as 1.0% inside a tile and 2.0% at the top. The sign-off command judges
each level's share in its own run. This check adds the two worst drops read
from those runs' reports and holds the sum to the whole budget. A report
without the figure fails the check.
"""
import argparse
import json
import sys


def drop_pct(path):
    with open(path) as handle:
        report = json.load(handle)
    try:
        ir = report["checks"]["ir"]
        value = ir["figures"]["ir_drop_pct"]["value"]
    except (KeyError, TypeError):
        raise SystemExit(f"FAIL {path}: no ir_drop_pct figure in the ir check")
    if ir.get("status") != "pass":
        raise SystemExit(f"FAIL {path}: the ir check did not pass ({ir.get('status')})")
    return float(value), report.get("name", path)


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--tile", required=True, help="the tile's sign-off report.json")
    parser.add_argument("--unit", required=True, help="the unit's sign-off report.json")
    parser.add_argument("--budget", type=float, default=3.0, help="whole budget per rail, in percent")
    args = parser.parse_args()
    tile, tile_name = drop_pct(args.tile)
    unit, unit_name = drop_pct(args.unit)
    total = tile + unit
    line = (f"IR shares: {tile_name} {tile:.2f}%, {unit_name} {unit:.2f}%, "
            f"together {total:.2f}% (at most {args.budget:.1f}%)")
    if total > args.budget:
        print("FAIL " + line)
        return 1
    print("PASS " + line)
    return 0


if __name__ == "__main__":
    sys.exit(main())
