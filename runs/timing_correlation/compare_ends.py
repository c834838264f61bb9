"""Setup slack of the tile's register ends, timed alone and as an instance."""
import sys
from pathlib import Path

folder = Path(sys.argv[1])


def ends(name):
    table = {}
    for line in (folder / f"ends_{name}.txt").read_text().splitlines():
        pin, slack = line.rsplit(" ", 1)
        table[pin] = float(slack)
    return table


alone, instance = ends("lrf_tile_term"), ends("wrap_term")
alone_tables, instance_tables = ends("lrf_tile_tables"), ends("wrap_tables")
if not alone or set(alone) != set(instance):
    sys.exit(f"FAIL: the two sessions time different ends ({len(alone)}, {len(instance)})")

apart = max(abs(instance_tables[pin] - alone_tables[pin]) for pin in alone)
print(f"{len(alone)} ends; by tables alone the two agree within {apart:.1f} ps")
print(f"{'end':48s} {'alone':>8s} {'instance':>9s} {'tables':>8s}")
for pin in sorted(alone, key=lambda pin: instance[pin] - alone[pin]):
    if abs(instance[pin] - alone[pin]) > 1.5:
        print(f"{pin:48s} {alone[pin]:8.1f} {instance[pin]:9.1f} {alone_tables[pin]:8.1f}")
