#!/usr/bin/env python3
"""Where router2's overuse lies, from the heatmaps of `flow/build.py pnr --heatmap`.

router2 writes, after each iteration N, heatmap/r2_congestion_by_coordinate_N.csv: one line per
tile column x, one value per tile row y, the sum over the tile's wires of the nets bound to
each wire that carries more than one. This prints, for the chosen iterations, the overuse per
floorplan region and the 8 by 8 tile blocks with the most, and the wire types with the most
overused wires. A run folder without heatmaps is an error."""

import argparse
import csv
import glob
import os
import re
import sys



def regions():
    """The floorplan's regions, read from flow/floorplan.py without running it."""
    path = os.path.join(os.path.dirname(os.path.dirname(os.path.abspath(__file__))), "flow",
                        "floorplan.py")
    source = open(path).read()
    start = source.index("LANE_ROWS = [")
    end = source.index("\n]\n", source.index("REGIONS = [")) + 3
    scope = {}
    exec(source[start:end], scope)
    return scope["REGIONS"]


def read_map(path):
    grid = []
    with open(path) as handle:
        for row in csv.reader(handle):
            grid.append([int(v) for v in row if v.strip() != ""])
    if not grid:
        sys.exit("error: %s is empty" % path)
    return grid


def read_types(path):
    """wire type -> number of wires bound to two or more nets"""
    result = {}
    with open(path) as handle:
        lines = handle.read().splitlines()
    if not lines or not lines[0].startswith("type,"):
        sys.exit("error: %s has no header" % path)
    for line in lines[1:]:
        fields = [f for f in line.split(",") if f != ""]
        if not fields:
            continue
        counts = [int(v) for v in fields[1:]]
        result[fields[0]] = sum(counts[2:])
    return result


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("run", help="a run folder, e.g. build/pnr-seed1")
    parser.add_argument("--iterations", default="",
                        help="comma-separated iterations (default: the lowest overuse and the last)")
    parser.add_argument("--top", type=int, default=12)
    args = parser.parse_args()

    files = glob.glob(os.path.join(args.run, "heatmap", "r2_congestion_by_coordinate_*.csv"))
    if not files:
        sys.exit("error: no router2 heatmaps in %s/heatmap" % args.run)
    by_iteration = {int(re.search(r"_(\d+)\.csv$", f).group(1)): f for f in files}
    totals = {n: sum(map(sum, read_map(f))) for n, f in sorted(by_iteration.items())}
    if args.iterations:
        chosen = [int(v) for v in args.iterations.split(",")]
    else:
        lowest = min(totals, key=lambda n: (totals[n], n))
        chosen = sorted({lowest, max(totals)})
    print("run %s: %d iterations with heatmaps" % (args.run, len(totals)))
    print("overuse by iteration (every tenth): " +
          ", ".join("%d:%d" % (n, t) for n, t in totals.items() if n % 10 == 0 or n == max(totals)))

    for n in chosen:
        if n not in by_iteration:
            sys.exit("error: no heatmap for iteration %d" % n)
        grid = read_map(by_iteration[n])
        print("\niteration %d: overuse %d" % (n, totals[n]))
        for name, (x0, y0, x1, y1), _ in regions():
            inside = sum(grid[x][y] for x in range(x0, min(x1, len(grid) - 1) + 1)
                         for y in range(y0, min(y1, len(grid[x]) - 1) + 1))
            print("  region %-18s columns %3d-%3d rows %2d-%2d: %7d" % (name, x0, x1, y0, y1, inside))
        blocks = {}
        for x, column in enumerate(grid):
            for y, value in enumerate(column):
                key = (x // 8 * 8, y // 8 * 8)
                blocks[key] = blocks.get(key, 0) + value
        print("  8x8 blocks with the most overuse (first column, first row: overuse):")
        for (x, y), value in sorted(blocks.items(), key=lambda kv: -kv[1])[:args.top]:
            print("    (%3d, %2d): %6d" % (x, y, value))
        type_file = os.path.join(args.run, "heatmap", "r2_congestion_by_wiretype_%d.csv" % n)
        if os.path.exists(type_file):
            types = read_types(type_file)
            print("  wire types with the most overused wires: " +
                  ", ".join("%s %d" % kv for kv in sorted(types.items(), key=lambda kv: -kv[1])[:8]))


if __name__ == "__main__":
    main()
