#!/usr/bin/env python3
"""Congestion map of a global-route congestion report"""

import argparse
import collections
import re
import sys

TILE = re.compile(
    r"violation type: (\S+) congestion\n"
    r"\tsrcs: (.*)\n"
    r"\tcomment: capacity:(\d+) usage:(\d+) overflow:(\d+)\n"
    r"\tbbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\)")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("report")
    parser.add_argument("--bin", type=float, default=200.0, help="bin size in um")
    args = parser.parse_args()

    with open(args.report) as handle:
        text = handle.read()
    tiles = TILE.findall(text)
    entries = text.count("violation type:")
    if not tiles or len(tiles) != entries:
        sys.exit(f"congestion: read {len(tiles)} of {entries} entries in {args.report}")
    print(f"congestion: {len(tiles)} congested tiles in {args.report}")

    # sum overflow by direction, unit and bin
    total = 0
    blocked = 0
    by_direction = collections.Counter()
    by_unit = collections.Counter()
    by_bin = collections.Counter()
    blocked_bins = collections.Counter()
    for direction, sources, capacity, usage, overflow, x0, y0, x1, y1 in tiles:
        overflow = int(overflow)
        total += overflow
        by_direction[direction] += overflow
        units = collections.Counter(
            name[4:].split("/")[0] if "/" in name else "top" for name in sources.split())
        by_unit[units.most_common(1)[0][0]] += overflow
        key = (int(float(x0) // args.bin), int(float(y0) // args.bin))
        by_bin[key] += overflow
        if int(capacity) == 0:
            blocked += overflow
            blocked_bins[key] += overflow

    print(f"congestion: overflow {total}, of it {blocked} on tiles without capacity (over macros)")
    print("congestion: by direction " + ", ".join(f"{name} {value}" for name, value in by_direction.most_common()))
    print("congestion: by the unit with most nets in the tile "
          + ", ".join(f"{name} {value}" for name, value in by_unit.most_common(6)))

    # print the map, north up
    columns = range(0, max(x for x, y in by_bin) + 1)
    print(f"congestion: overflow per {args.bin:.0f} um bin, tiles without capacity in brackets")
    print("      y \\ x " + " ".join(f"{int(x * args.bin):>10}" for x in columns))
    for y in range(max(y for x, y in by_bin), -1, -1):
        cells = []
        for x in columns:
            value = by_bin.get((x, y), 0)
            cells.append(f"{value:>5} ({blocked_bins.get((x, y), 0):>3})" if value else f"{'.':>10}")
        print(f"{int(y * args.bin):>11} " + " ".join(cells))


if __name__ == "__main__":
    main()
