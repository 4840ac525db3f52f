#!/usr/bin/env python3
"""Slot gain read-back answer time: build, run one case, optionally a bound that must fail"""

import argparse
import os
import re
import shutil
import subprocess
import sys
import time

HERE = os.path.dirname(os.path.abspath(__file__))
ROOT = os.path.dirname(os.path.dirname(HERE))
RTL = [os.path.join(ROOT, "rtl", "ifagg_pkg.sv"), os.path.join(ROOT, "rtl", "fb", "fb_multiplier.sv")] + [
    os.path.join(ROOT, "rtl", "gain", name + ".sv") for name in (
        "power_detector", "gain_lane", "gain_unit", "gain_controller", "gain_feedback", "slot_gain")]
BENCH = os.path.join(HERE, "tb_readback_time.sv")
RESULT = re.compile(r"^(\d+) passed, (\d+) failed$")


def simulate(binary, plusargs, timeout):
    """Run the bench; return (passed, failed) from its last line, or None."""
    print(" ".join(["running tb_readback_time"] + plusargs), flush=True)
    try:
        result = subprocess.run([binary] + plusargs, capture_output=True, text=True,
                                timeout=timeout)
    except subprocess.TimeoutExpired:
        print("error: simulation time-out after %.0f s" % timeout)
        return None
    found = None
    for line in result.stdout.splitlines():
        match = RESULT.match(line.strip())
        if match:
            found = (int(match.group(1)), int(match.group(2)))
        elif not line.startswith("- "):
            print("  " + line, flush=True)
    if found is None or result.returncode != 0:
        print("error: no result line, simulator exit code %d" % result.returncode)
        return None
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--case", choices=["automatic", "manual"], default="automatic")
    parser.add_argument("--planted", action="store_true",
                        help="also run a version that must fail: a bound one cycle below the "
                             "derived one (automatic), or the controller first at the gain "
                             "table (manual)")
    parser.add_argument("--timeout", type=float, default=300.0)
    args = parser.parse_args()
    if shutil.which("verilator") is None:
        print("error: verilator not found")
        print("0 passed, 1 failed")
        return 1

    folder = os.path.join(ROOT, "build", "gain", "readback_time", args.case)
    shutil.rmtree(folder, ignore_errors=True)
    os.makedirs(folder)
    print("building tb_readback_time", flush=True)
    start = time.time()
    build = subprocess.run(["verilator", "--binary", "--timing", "-O2", "-Wno-lint", "-Wno-style",
                            "-Wno-TIMESCALEMOD", "-j", "2", "--top-module", "tb_readback_time",
                            "--Mdir", folder, "-o", "tb_readback_time"] + RTL + [BENCH],
                           capture_output=True, text=True)
    binary = os.path.join(folder, "tb_readback_time")
    if build.returncode != 0 or not os.path.exists(binary):
        print(build.stdout[-3000:] + build.stderr[-3000:])
        print("error: tb_readback_time did not build")
        print("0 passed, 1 failed")
        return 1
    print("built in %.0f s" % (time.time() - start), flush=True)

    passed = failed = 0
    result = simulate(binary, ["+case=" + args.case], args.timeout)
    if result is None:
        failed += 1
    else:
        passed += result[0]
        failed += result[1]

    if args.planted:
        if args.case == "manual":
            plusarg, fault = "+controller_first", "the controller first at the gain table"
        else:
            plusarg, fault = "+bound=20", "a bound of 20 clk_dp cycles"
        result = simulate(binary, ["+case=" + args.case, plusarg], args.timeout)
        if result is not None and result[1] > 0:
            print("planted fault caught: %s fails" % fault)
            passed += 1
        else:
            print("planted fault missed: %s passes" % fault)
            failed += 1

    print("%d passed, %d failed" % (passed, failed))
    return 0 if failed == 0 and passed > 0 else 1


if __name__ == "__main__":
    sys.exit(main())
