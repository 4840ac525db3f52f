#!/usr/bin/env python3
"""Lint, build and run the slot gain testbench on every scenario; ends with "N passed, N failed".

Each scenario's stimulus and expected results are written by gain_vectors.py, and the reference
they come from is compared with model/agc.py by compare_model.py.
"""
import argparse
import os
import re
import subprocess
import sys
import time

HERE = os.path.dirname(os.path.abspath(__file__))
ROOT = os.path.dirname(os.path.dirname(HERE))
OUT = os.path.join(ROOT, "build", "gain", "tb")
RTL = [os.path.join(ROOT, "rtl", "ifagg_pkg.sv"),
       os.path.join(ROOT, "rtl", "fb", "fb_multiplier.sv")] + [
    os.path.join(ROOT, "rtl", "gain", name + ".sv") for name in (
        "power_detector", "gain_lane", "gain_unit", "gain_controller", "gain_feedback",
        "slot_gain")]
LINT = os.path.join(HERE, "lint.vlt")
BENCH = os.path.join(HERE, "slot_gain_tb.sv")
SCENARIOS = (("agc", 48), ("agc_all", 48), ("agc_52", 52), ("events", 48), ("gain", 48))
RESTART_SCENARIOS = ("agc", "agc_all", "agc_52")
SUMMARY = re.compile(r"^(\d+) passed, (\d+) failed$", re.M)


def run(command, log):
    with open(log, "w") as handle:
        return subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT).returncode


def tail(path, lines=20):
    with open(path, errors="replace") as handle:
        return "".join(handle.readlines()[-lines:])


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--restart-step", type=int, default=0,
                        help="restart every update run in mid-run, each restart this many "
                             "cycles later than the last, on the automatic gain scenarios")
    args = parser.parse_args()
    out = OUT + "_restart" if args.restart_step else OUT
    scenarios = [(name, active) for name, active in SCENARIOS
                 if not args.restart_step or name in RESTART_SCENARIOS]
    os.makedirs(out, exist_ok=True)
    passed = failed = 0

    print("run: lint", flush=True)
    log = os.path.join(out, "lint.log")
    if run(["verilator", "--lint-only", "-Wall", LINT] + RTL + ["--top-module", "slot_gain"],
           log) == 0:
        passed += 1
    else:
        print(tail(log))
        failed += 1

    print("run: vectors", flush=True)
    jobs = {}
    for name, _ in scenarios:
        log = os.path.join(out, "vectors_%s.log" % name)
        handle = open(log, "w")
        jobs[name] = (subprocess.Popen(
            [sys.executable, os.path.join(HERE, "gain_vectors.py"), name,
             os.path.join(out, name), "--seed", str(args.seed)],
            stdout=handle, stderr=subprocess.STDOUT), handle, log)
    for name, (process, handle, log) in jobs.items():
        process.wait()
        handle.close()
        print("    " + tail(log, 1).strip(), flush=True)
        if process.returncode != 0:
            print(tail(log))
            failed += 1

    benches = {}
    for active in sorted({active for _, active in scenarios}):
        print("run: build with %d active slots" % active, flush=True)
        obj = os.path.join(out, "obj%d" % active)
        log = os.path.join(out, "build%d.log" % active)
        command = ["verilator", "--binary", "--timing", "-j", "4", "--timescale", "1ns/1ps",
                   "-O2", "-Wno-fatal", "-Wno-lint", "-Wno-style", "-GSLOTS_ACTIVE=%d" % active,
                   "-Mdir", obj, LINT] + RTL + [BENCH, "--top-module", "slot_gain_tb"]
        if run(command, log) != 0:
            print(tail(log))
            failed += 1
            continue
        benches[active] = os.path.join(obj, "Vslot_gain_tb")

    for name, active in scenarios:
        if active not in benches:
            failed += 1
            continue
        print("run: %s" % name, flush=True)
        start = time.time()
        log = os.path.join(out, "sim_%s.log" % name)
        code = run([benches[active], "+vectors=" + os.path.join(out, name),
                    "+restart_step=%d" % args.restart_step], log)
        text = open(log, errors="replace").read()
        found = SUMMARY.findall(text)
        for line in text.splitlines():
            if line.startswith("slot_gain_tb:") and ("cycles," in line or "backoff events" in line
                                                     or "restarts" in line):
                print("    " + line)
        if code != 0 or not found:
            print(tail(log))
            failed += 1
            continue
        print("    %s passed, %s failed in %.0f s" % (found[-1][0], found[-1][1],
                                                     time.time() - start), flush=True)
        passed += int(found[-1][0])
        failed += int(found[-1][1])

    print("run: model comparison", flush=True)
    log = os.path.join(out, "compare_model.log")
    code = run([sys.executable, os.path.join(HERE, "compare_model.py"), "--seed",
                str(args.seed)], log)
    text = open(log).read()
    print("".join("    " + line + "\n" for line in text.splitlines()), end="")
    found = SUMMARY.findall(text)
    if code != 0 or not found:
        failed += 1 if not found else int(found[-1][1])
        passed += int(found[-1][0]) if found else 0
    else:
        passed += int(found[-1][0])

    print("%d passed, %d failed" % (passed, failed))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
