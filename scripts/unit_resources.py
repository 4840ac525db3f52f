#!/usr/bin/env python3
"""Logic cells, flip-flops, block RAMs and multipliers per unit of a packed or placed image"""

import argparse
import collections
import json
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from placement_png import group_of, read_dump  # noqa: E402

COLUMNS = [("TRELLIS_COMB", "LUT4"), ("TRELLIS_FF", "FF"), ("TRELLIS_RAMW", "RAM write"),
           ("DP16KD", "DP16KD"), ("MULT18X18D", "MULT18X18D")]


def load(path):
    """Cells of a nextpnr JSON (--write, packed or routed) or of a placed.cells dump"""
    if path.endswith(".cells"):
        return read_dump(path)
    try:
        with open(path) as handle:
            design = json.load(handle)
    except (OSError, ValueError) as error:
        sys.exit("error: cannot read %s: %s" % (path, error))
    modules = design.get("modules", {})
    tops = [m for m in modules.values() if m.get("attributes", {}).get("top")] or list(modules.values())
    if len(tops) != 1:
        sys.exit("error: expected one top module in %s, found %d" % (path, len(tops)))
    cells = tops[0].get("cells", {})
    if not any(cell["type"] == "TRELLIS_COMB" for cell in cells.values()):
        sys.exit("error: %s holds no TRELLIS_COMB cells; it must be written by nextpnr after packing" % path)
    return cells


def packer_cells(cells, depth):
    """Units of the carry chain ends that the packer names $nextpnr_..., taken from the chain
    that they extend"""
    users = collections.defaultdict(list)
    for name, cell in cells.items():
        for bits in cell.get("connections", {}).values():
            for bit in bits:
                users[bit].append(name)
    found = {}
    for name, cell in cells.items():
        if not name.startswith("$nextpnr"):
            continue
        seen = {name}
        frontier = [name]
        while frontier and name not in found:
            step = []
            for current in frontier:
                for bits in cells[current].get("connections", {}).values():
                    for bit in bits:
                        # skip the constant, clock and reset nets
                        if len(users[bit]) > 8:
                            continue
                        for other in users[bit]:
                            if other in seen:
                                continue
                            seen.add(other)
                            if other.startswith("$nextpnr"):
                                step.append(other)
                            elif name not in found:
                                found[name] = group_of(other, cells[other], depth)
            frontier = step
    return found


def count(cells, depth):
    chained = packer_cells(cells, depth)
    units = collections.defaultdict(collections.Counter)
    for name, cell in cells.items():
        unit = chained.get(name) or group_of(name, cell, depth)
        units[unit][cell["type"]] += 1
    return units


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("after", help="nextpnr JSON after packing, or a placed.cells dump")
    parser.add_argument("--before", help="the same of an earlier image, shown beside it")
    parser.add_argument("--depth", type=int, default=1, help="hierarchy levels per unit (default 1)")
    parser.add_argument("--units", nargs="*", help="only these units (default: every unit)")
    args = parser.parse_args()

    # count both images
    after = count(load(args.after), args.depth)
    before = count(load(args.before), args.depth) if args.before else None
    print("units: %d in %s%s" % (len(after), args.after,
                                 " against %s" % args.before if args.before else ""), file=sys.stderr)

    names = sorted(set(after) | set(before or {}),
                   key=lambda unit: -sum(after.get(unit, {}).values()))
    if args.units:
        missing = [unit for unit in args.units if unit not in names]
        if missing:
            sys.exit("error: no cells of %s" % ", ".join(missing))
        names = args.units

    # one row per unit, before and after side by side
    header = ["Unit"]
    for _, label in COLUMNS:
        header += [label + " before", label] if before is not None else [label]
    print("| " + " | ".join(header) + " |")
    print("|" + "---|" * len(header))
    totals_after = collections.Counter()
    totals_before = collections.Counter()
    for unit in names:
        row = [unit]
        for kind, _ in COLUMNS:
            value = after.get(unit, {}).get(kind, 0)
            totals_after[kind] += value
            if before is not None:
                earlier = before.get(unit, {}).get(kind, 0)
                totals_before[kind] += earlier
                row += ["{:,}".format(earlier), "{:,}".format(value)]
            else:
                row.append("{:,}".format(value))
        print("| " + " | ".join(row) + " |")
    row = ["total"]
    for kind, _ in COLUMNS:
        if before is not None:
            row.append("{:,}".format(totals_before[kind]))
        row.append("{:,}".format(totals_after[kind]))
    print("| " + " | ".join(row) + " |")


if __name__ == "__main__":
    main()
