#!/usr/bin/env python3
"""Share of the routing tracks that the global route's guides take in the spine."""
import argparse
import bisect
import collections
import sys


def read_grid(path):
    gcell = {}
    tracks = {}
    tiles = []
    for line in open(path):
        words = line.split()
        if not words:
            continue
        if words[0] in ("gcell_x", "gcell_y"):
            gcell[words[0][-1]] = [int(value) for value in words[1:]]
        elif words[0] == "layer":
            layer, direction, axis = words[1], words[2], words[3]
            # A horizontal layer's tracks are counted across a gcell's height
            if (direction == "HORIZONTAL") == (axis == "y"):
                tracks[layer] = (axis, sorted(int(value) for value in words[4:]))
        elif words[0] == "tile":
            tiles.append(tuple(int(value) for value in words[2:6]))
        else:
            sys.exit(f"route usage: unparsed grid line: {line.strip()}")
    if set(gcell) != {"x", "y"} or not tracks or len(tiles) < 2:
        sys.exit("route usage: the grid file lacks gcells, tracks or tiles")
    return gcell, tracks, tiles


def read_guides(path):
    boxes = []
    net = None
    for line in open(path):
        words = line.split()
        if not words:
            continue
        if words == ["("]:
            continue
        if words == [")"]:
            net = None
            continue
        if len(words) == 1:
            net = words[0]
            continue
        if len(words) == 5 and net is not None:
            x1, y1, x2, y2 = (int(value) for value in words[:4])
            boxes.append((net, words[4], x1, y1, x2, y2))
            continue
        sys.exit(f"route usage: unparsed guide line: {line.strip()}")
    if not boxes:
        sys.exit("route usage: no guides")
    return boxes


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("grid")
    parser.add_argument("guides")
    args = parser.parse_args()
    gcell, tracks, tiles = read_grid(args.grid)
    boxes = read_guides(args.guides)

    # The spine lies between the two tile rows, over the array's length, and
    # its west half carries both copies of the j bus
    rows = sorted({tile[1] for tile in tiles})
    if len(rows) != 2:
        sys.exit(f"route usage: {len(rows)} tile rows, not 2")
    south_top = max(tile[3] for tile in tiles if tile[1] == rows[0])
    north_bottom = min(tile[1] for tile in tiles if tile[1] == rows[1])
    west = min(tile[0] for tile in tiles)
    east = max(tile[2] for tile in tiles)
    regions = {"west half": (west, (west + east) // 2), "east half": ((west + east) // 2, east)}

    # Gcells wholly inside the spine band
    xs, ys = gcell["x"], gcell["y"]
    band = [(ys[index], ys[index + 1]) for index in range(len(ys) - 1)
            if ys[index] >= south_top and ys[index + 1] <= north_bottom]
    if not band:
        sys.exit("route usage: no gcell row lies wholly in the spine")

    print(f"spine {(north_bottom - south_top) / 1000:.2f} um high between the tile rows, "
          f"{len(band)} gcell rows wholly inside it")
    print(f"{'region':10} {'layer':6} {'gcells':>6} {'mean':>6} {'worst':>6}")
    total = collections.defaultdict(lambda: [0, 0])
    for region, (x_low, x_high) in regions.items():
        columns = [(xs[index], xs[index + 1]) for index in range(len(xs) - 1)
                   if xs[index] >= x_low and xs[index + 1] <= x_high]
        for layer in sorted(tracks):
            # Nets whose guide on this layer covers each gcell
            nets = collections.defaultdict(set)
            for net, name, x1, y1, x2, y2 in boxes:
                if name != layer:
                    continue
                for y_low, y_high in band:
                    if y1 >= y_high or y2 <= y_low:
                        continue
                    for x_low_cell, x_high_cell in columns:
                        if x1 < x_high_cell and x2 > x_low_cell:
                            nets[(x_low_cell, y_low)].add(net)
            shares = []
            axis, positions = tracks[layer]
            for y_low, y_high in band:
                for x_low_cell, x_high_cell in columns:
                    low, high = (y_low, y_high) if axis == "y" else (x_low_cell, x_high_cell)
                    capacity = bisect.bisect_left(positions, high) - bisect.bisect_left(positions, low)
                    if capacity:
                        used = len(nets[(x_low_cell, y_low)])
                        shares.append(used / capacity)
                        total[region][0] += used
                        total[region][1] += capacity
            if shares:
                print(f"{region:10} {layer:6} {len(shares):6} {100 * sum(shares) / len(shares):5.1f}% "
                      f"{100 * max(shares):5.1f}%")
    for region, (used, capacity) in total.items():
        print(f"{region:10} all    {'':6} {100 * used / capacity:5.1f}%")


if __name__ == "__main__":
    main()
