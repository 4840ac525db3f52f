#!/usr/bin/env python3
"""Which units fill a box of tiles, and whose nets use its routing, from flow/placement_dump.py.

Prints the placed cells in the box by unit and cell type, the sum of the half-perimeters of the
nets that lie wholly inside the box by the unit of their driver, and the nets that cross its
edge. A missing or empty dump is an error."""

import argparse
import collections
import os
import sys


def unit(name):
    parts = name.split(".")
    if parts[0] in ("u_link_rx", "u_slot_gain", "u_filterbank", "u_output_chain") and len(parts) > 2:
        return ".".join(parts[:2])
    if parts[0].startswith("g_stage"):
        return "g_stage"
    return parts[0] if len(parts) > 1 else "top level"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("prefix", help="PLACEMENT_DUMP prefix of a run")
    parser.add_argument("box", nargs=4, type=int, metavar=("X0", "Y0", "X1", "Y1"))
    parser.add_argument("--top", type=int, default=15)
    args = parser.parse_args()
    x0, y0, x1, y1 = args.box
    for suffix in (".cells", ".nets"):
        path = args.prefix + suffix
        if not os.path.exists(path) or os.path.getsize(path) == 0:
            sys.exit("error: %s is missing or empty" % path)

    cells = collections.defaultdict(collections.Counter)
    for line in open(args.prefix + ".cells"):
        name, kind, x, y, _ = line.rstrip("\n").split("\t")
        if x0 <= int(x) <= x1 and y0 <= int(y) <= y1:
            cells[unit(name)][kind] += 1
    print("cells in columns %d-%d, rows %d-%d, by unit:" % (x0, x1, y0, y1))
    for name, kinds in sorted(cells.items(), key=lambda kv: -sum(kv[1].values()))[:args.top]:
        print("  %-32s %6d  %s" % (name, sum(kinds.values()),
                                   ", ".join("%s %d" % kv for kv in sorted(kinds.items()))))

    inside = collections.Counter()
    crossing = collections.Counter()
    crossing_nets = collections.Counter()
    for line in open(args.prefix + ".nets"):
        name, _, a, b, c, d, driver = line.rstrip("\n").split("\t")
        a, b, c, d = int(a), int(b), int(c), int(d)
        if c < x0 or a > x1 or d < y0 or b > y1:
            continue
        span = (c - a) + (d - b)
        if a >= x0 and c <= x1 and b >= y0 and d <= y1:
            inside[unit(driver)] += span
        else:
            crossing[unit(driver)] += span
            crossing_nets[unit(driver)] += 1
    print("half-perimeter of the nets inside the box, by driver unit:")
    for name, total in inside.most_common(args.top):
        print("  %-32s %7d" % (name, total))
    print("nets crossing the box's edge, by driver unit (nets, half-perimeter):")
    for name, total in crossing.most_common(args.top):
        print("  %-32s %5d %7d" % (name, crossing_nets[name], total))


if __name__ == "__main__":
    main()
