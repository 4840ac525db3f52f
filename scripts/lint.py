#!/usr/bin/env python3
"""Verilator lint of the whole image"""

import glob
import os
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))

files = sorted(glob.glob(os.path.join(ROOT, "rtl", "**", "*.sv"), recursive=True))
packages = [f for f in files if f.endswith("_pkg.sv")]
order = ["ifagg_pkg.sv", "ifagg_tables_pkg.sv"]
packages.sort(key=lambda f: (order.index(os.path.basename(f)) if os.path.basename(f) in order
                             else len(order), f))
sources = packages + [f for f in files if f not in packages]
models = sorted(glob.glob(os.path.join(ROOT, "tb", "ecp5", "*.sv")))

command = ["verilator", "--lint-only", "-Wall", os.path.join(ROOT, "flow", "lint.vlt")]
command += sources + models + ["--top-module", "ifagg_top"]
print("linting %d RTL files with %d primitive models" % (len(sources), len(models)), flush=True)
result = subprocess.run(command, capture_output=True, text=True)
output = result.stdout + result.stderr
messages = [line for line in output.splitlines() if line.startswith("%")]
for line in messages:
    print(line)
print("lint: %d messages, exit %d" % (len(messages), result.returncode))
sys.exit(1 if result.returncode or messages else 0)
