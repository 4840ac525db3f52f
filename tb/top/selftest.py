#!/usr/bin/env python3
"""Testbench self-test on the stand-in image, with planted errors"""

import os
import re
import subprocess
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
RUNNER = os.path.join(HERE, "run_top.py")
LOG = os.path.join(os.path.dirname(os.path.dirname(HERE)), "build", "tbtop", "smoke-short-stub",
                   "run.log")

# planted error, and a line the testbench must print for it
PLANTED = [
    ("+stub_shift=2", r"FAIL: latency after alignment 0 is 2302 ticks, target 2300 to one tick"),
    ("+stub_shift=-3", r"FAIL: latency after alignment 0 is 2297 ticks, target 2300 to one tick"),
    ("+stub_phase=0", r"FAIL: latency after alignment 0 not measured"),
    ("+stub_flip=4000", r"FAIL: exact ticks \d+ to \d+: \d+ samples compared, 1 mismatches"),
    ("+stub_first_bit=200", r"timebase aligned on segment 0 frame 4"),
    ("+idle_gap=7000", r"FAIL: DAC pins zero before tick 0 \(0 non-zero\) and on every tick outside "
                       r"the windows \([1-9]\d* non-zero\)"),
    ("+commit_limit_us=10", r"FAIL: commit completes, CONTROL\[0\] low after \d+ polls"),
]


def run(plusarg=None):
    command = [sys.executable, RUNNER, "smoke", "--short", "--stub", "--timeout", "600"]
    if plusarg:
        command.append(f"--plusarg={plusarg}")
    result = subprocess.run(command, capture_output=True, text=True)
    with open(LOG, errors="replace") as handle:
        text = handle.read()
    return result.returncode, text


def main():
    passed = failed = 0

    print("baseline: stand-in image without errors", flush=True)
    code, text = run()
    if code == 0:
        passed += 1
        print("  pass: the testbench passes the stand-in", flush=True)
    else:
        failed += 1
        lines = [line for line in text.splitlines() if "FAIL" in line]
        print("  FAIL: the testbench fails the stand-in:", flush=True)
        for line in lines[:10]:
            print("    " + line.strip(), flush=True)

    for plusarg, expected in PLANTED:
        print(f"planted: {plusarg}", flush=True)
        code, text = run(plusarg)
        if code != 0 and re.search(expected, text):
            passed += 1
            print(f"  pass: caught, exit {code}", flush=True)
        else:
            failed += 1
            print(f"  FAIL: exit {code}, expected a line matching {expected!r}", flush=True)

    print(f"{passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
