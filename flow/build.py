#!/usr/bin/env python3
"""Image build stages"""

import argparse
import glob
import hashlib
import json
import os
import subprocess
import sys
import time

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
BUILD = os.path.join(ROOT, "build")
DEVICE = ["--85k", "--package", "CABGA554", "--speed", "7"]
SEEDS = [1, 2, 3, 4]
PLACER = "static"
THREADS = 3
FLOORPLAN = os.path.join(ROOT, "flow", "floorplan.py")


def rtl_files():
    files = sorted(glob.glob(os.path.join(ROOT, "rtl", "**", "*.sv"), recursive=True))
    packages = [f for f in files if f.endswith("_pkg.sv")]
    return packages + [f for f in files if f not in packages]


def constraint_files():
    return [os.path.join(ROOT, "constraints", name) for name in ("pins.lpf", "clocks.lpf")]


def digest(command, inputs):
    sha = hashlib.sha256(" ".join(command).encode())
    for path in sorted(inputs):
        sha.update(os.path.relpath(path, ROOT).encode())
        with open(path, "rb") as handle:
            sha.update(handle.read())
    return sha.hexdigest()


def stage(name, command, inputs, outputs, log_name, clear_outputs=False):
    """Run a command unless its inputs' content and the command are unchanged.

    With clear_outputs the outputs are removed before the command runs, for a command whose
    output is its only sign of success."""
    folder = os.path.join(BUILD, name)
    os.makedirs(folder, exist_ok=True)
    for path in inputs:
        if not os.path.exists(path):
            sys.exit("error: %s: missing input %s" % (name, os.path.relpath(path, ROOT)))
    key = digest(command, inputs)
    stamp = os.path.join(folder, "stamp")
    if os.path.exists(stamp) and open(stamp).read() == key and all(map(os.path.exists, outputs)):
        print("%s: up to date" % name, flush=True)
        return
    if os.path.exists(stamp):
        os.remove(stamp)
    if clear_outputs:
        for path in outputs:
            if os.path.exists(path):
                os.remove(path)
    log_path = os.path.join(folder, log_name)
    print("%s: running, log %s" % (name, os.path.relpath(log_path, ROOT)), flush=True)
    start = time.time()
    with open(log_path, "w") as log:
        result = subprocess.run(command, cwd=ROOT, stdout=log, stderr=subprocess.STDOUT)
    print("%s: exit %d after %.0f s" % (name, result.returncode, time.time() - start), flush=True)
    if result.returncode != 0:
        with open(log_path, errors="replace") as handle:
            print("".join(handle.readlines()[-30:]))
        sys.exit("error: %s failed" % name)
    missing = [p for p in outputs if not os.path.exists(p)]
    if missing:
        sys.exit("error: %s did not write %s" % (name, ", ".join(missing)))
    with open(stamp, "w") as handle:
        handle.write(key)


def cell_library():
    """ECP5 cell declarations that read_slang needs beside the RTL."""
    datdir = subprocess.run(["yosys-config", "--datdir"], capture_output=True, text=True,
                            check=True).stdout.strip()
    path = os.path.join(datdir, "ecp5", "cells_bb.v")
    if not os.path.exists(path):
        sys.exit("error: %s not found" % path)
    return path


def synth():
    netlist = os.path.join(BUILD, "synth", "ifagg.json")
    script = os.path.join(ROOT, "flow", "synth.ys")
    sources = " ".join(os.path.relpath(f, ROOT) for f in rtl_files())
    command = ["yosys", "-q", "-l", os.path.join(BUILD, "synth", "yosys.log"), "-p",
               "read_slang --top ifagg_top --empty-blackboxes %s %s; script %s; write_json %s"
               % (cell_library(), sources, os.path.relpath(script, ROOT),
                  os.path.relpath(netlist, ROOT))]
    stage("synth", command, rtl_files() + [script], [netlist], "stdout.log")
    return netlist


def pack():
    netlist = synth()
    report = os.path.join(BUILD, "pack", "report.json")
    command = ["nextpnr-ecp5"] + DEVICE + ["--json", netlist, "--pack-only",
                                           "--report", report]
    for lpf in constraint_files():
        command += ["--lpf", lpf]
    stage("pack", command, [netlist] + constraint_files(), [report], "nextpnr.log")


def floorplan():
    """Pack the netlist and apply the floorplan without placing, as a check for CI."""
    netlist = synth()
    result = os.path.join(BUILD, "floorplan", "result.txt")
    script = os.path.join(ROOT, "flow", "check_floorplan.py")
    command = ["nextpnr-ecp5"] + DEVICE + ["--json", netlist, "--run",
                                           os.path.relpath(script, ROOT)]
    for lpf in constraint_files():
        command += ["--lpf", lpf]
    os.environ["FLOORPLAN_RESULT"] = result
    stage("floorplan", command, [netlist, script, FLOORPLAN] + constraint_files(), [result],
          "nextpnr.log", clear_outputs=True)
    print(open(result).read().strip())


def pnr(seed, threads=THREADS, allow_fail=False):
    netlist = synth()
    name = "pnr-seed%d" % seed
    folder = os.path.join(BUILD, name)
    routed = os.path.join(folder, "routed.json")
    report = os.path.join(folder, "report.json")
    config = os.path.join(folder, "ifagg.config")
    sdf = os.path.join(folder, "routed.sdf")
    command = ["nextpnr-ecp5"] + DEVICE + ["--json", netlist, "--seed", str(seed),
                                           "--placer", PLACER, "--router", "router2",
                                           "--pre-place", os.path.relpath(FLOORPLAN, ROOT),
                                           "--threads", str(threads),
                                           "--report", report, "--detailed-timing-report",
                                           "--write", routed, "--textcfg", config,
                                           "--sdf", sdf]
    for lpf in constraint_files():
        command += ["--lpf", lpf]
    # a run that records figures of an image that misses timing
    if allow_fail:
        command += ["--timing-allow-fail"]
    stage(name, command, [netlist, FLOORPLAN] + constraint_files(), [routed, report, config, sdf],
          "nextpnr.log")
    bitstream = os.path.join(folder, "ifagg.bit")
    stage(name + "-bit", ["ecppack", "--compress", config, bitstream], [config], [bitstream],
          "ecppack.log")
    return folder


def seeds(extra=()):
    synth()
    processes = [subprocess.Popen([sys.executable, __file__, "pnr", "--seed", str(s)] + list(extra))
                 for s in SEEDS]
    codes = [p.wait() for p in processes]
    summary = {str(s): c for s, c in zip(SEEDS, codes)}
    print(json.dumps({"exit codes by seed": summary}), flush=True)
    return codes


def release():
    """Every seed without a timing override, each reported; the committed seed and one other
    must pass."""
    codes = seeds()
    folder = os.path.join(BUILD, "release")
    os.makedirs(folder, exist_ok=True)
    passed = {}
    lines = ["| Seed | place and route | report | result |", "|---|---|---|---|"]
    for seed, code in zip(SEEDS, codes):
        run = os.path.join(BUILD, "pnr-seed%d" % seed)
        report_path = os.path.join(folder, "seed%d.txt" % seed)
        with open(report_path, "w") as handle:
            result = subprocess.run([sys.executable, os.path.join(ROOT, "scripts", "pnr_report.py"),
                                     run], cwd=ROOT, stdout=handle, stderr=subprocess.STDOUT)
        passed[seed] = code == 0 and result.returncode == 0
        lines.append("| %d | exit %d | exit %d, %s | %s |"
                     % (seed, code, result.returncode, os.path.relpath(report_path, ROOT),
                        "pass" if passed[seed] else "FAIL"))
    committed = SEEDS[0]
    others = [s for s in SEEDS[1:] if passed[s]]
    verdict = passed[committed] and bool(others)
    lines.append("")
    lines.append("Committed seed %d: %s. Other seeds passing: %s. Release rule: %s."
                 % (committed, "pass" if passed[committed] else "FAIL",
                    ", ".join(map(str, others)) or "none", "met" if verdict else "NOT MET"))
    text = "\n".join(lines) + "\n"
    with open(os.path.join(folder, "summary.md"), "w") as handle:
        handle.write(text)
    print(text, flush=True)
    if not verdict:
        sys.exit(1)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("target", choices=["synth", "pack", "floorplan", "pnr", "seeds",
                                           "release"])
    parser.add_argument("--seed", type=int, default=SEEDS[0])
    parser.add_argument("--threads", type=int, default=THREADS)
    parser.add_argument("--timing-allow-fail", action="store_true",
                        help="write the routed image and its report even if a clock fails")
    args = parser.parse_args()
    if args.target == "synth":
        synth()
    elif args.target == "pack":
        pack()
    elif args.target == "floorplan":
        floorplan()
    elif args.target == "pnr":
        pnr(args.seed, args.threads, args.timing_allow_fail)
    elif args.target == "seeds":
        codes = seeds()
        if any(codes):
            sys.exit(1)
    elif args.target == "release":
        release()


if __name__ == "__main__":
    main()
