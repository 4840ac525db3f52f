#!/usr/bin/env python3
"""Tool versions"""

import shutil
import subprocess
import sys

TOOLS = {
    "yosys": ["yosys", "-V"],
    "nextpnr-ecp5": ["nextpnr-ecp5", "--version"],
    "ecppack": ["ecppack", "--help"],
    "verilator": ["verilator", "--version"],
    "iverilog": ["iverilog", "-V"],
}

missing = 0
for name, command in TOOLS.items():
    if shutil.which(name) is None:
        print("missing: %s" % name)
        missing += 1
        continue
    result = subprocess.run(command, capture_output=True, text=True)
    first = (result.stdout or result.stderr).strip().splitlines()
    print("%-13s %s" % (name, first[0] if first else "(no version text)"))

# read_slang must be built into yosys
result = subprocess.run(["yosys", "-p", "help read_slang"], capture_output=True, text=True)
if result.returncode != 0 or "read_slang" not in result.stdout:
    print("missing: yosys read_slang")
    missing += 1

sys.exit(1 if missing else 0)
