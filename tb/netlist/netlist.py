#!/usr/bin/env python3
"""Simulation netlist of the synthesized image"""

import hashlib
import os
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
HERE = os.path.dirname(os.path.abspath(__file__))
BUILD = os.path.join(ROOT, "build", "netlist")
NETLIST = os.path.join(BUILD, "ifagg_netlist.v")


def log(text):
    print(text, flush=True)


def yosys_share():
    result = subprocess.run(["yosys-config", "--datdir"], capture_output=True, text=True)
    if result.returncode != 0:
        raise SystemExit("netlist: yosys-config --datdir failed")
    folder = os.path.join(result.stdout.strip(), "ecp5")
    for name in ("common_sim.vh", "ccu2c_sim.vh"):
        if not os.path.exists(os.path.join(folder, name)):
            raise SystemExit(f"netlist: {name} not found in {folder}")
    return folder


def write_netlist():
    """Synthesize as the image build does, then write the netlist as Verilog."""
    result = subprocess.run([sys.executable, os.path.join(ROOT, "flow", "build.py"), "synth"],
                            cwd=ROOT)
    if result.returncode != 0:
        raise SystemExit("netlist: synthesis failed")
    synthesized = os.path.join(ROOT, "build", "synth", "ifagg.json")
    sha = hashlib.sha256()
    with open(synthesized, "rb") as handle:
        sha.update(handle.read())
    key = sha.hexdigest()
    stamp = NETLIST + ".stamp"
    if os.path.exists(NETLIST) and os.path.exists(stamp) and open(stamp).read() == key:
        log(f"netlist: up to date ({os.path.relpath(NETLIST, ROOT)})")
        return NETLIST
    os.makedirs(BUILD, exist_ok=True)
    log(f"netlist: writing {os.path.relpath(NETLIST, ROOT)}")
    command = ["yosys", "-q", "-l", os.path.join(BUILD, "yosys.log"), "-p",
               f"read_json {synthesized}; rename ifagg_top ifagg_netlist; "
               f"write_verilog -noattr {NETLIST}"]
    if subprocess.run(command, cwd=ROOT).returncode != 0 or not os.path.exists(NETLIST):
        raise SystemExit("netlist: write_verilog failed")
    with open(stamp, "w") as handle:
        handle.write(key)
    return NETLIST


def sources():
    """The netlist, the cell models from the installed Yosys and the models beside this file."""
    share = yosys_share()
    return [write_netlist(), os.path.join(share, "common_sim.vh"),
            os.path.join(share, "ccu2c_sim.vh"), os.path.join(HERE, "MULT18X18D.sv"),
            os.path.join(HERE, "EBR.sv"), os.path.join(HERE, "netlist_top.sv")]


def include_flags():
    return ["-I" + yosys_share()]


if __name__ == "__main__":
    write_netlist()
