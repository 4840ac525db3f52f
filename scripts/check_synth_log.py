#!/usr/bin/env python3
"""Multiple drivers in the image synthesis"""

import argparse
import os
import re
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
LOG = os.path.join(ROOT, "build", "synth", "yosys.log")

# Yosys ties a net with two register drivers to one of them or to a constant, so the netlist
# no longer does what the RTL simulation showed.
CONFLICT = re.compile(r"^Warning: (multiple conflicting drivers for|Driver-driver conflict for) "
                      r"(\S+)")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("log", nargs="?", default=LOG)
    args = parser.parse_args()

    if not os.path.exists(args.log):
        sys.exit("error: %s not found; run python3 flow/build.py synth first" % args.log)
    with open(args.log, errors="replace") as handle:
        lines = handle.read().splitlines()
    print("synthesis log %s, %d lines" % (args.log, len(lines)), flush=True)
    if not any(line.startswith("End of script.") for line in lines):
        sys.exit("error: the synthesis log has no end of script, so it is incomplete")

    nets = {}
    for line in lines:
        found = CONFLICT.match(line)
        if found:
            net = found.group(2).rstrip(":").replace("\\", "")
            net = net[len("ifagg_top."):] if net.startswith("ifagg_top.") else net
            nets.setdefault(net, []).append(found.group(1))
    for net, kinds in sorted(nets.items()):
        print("FAIL: %s: %s" % (net, ", ".join(sorted(set(kinds)))), flush=True)
    print("%d nets with more than one driver" % len(nets), flush=True)
    return 1 if nets else 0


if __name__ == "__main__":
    sys.exit(main())
