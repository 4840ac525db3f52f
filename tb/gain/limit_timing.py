#!/usr/bin/env python3
"""Slot gain limit and margin timing: build, run, and with --planted run two shifted copies"""

import argparse
import os
import re
import shutil
import subprocess
import sys
import time

HERE = os.path.dirname(os.path.abspath(__file__))
ROOT = os.path.dirname(os.path.dirname(HERE))
GAIN = os.path.join(ROOT, "rtl", "gain")
SOURCES = [os.path.join(ROOT, "rtl", "ifagg_pkg.sv"),
           os.path.join(ROOT, "rtl", "fb", "fb_multiplier.sv")] + [
    os.path.join(GAIN, name + ".sv") for name in (
        "power_detector", "gain_lane", "gain_unit", "gain_controller", "gain_feedback", "slot_gain")]
BENCH = os.path.join(HERE, "tb_limit_timing.sv")
RESULT = re.compile(r"^(\d+) passed, (\d+) failed$")

# Each plant is a text replacement in a copy of gain_controller.sv that moves one setting by a
# cycle. The bench must fail on both.
LIMITS_LATE = (
    "  always_ff @(posedge clk) begin\n"
    "    limit_min      <= gain_min;\n"
    "    limit_max      <= gain_max;\n"
    "    limits_ordered <= gain_max > gain_min;\n"
    "  end\n",
    "  logic [GAIN_W-1:0] planted_min, planted_max;\n"
    "  always_ff @(posedge clk) begin\n"
    "    planted_min    <= gain_min;\n"
    "    planted_max    <= gain_max;\n"
    "    limit_min      <= planted_min;\n"
    "    limit_max      <= planted_max;\n"
    "    limits_ordered <= planted_max > planted_min;\n"
    "  end\n")
MARGIN_EARLY = (
    "  always_ff @(posedge clk) hot_margin <= margin;\n",
    "  assign hot_margin = margin;\n")
PLANTS = (("limits a cycle later", LIMITS_LATE), ("margin a cycle earlier", MARGIN_EARLY))


def build(folder, sources):
    """Build the bench into folder; return the binary or None."""
    print("building tb_limit_timing in %s" % os.path.relpath(folder, ROOT), flush=True)
    start = time.time()
    result = subprocess.run(["verilator", "--binary", "--timing", "-O2", "-Wno-lint", "-Wno-style",
                             "-Wno-TIMESCALEMOD", "-j", "2", "--top-module", "tb_limit_timing",
                             "--Mdir", folder, "-o", "tb_limit_timing"] + sources + [BENCH],
                            capture_output=True, text=True)
    binary = os.path.join(folder, "tb_limit_timing")
    if result.returncode != 0 or not os.path.exists(binary):
        print(result.stdout[-3000:] + result.stderr[-3000:])
        print("error: tb_limit_timing did not build")
        return None
    print("built in %.0f s" % (time.time() - start), flush=True)
    return binary


def simulate(binary, timeout):
    """Run the bench; return (passed, failed) from its last line, or None."""
    try:
        result = subprocess.run([binary], capture_output=True, text=True, timeout=timeout)
    except subprocess.TimeoutExpired:
        print("error: simulation time-out after %.0f s" % timeout)
        return None
    found = None
    for line in result.stdout.splitlines():
        match = RESULT.match(line.strip())
        if match:
            found = (int(match.group(1)), int(match.group(2)))
        else:
            print("  " + line, flush=True)
    if found is None or result.returncode != 0:
        print("error: no result line, simulator exit code %d" % result.returncode)
        return None
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--planted", action="store_true",
                        help="also run copies with the limits a cycle later and the margin a "
                             "cycle earlier, each of which must fail")
    parser.add_argument("--timeout", type=float, default=300.0)
    args = parser.parse_args()
    if shutil.which("verilator") is None:
        print("error: verilator not found")
        print("0 passed, 1 failed")
        return 1

    folder = os.path.join(ROOT, "build", "gain", "limit_timing")
    shutil.rmtree(folder, ignore_errors=True)
    os.makedirs(folder)
    passed = failed = 0

    binary = build(os.path.join(folder, "rtl"), SOURCES)
    result = simulate(binary, args.timeout) if binary else None
    if result is None:
        failed += 1
    else:
        passed += result[0]
        failed += result[1]

    if args.planted:
        original = open(os.path.join(GAIN, "gain_controller.sv")).read()
        for number, (fault, (old, new)) in enumerate(PLANTS):
            # a plant whose text is gone cannot be run, which is a failure of the check
            if original.count(old) != 1:
                print("error: plant '%s' does not match gain_controller.sv" % fault)
                failed += 1
                continue
            plant = os.path.join(folder, "plant%d" % number)
            os.makedirs(plant)
            copy = os.path.join(plant, "gain_controller.sv")
            with open(copy, "w") as handle:
                handle.write(original.replace(old, new))
            sources = [copy if os.path.basename(path) == "gain_controller.sv" else path
                       for path in SOURCES]
            print("plant: %s" % fault, flush=True)
            binary = build(os.path.join(plant, "obj"), sources)
            result = simulate(binary, args.timeout) if binary else None
            if result is not None and result[1] > 0:
                print("planted fault caught: %s fails" % fault)
                passed += 1
            else:
                print("planted fault missed: %s passes or did not run" % fault)
                failed += 1

    print("%d passed, %d failed" % (passed, failed))
    return 0 if failed == 0 and passed > 0 else 1


if __name__ == "__main__":
    sys.exit(main())
