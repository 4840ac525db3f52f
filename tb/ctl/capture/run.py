#!/usr/bin/env python3
"""Capture buffer testbench runner"""

import argparse
import os
import re
import subprocess
import sys
import time

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__)))))

parser = argparse.ArgumentParser()
parser.add_argument("--plusarg", action="append", default=[],
                    help="simulator plusarg, for example +bad_index=100")
parser.add_argument("--rtl", default=os.path.join(ROOT, "rtl"),
                    help="RTL tree to test, for example a copy with a planted bug")
parser.add_argument("--build", default=os.path.join(ROOT, "build", "ctl", "capture"))
parser.add_argument("--timeout", type=float, default=240.0,
                    help="wall-clock limit of the simulation in seconds")
args = parser.parse_args()


def give_up(message, passed=0, failed=0):
    print("error: " + message)
    print(f"{passed} passed, {failed + 1} failed")
    sys.exit(1)


# build
sources = [os.path.join(args.rtl, name) for name in
           ("ifagg_pkg.sv", "ctl/cdc.sv", "ctl/capture.sv")]
sources.append(os.path.join(ROOT, "tb", "ctl", "capture", "tb_capture.sv"))
os.makedirs(args.build, exist_ok=True)

print("building tb_capture", flush=True)
start = time.time()
build = subprocess.run(["verilator", "--binary", "--timing", "-O2", "-Wno-fatal", "-Wno-lint",
                        "-Wno-style", "-j", "3", "--top-module", "tb_capture",
                        "-Mdir", args.build, "-o", "tb_capture"] + sources,
                       capture_output=True, text=True)
if build.returncode != 0:
    print(build.stdout[-3000:] + build.stderr[-3000:])
    give_up("tb_capture did not build")
print(f"built in {time.time() - start:.0f} s", flush=True)

# run, passing the testbench's progress through
print(" ".join(["running tb_capture"] + args.plusarg), flush=True)
start = time.time()
simulation = subprocess.Popen([os.path.join(args.build, "tb_capture")] + args.plusarg,
                              stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
result = None
try:
    for line in simulation.stdout:
        if time.time() - start > args.timeout:
            raise subprocess.TimeoutExpired(simulation.args, args.timeout)
        match = re.match(r"^(\d+) passed, (\d+) failed$", line.strip())
        if match:
            result = (int(match.group(1)), int(match.group(2)))
        else:
            print(line, end="", flush=True)
    simulation.wait(timeout=max(1.0, args.timeout - (time.time() - start)))
except subprocess.TimeoutExpired:
    simulation.kill()
    simulation.wait()
    give_up(f"simulation time-out after {args.timeout:.0f} s", *(result or (0, 0)))

print(f"simulated in {time.time() - start:.0f} s")
if result is None:
    give_up(f"no result line, simulator exit code {simulation.returncode}")
if simulation.returncode != 0:
    give_up(f"simulator exit code {simulation.returncode}", *result)
passed, failed = result
print(f"{passed} passed, {failed} failed")
sys.exit(0 if failed == 0 and passed > 0 else 1)
