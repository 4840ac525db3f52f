#!/usr/bin/env python3
"""Constraint checks: pin plan regeneration, clock frequencies, nextpnr's clock report"""

import argparse
import filecmp
import os
import re
import subprocess
import sys
import tempfile

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))

# every clock of the clock plan, in MHz
CLOCKS = {
    ("PORT", "refclk"): 122.88,
    ("PORT", "link_clk"): 245.76,
    ("NET", "u_link_io.link_clk_raw"): 245.76,
    ("NET", "u_link_io.eclk_link"): 245.76,
    ("NET", "clk_link"): 122.88,
    ("NET", "pll_clkop"): 245.76,
    ("NET", "u_dac_io.eclk_dac"): 245.76,
    ("NET", "clk_dac"): 122.88,
    ("NET", "clk_dp"): 81.92,
    ("NET", "clk_ctl"): 61.44,
    ("NET", "clk_ts"): 245.76,
}

FREQUENCY = re.compile(r'^\s*FREQUENCY\s+(PORT|NET)\s+"([^"]+)"\s+([\d.]+)\s*MHz\s*;\s*$')


def check_pins():
    """The committed pin plan must equal a fresh run of its generator."""
    with tempfile.TemporaryDirectory() as folder:
        result = subprocess.run([sys.executable, os.path.join(ROOT, "scripts", "pinplan.py"),
                                 "--out", folder], capture_output=True, text=True)
        if result.returncode != 0:
            print(result.stdout + result.stderr)
            return ["pin plan generator failed"]
        errors = []
        for name in ("constraints/pins.lpf", "doc/spec/pins.rst"):
            fresh = os.path.join(folder, name)
            if not os.path.exists(fresh):
                errors.append("generator wrote no %s" % name)
            elif not filecmp.cmp(fresh, os.path.join(ROOT, name), shallow=False):
                errors.append("%s differs from a fresh run of scripts/pinplan.py" % name)
        return errors


def check_clocks():
    errors = []
    found = {}
    with open(os.path.join(ROOT, "constraints", "clocks.lpf")) as handle:
        for number, line in enumerate(handle, 1):
            text = line.split("#")[0].strip()
            if not text:
                continue
            match = FREQUENCY.match(text)
            if not match:
                errors.append("clocks.lpf line %d not understood: %s" % (number, text))
                continue
            key = (match.group(1), match.group(2))
            found[key] = float(match.group(3))
    for key, mhz in CLOCKS.items():
        if key not in found:
            errors.append("no FREQUENCY for %s %s" % key)
        elif abs(found[key] - mhz) > 1e-6:
            errors.append("%s %s is %.3f MHz, the clock plan says %.2f" % (key + (found[key], mhz)))
    for key in found:
        if key not in CLOCKS:
            errors.append("FREQUENCY for %s %s is not in the clock plan" % key)
    return errors


def check_log(path):
    """nextpnr must have found every constrained clock net."""
    errors = []
    if not os.path.exists(path):
        return ["nextpnr log %s missing" % path]
    text = open(path, errors="replace").read()
    constrained = re.findall(r"constraining clock net '([^']+)'", text)
    if len(constrained) != len(CLOCKS):
        errors.append("nextpnr constrained %d clock nets, the plan has %d: %s"
                      % (len(constrained), len(CLOCKS), ", ".join(constrained)))
    for line in text.splitlines():
        if "Warning" in line and ("net" in line.lower() and "not found" in line.lower()
                                  or "unable to find" in line.lower()):
            errors.append("nextpnr: " + line.strip())
    return errors


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--log", help="nextpnr log to check for the clock constraints")
    args = parser.parse_args()

    errors = check_pins() + check_clocks()
    if args.log:
        errors += check_log(args.log)
    for error in errors:
        print("error: " + error)
    print("constraints: %d errors" % len(errors))
    return 1 if errors else 0


if __name__ == "__main__":
    sys.exit(main())
