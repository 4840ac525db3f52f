#!/usr/bin/env python3
"""Build and run the I/O primitive testbench"""

import glob
import os
import re
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
BUILD = os.path.join(ROOT, "build", "io", "sim")

sources = sorted(glob.glob(os.path.join(ROOT, "tb", "ecp5", "*.sv")))
sources += [os.path.join(ROOT, "rtl", "io", name) for name in ("clock_gen.sv", "link_io.sv", "dac_io.sv")]
sources += [os.path.join(ROOT, "tb", "io", "tb_io.sv")]

os.makedirs(BUILD, exist_ok=True)
print("building tb_io", flush=True)
build = subprocess.run(["verilator", "--binary", "--timing", "-O2", "-Wno-fatal", "--top-module",
                        "tb_io", "-Mdir", BUILD, "-o", "tb_io"] + sources,
                       capture_output=True, text=True)
if build.returncode != 0:
    print(build.stdout[-3000:] + build.stderr[-3000:])
    sys.exit("error: tb_io did not build")

print("running tb_io", flush=True)
run = subprocess.run([os.path.join(BUILD, "tb_io")], capture_output=True, text=True, timeout=600)
print(run.stdout[-4000:] + run.stderr[-2000:])
match = re.search(r"^(\d+) passed, (\d+) failed$", run.stdout, re.M)
if run.returncode != 0 or not match or int(match.group(2)) != 0 or int(match.group(1)) == 0:
    sys.exit("error: tb_io failed or printed no result line")
