#!/usr/bin/env python3
"""Gain controller operand sources in the out-of-context netlist of the slot gain"""

import argparse
import collections
import json
import os
import re
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
ROOT = os.path.dirname(os.path.dirname(HERE))
NETLIST = os.path.join(ROOT, "build", "gain", "ooc", "slot_gain.json")

# registers of the divider, the root, the square and the hold rule
OPERANDS = ("remainder", "divisor", "quotient", "low", "square_term", "numerator", "block_sum",
            "result_hot")

# Registers that must not reach them through logic. The margin is shifted into the numerator
# only, a cycle ahead of the division.
FORBIDDEN = ("controller.state", "controller.hot_shift", "controller.hot_margin")
MARGIN_ALLOWED = {"controller.numerator": {"controller.hot_margin"}}

COMBINATIONAL = {"LUT4", "CCU2C", "PFUMX", "L6MUX21"}
GENERATED = ("TRELLIS", "LUT4", "CCU2C", "$")


def load(path):
    """Names of every bit, the cell driving it, and the flip-flops of the module."""
    with open(path) as handle:
        module = json.load(handle)["modules"]["slot_gain"]
    names = collections.defaultdict(list)
    for name, info in module["netnames"].items():
        for index, bit in enumerate(info["bits"]):
            if not isinstance(bit, str):
                names[bit].append(name if len(info["bits"]) == 1 else "%s[%d]" % (name, index))
    drivers, flops = {}, []
    for cell in module["cells"].values():
        directions = cell["port_directions"]
        for port, bits in cell["connections"].items():
            if directions.get(port) == "output":
                for bit in bits:
                    if not isinstance(bit, str):
                        drivers[bit] = cell
        if cell["type"] == "TRELLIS_FF":
            flops.append(cell)
    return names, drivers, flops


def register_of(label):
    return re.sub(r"\[\d+\]$", "", label)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist", nargs="?", default=NETLIST)
    args = parser.parse_args()
    if not os.path.exists(args.netlist):
        print("error: no netlist at %s" % args.netlist)
        print("0 passed, 1 failed")
        return 1
    print("operand_sources: reading %s" % args.netlist, flush=True)
    names, drivers, flops = load(args.netlist)
    sys.setrecursionlimit(200000)

    # prefer a name from the source over one that synthesis made up
    def label(bit):
        choices = names.get(bit, ["?"])
        return min(choices, key=lambda name: (any(k in name for k in GENERATED), len(name)))

    # deepest LUT and carry count from every source register to a net
    cones = {}

    def cone(bit):
        if bit in cones:
            return cones[bit]
        cones[bit] = {}
        cell = drivers.get(bit) if not isinstance(bit, str) else None
        if cell is None:
            return cones[bit]
        if cell["type"] not in COMBINATIONAL:
            cones[bit] = {register_of(label(bit)): (0, 0)}
            return cones[bit]
        step = {"LUT4": (1, 0), "CCU2C": (0, 1)}.get(cell["type"], (0, 0))
        result = {}
        for port, bits in cell["connections"].items():
            if cell["port_directions"].get(port) != "input":
                continue
            for source_bit in bits:
                for source, (luts, carries) in cone(source_bit).items():
                    depth = (luts + step[0], carries + step[1])
                    if depth > result.get(source, (-1, -1)):
                        result[source] = depth
        cones[bit] = result
        return result

    groups = collections.defaultdict(lambda: [0, {}])
    for flop in flops:
        q = flop["connections"]["Q"][0]
        matches = [register_of(name) for name in names.get(q, [])
                   if register_of(name) in ["controller." + operand for operand in OPERANDS]]
        if not matches:
            continue
        group = groups[min(matches, key=len)]
        group[0] += 1
        for port in ("DI", "CE", "LSR"):
            for bit in flop["connections"].get(port, []):
                for source, depth in cone(bit).items():
                    if depth > group[1].get(source, (-1, -1)):
                        group[1][source] = depth

    passed = failed = 0
    print("%-24s %5s %10s %12s  %s" % ("register", "bits", "LUT levels", "carry cells",
                                        "forbidden sources"))
    for operand in OPERANDS:
        name = "controller." + operand
        if name not in groups:
            print("%-24s no flip-flops found" % name)
            failed += 1
            continue
        bits, sources = groups[name]
        luts = max(depth[0] for depth in sources.values()) if sources else 0
        carries = max(depth[1] for depth in sources.values()) if sources else 0
        bad = sorted(source for source in sources if source in FORBIDDEN
                     and source not in MARGIN_ALLOWED.get(name, set()))
        print("%-24s %5d %10d %12d  %s" % (name, bits, luts, carries, " ".join(bad) or "none"))
        if bad:
            failed += 1
        else:
            passed += 1
    print("%d passed, %d failed" % (passed, failed))
    return 0 if failed == 0 else 1


if __name__ == "__main__":
    sys.exit(main())
