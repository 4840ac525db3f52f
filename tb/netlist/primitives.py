#!/usr/bin/env python3
"""Netlist model check: the block RAM and multiplier uses of the image, RTL against netlist"""

import argparse
import os
import re
import shutil
import subprocess
import sys
import time

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
HERE = os.path.dirname(os.path.abspath(__file__))
BUILD = os.path.join(ROOT, "build", "netlist", "primitives")
sys.path.insert(0, os.path.join(ROOT, "flow"))
sys.path.insert(0, HERE)

import build as image_build  # noqa: E402
import netlist  # noqa: E402

RTL = [os.path.join(ROOT, "rtl", name) for name in
       ("ifagg_pkg.sv", "link/hold_ram.sv", "fb/fb_multiplier.sv")]
DESIGN = os.path.join(HERE, "primitive_modes.sv")
SUMMARY = re.compile(r"^(\d+) passed, (\d+) failed$")

# Faults planted in copies of the models, each of which the check must catch
PLANTS = {
    "halves": ("EBR.sv", "PSEUDO ? do_b[17:0] : do_a[17:0]", "PSEUDO ? do_b[35:18] : do_a[17:0]"),
    "output-register": ("EBR.sv",
                        "assign do_b = OUTREG_B ? g_port[1].out_register : g_port[1].latch;",
                        "assign do_b = g_port[1].latch;"),
    "init": ("EBR.sv", "memory[word] = INIT[20 * word +: 18];",
             "memory[word] = INIT[18 * word +: 18];"),
    "sign": ("MULT18X18D.sv", "assign a_value = {a_in[18] & a_in[17], a_in[17:0]};",
             "assign a_value = {1'b0, a_in[17:0]};"),
}


def log(text):
    print(text, flush=True)


def models(plant):
    """The primitive models, or copies of them with a planted fault."""
    paths = [os.path.join(HERE, "MULT18X18D.sv"), os.path.join(HERE, "EBR.sv")]
    if plant is None:
        return paths
    name, old, new = PLANTS[plant]
    folder = os.path.join(BUILD, "plant-" + plant)
    os.makedirs(folder, exist_ok=True)
    copies = []
    for path in paths:
        copy = os.path.join(folder, os.path.basename(path))
        shutil.copy(path, copy)
        if os.path.basename(path) == name:
            with open(path) as handle:
                text = handle.read()
            if text.count(old) != 1:
                raise SystemExit(f"FAIL: plant {plant}: the text to change is not in {name} once")
            with open(copy, "w") as handle:
                handle.write(text.replace(old, new))
        copies.append(copy)
    return copies


def synthesize():
    """synth_ecp5 of the test design with the image's options."""
    target = os.path.join(BUILD, "primitive_modes_netlist.v")
    os.makedirs(BUILD, exist_ok=True)
    script = os.path.join(BUILD, "synth.ys")
    sources = " ".join(os.path.relpath(f, ROOT) for f in RTL + [DESIGN])
    with open(script, "w") as handle:
        handle.write(f"read_slang --top primitive_modes --empty-blackboxes "
                     f"{image_build.cell_library()} {sources}\n"
                     "hierarchy -check -top primitive_modes\n"
                     "synth_ecp5 -top primitive_modes -nowidelut\n"
                     "rename primitive_modes primitive_modes_netlist\n"
                     f"tee -q -o {os.path.relpath(os.path.join(BUILD, 'stat.txt'), ROOT)} stat\n"
                     f"write_verilog -noattr {os.path.relpath(target, ROOT)}\n")
    log("synth: synth_ecp5 of tb/netlist/primitive_modes.sv")
    result = subprocess.run(["yosys", "-q", "-l", os.path.join(BUILD, "yosys.log"), "-s", script],
                            cwd=ROOT)
    if result.returncode != 0 or not os.path.exists(target):
        raise SystemExit("FAIL: synthesis of the test design failed")

    # the netlist must use the primitives in the modes that the image uses
    with open(target) as handle:
        text = handle.read()
    blocks = re.findall(r"\n  (DP16KD|PDPW16KD|MULT18X18D) #\((.*?)\n  \)", text, re.S)
    widths = sorted({int(w) for kind, body in blocks if kind == "DP16KD"
                     for w in re.findall(r"\.DATA_WIDTH_A\(32'd(\d+)\)", body)})
    kinds = sorted({kind for kind, _ in blocks})
    log(f"synth: {len(blocks)} primitives of kinds {', '.join(kinds)}, DP16KD widths {widths}")
    if kinds != ["DP16KD", "MULT18X18D", "PDPW16KD"] or widths != [2, 9, 18, 36]:
        raise SystemExit("FAIL: the test design no longer maps onto the primitive modes of the "
                         "image")
    return target


def simulate(design_netlist, plant):
    label = plant or "models"
    obj = os.path.join(BUILD, "obj-" + label)
    shutil.rmtree(obj, ignore_errors=True)
    sources = RTL + [DESIGN, design_netlist]
    share = netlist.yosys_share()
    sources += [os.path.join(share, "common_sim.vh"), os.path.join(share, "ccu2c_sim.vh")]
    sources += models(plant) + [os.path.join(HERE, "tb_primitives.sv")]
    command = ["verilator", "--binary", "--timing", "-O2", "-Wno-fatal", "-Wno-lint", "-Wno-style",
               "-j", "4", "-I" + share, "--top-module", "tb_primitives", "--Mdir", obj,
               "-o", "tb_primitives"] + sources
    log(f"build: {label}")
    with open(os.path.join(BUILD, f"build-{label}.log"), "w") as handle:
        result = subprocess.run(command, cwd=ROOT, stdout=handle, stderr=subprocess.STDOUT)
    binary = os.path.join(obj, "tb_primitives")
    if result.returncode != 0 or not os.path.exists(binary):
        raise SystemExit(f"FAIL: build of the {label} testbench failed, "
                         f"see build/netlist/primitives/build-{label}.log")
    result = subprocess.run([binary], cwd=BUILD, capture_output=True, text=True, timeout=600)
    lines = [line.strip() for line in result.stdout.splitlines()]
    for line in lines:
        if not line.startswith("- "):
            log("  " + line)
    summary = [m for m in (SUMMARY.match(line) for line in lines) if m]
    if result.returncode != 0 or len(summary) != 1:
        raise SystemExit(f"FAIL: the {label} testbench ended without its summary line")
    passed, failed = int(summary[0].group(1)), int(summary[0].group(2))
    return passed > 0 and failed == 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--plants", action="store_true",
                        help="also run each planted model fault, which must be caught")
    args = parser.parse_args()
    started = time.time()

    design_netlist = synthesize()
    ok = simulate(design_netlist, None)
    log(f"primitives: {'pass' if ok else 'FAIL'} with the models as they are")
    if args.plants:
        for plant in PLANTS:
            caught = not simulate(design_netlist, plant)
            log(f"primitives: planted fault {plant} {'caught' if caught else 'NOT caught'}")
            ok = ok and caught
    log(f"primitives: {'pass' if ok else 'FAIL'} in {time.time() - started:.0f} s")
    return 0 if ok else 1


if __name__ == "__main__":
    sys.exit(main())
