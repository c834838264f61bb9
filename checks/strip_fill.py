#!/usr/bin/env python3
import argparse
import re
import sys

from layout import LayoutError, read_def, read_lef

# Standard cells that are counted apart from the logic
LEFT_OUT = (
    ("taps and end caps", re.compile(r"^TAPCELL")),
    ("fill and decap", re.compile(r"^(FILLER|DECAP)")),
    ("ties", re.compile(r"^TIE(HI|LO)")),
)


class InputError(Exception):
    pass


def read_layout(path):
    layout = read_def(path, placed=True)
    if layout.units is None:
        raise InputError(f"{path}: no UNITS line")
    if layout.die is None:
        raise InputError(f"{path}: no DIE line")
    if not layout.rows:
        raise InputError(f"{path}: no rows")
    for row in layout.rows:
        if row.high != 1:
            raise InputError(f"{path} line {row.line}: row {row.name} is {row.high} sites high")
    return layout


def box_of(name, component, library, units):
    master, x, y, orient = component
    macro = library.macros.get(master)
    size = macro.size if macro else None
    if size is None:
        raise InputError(f"master {master} of {name} has no size in the LEFs")
    width, height = (round(value * units) for value in size)
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    return (x, y, x + width, y + height)


def overlap(low, high, other_low, other_high):
    return max(0, min(high, other_high) - max(low, other_low))


def sram_columns(srams):
    columns = []
    for box in sorted(srams):
        if columns and box[0] < columns[-1][1]:
            columns[-1] = (columns[-1][0], max(columns[-1][1], box[2]))
        else:
            columns.append((box[0], box[2]))
    return columns


def strips_of(layout, library, tile_master, units):
    blocks = library.blocks()
    tiles = []
    srams = []
    for name, component in layout.components.items():
        if component[0] == tile_master:
            tiles.append(box_of(name, component, library, units))
        elif component[0] in blocks:
            srams.append(box_of(name, component, library, units))
    if len(tiles) < 2:
        raise InputError(f"{len(tiles)} instances of {tile_master}")
    south = [tile for tile in tiles if tile[1] == min(box[1] for box in tiles)]
    north = [tile for tile in tiles if tile[1] >= south[0][3]]
    if len(south) + len(north) != len(tiles) or len({tile[1] for tile in north}) != 1:
        raise InputError("the tiles do not stand in two rows")
    columns = sram_columns(srams)
    array_west = min(tile[0] for tile in tiles)
    array_east = max(tile[2] for tile in tiles)
    if len(columns) != 2 or columns[1][1] > array_west:
        raise InputError(f"{len(columns)} SRAM columns west of the tiles, not two")

    core = (
        min(row.x for row in layout.rows),
        min(row.y for row in layout.rows),
        max(row.x + row.count * row.step for row in layout.rows),
        max(row.y for row in layout.rows) + round(site_size(layout, library)[1] * units),
    )
    (position_west, position_east), (force_west, _) = columns
    south_low, south_high = south[0][1], south[0][3]
    north_low, north_high = north[0][1], north[0][3]
    full = (core[1], core[3])

    # Each strip: name, its rectangles, whether the floorplan gives it rows
    strips = [
        ("port strip", [(core[0], full[0], position_west, full[1])], True),
        ("position column", [(position_west, full[0], position_east, full[1])], True),
        ("logic channel", [(position_east, full[0], force_west, full[1])], True),
        ("force column", [(force_west, full[0], array_west, full[1])], True),
        ("south outer strip", [(array_west, core[1], array_east, south_low)], True),
        ("spine", [(array_west, south_high, array_east, north_low)], True),
        ("north outer strip", [(array_west, north_high, array_east, core[3])], True),
        ("channels", [(array_west, south_low, array_east, south_high),
                      (array_west, north_low, array_east, north_high)], False),
        ("east strip", [(array_east, full[0], core[2], full[1])], True),
    ]
    gaps = []
    for row in (south, north):
        edges = sorted(row)
        gaps += [right[0] - left[2] for left, right in zip(edges, edges[1:])]
    return core, strips, gaps, north_low - south_high


def site_size(layout, library):
    names = {row.site for row in layout.rows}
    if len(names) != 1:
        raise InputError(f"rows of {len(names)} sites")
    site = names.pop()
    found = library.sites.get(site)
    if found is None or found.size is None:
        raise InputError(f"site {site} has no size in the LEFs")
    return found.size


def measure(path, library, tile_master):
    layout = read_layout(path)
    units = layout.units
    site_width, site_height = (round(value * units) for value in site_size(layout, library))
    core, strips, gaps, spine_gap = strips_of(layout, library, tile_master, units)
    blocks = library.blocks()

    row_area = [0] * len(strips)
    for row in layout.rows:
        x, y, count, step = row.x, row.y, row.count, row.step
        if step != site_width:
            raise InputError(f"{path}: a row steps {step}, not the site width {site_width}")
        row = (x, y, x + count * step, y + site_height)
        for index, (_, boxes, _) in enumerate(strips):
            for box in boxes:
                row_area[index] += overlap(row[0], row[2], box[0], box[2]) * overlap(row[1], row[3], box[1], box[3])

    cells = [0] * len(strips)
    cell_area = [0] * len(strips)
    left_out = {label: 0 for label, _ in LEFT_OUT}
    for name, component in layout.components.items():
        master = component[0]
        if master == tile_master or master in blocks:
            continue
        box = box_of(name, component, library, units)
        label = next((label for label, pattern in LEFT_OUT if pattern.match(master)), None)
        if label:
            left_out[label] += 1
            continue
        x = (box[0] + box[2]) / 2
        y = (box[1] + box[3]) / 2
        for index, (_, rectangles, _) in enumerate(strips):
            if any(low_x <= x < high_x and low_y <= y < high_y for low_x, low_y, high_x, high_y in rectangles):
                cells[index] += 1
                cell_area[index] += (box[2] - box[0]) * (box[3] - box[1])
                break
        else:
            raise InputError(f"{name} ({master}) lies in no strip")

    for index, (name, _, with_rows) in enumerate(strips):
        if with_rows and not row_area[index]:
            raise InputError(f"{path}: the {name} has no rows")

    square = units * units
    lines = [
        f"{path}",
        f"core {(core[2] - core[0]) / units:.3f} x {(core[3] - core[1]) / units:.3f} um, "
        f"tile rows {spine_gap / units:.3f} um apart, "
        f"channels {min(gaps) / units:.3f} to {max(gaps) / units:.3f} um",
        "left out: " + ", ".join(f"{count} {label}" for label, count in left_out.items()),
        f"{'strip':<18} {'width_um':>9} {'height_um':>9} {'rows_um2':>10} {'cells':>6} {'cells_um2':>10} {'share':>7}",
    ]
    for index, (name, rectangles, _) in enumerate(strips):
        low_x, low_y, high_x, high_y = rectangles[0]
        width = (min(gaps) if name == "channels" else high_x - low_x) / units
        height = (high_y - low_y) / units
        share = f"{100.0 * cell_area[index] / row_area[index]:6.1f}%" if row_area[index] else "no rows"
        lines.append(f"{name:<18} {width:9.3f} {height:9.3f} {row_area[index] / square:10.1f} "
                     f"{cells[index]:6d} {cell_area[index] / square:10.1f} {share:>7}")
    total_rows = sum(row_area)
    total_cells = sum(cell_area)
    lines.append(f"{'all strips':<18} {'':>9} {'':>9} {total_rows / square:10.1f} {sum(cells):6d} "
                 f"{total_cells / square:10.1f} {100.0 * total_cells / total_rows:6.1f}%")
    return lines


def main():
    parser = argparse.ArgumentParser(description="Standard cells in each strip of the unit's floorplan")
    parser.add_argument("defs", nargs="+")
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--tile", default="lrf_tile")
    args = parser.parse_args()
    try:
        library = read_lef(args.lef, complete=False)
        reports = [measure(path, library, args.tile) for path in args.defs]
    except (InputError, LayoutError) as error:
        print(f"FAIL strip fill: {error}")
        return 1
    print("\n\n".join("\n".join(lines) for lines in reports))
    return 0


if __name__ == "__main__":
    sys.exit(main())
