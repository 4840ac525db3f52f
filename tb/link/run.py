#!/usr/bin/env python3
"""Build and run the link receiver testbenches; ends with a line "N passed, N failed".

The receiver cases are written by link_cases.py. Verilator runs every testbench; with
--icarus every testbench and receiver case also runs in Icarus, where unknown values show
(about ten minutes more, and seven more for relock_time). The hunt cases of 320 link resets
each run only when named.
"""
import argparse
import os
import re
import subprocess
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
ROOT = os.path.dirname(os.path.dirname(HERE))
RTL = [os.path.join(ROOT, "rtl", name) for name in (
    "ifagg_pkg.sv", "ctl/cdc.sv", "link/link_pkg.sv", "link/lane_aligner.sv", "link/hold_ram.sv",
    "link/frame_hold.sv", "link/link_rx.sv", "link/slot_fifo.sv", "link/link_monitor.sv")]
BENCHES = {
    "tb_link_rx": RTL[:8] + [os.path.join(HERE, "tb_link_rx.sv")],
    "tb_slot_fifo": [RTL[0], RTL[1], RTL[7], os.path.join(HERE, "tb_slot_fifo.sv")],
    "tb_link_monitor": [RTL[1], RTL[8], os.path.join(HERE, "tb_link_monitor.sv")],
}
VERILATOR_FLAGS = ["--binary", "--timing", "-j", "4", "--timescale", "1ps/1fs",
                   "--x-assign", "unique", "--x-initial", "unique",
                   "-Wno-WIDTHEXPAND", "-Wno-WIDTHTRUNC", "-Wno-INITIALDLY", "-Wno-MULTIDRIVEN",
                   "-Wno-ZERODLY"]
SUMMARY = re.compile(r"^(\d+) passed, (\d+) failed$")


def build(name, folder, icarus):
    os.makedirs(folder, exist_ok=True)
    if icarus:
        target = os.path.join(folder, name + ".vvp")
        command = ["iverilog", "-g2012", "-o", target] + BENCHES[name]
        run_command = ["vvp", "-n", target]
    else:
        obj = os.path.join(folder, "obj_" + name)
        command = ["verilator"] + VERILATOR_FLAGS + ["--top-module", name, "-Mdir", obj] + \
            BENCHES[name]
        # Start every flop without a reset at a random value.
        run_command = [os.path.join(obj, "V" + name), "+verilator+rand+reset+2",
                       "+verilator+seed+7"]
    print("build %s (%s)" % (name, "icarus" if icarus else "verilator"), flush=True)
    result = subprocess.run(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
    if result.returncode != 0:
        print(result.stdout[-3000:])
        return None
    return run_command


def run(label, command, timeout):
    """Run one testbench; a crash, a time-out or a missing summary line counts as a failure."""
    print("run %s" % label, flush=True)
    try:
        result = subprocess.run(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT,
                                text=True, timeout=timeout)
    except subprocess.TimeoutExpired:
        print("  FAIL: %s timed out after %d s" % (label, timeout))
        return 0, 1
    lines = [line for line in result.stdout.splitlines() if not line.startswith("- ")]
    for line in lines:
        if "FAIL" in line or "miss:" in line or line.startswith(("  pass", "  link resets")):
            print(line)
    found = [SUMMARY.match(line.strip()) for line in lines]
    found = [m for m in found if m]
    if result.returncode != 0 or not found:
        print("\n".join(lines[-20:]))
        print("  FAIL: %s ended without its summary line (exit %d)" % (label, result.returncode))
        return 0, 1
    passed, failed = int(found[-1].group(1)), int(found[-1].group(2))
    print("  %s: %d passed, %d failed" % (label, passed, failed), flush=True)
    return passed, failed


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--build", default=os.path.join(ROOT, "build", "link", "tb"))
    parser.add_argument("--icarus", action="store_true")
    parser.add_argument("cases", nargs="*")
    args = parser.parse_args()

    cases_folder = os.path.join(args.build, "cases")
    sys.path.insert(0, HERE)
    import link_cases
    names = args.cases or [name for name in link_cases.CASES if name not in link_cases.LONG_CASES]
    generate = subprocess.run([sys.executable, os.path.join(HERE, "link_cases.py"),
                               cases_folder] + names)
    total_passed, total_failed = 0, 0
    if generate.returncode != 0:
        print("  FAIL: case generation or its model comparison")
        total_failed += 1

    simulators = [False, True] if args.icarus else [False]
    for icarus in simulators:
        folder = os.path.join(args.build, "icarus" if icarus else "verilator")
        for name in BENCHES:
            command = build(name, folder, icarus)
            if command is None:
                print("  FAIL: %s does not build" % name)
                total_failed += 1
                continue
            if name == "tb_link_rx":
                for case in names:
                    passed, failed = run("%s %s" % (name, case),
                                         command + ["+case=" + os.path.join(cases_folder, case)],
                                         1800)
                    total_passed += passed
                    total_failed += failed
            else:
                passed, failed = run(name, command, 1800)
                total_passed += passed
                total_failed += failed

    print("%d passed, %d failed" % (total_passed, total_failed))
    return 1 if total_failed else 0


if __name__ == "__main__":
    sys.exit(main())
