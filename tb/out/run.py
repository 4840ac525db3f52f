#!/usr/bin/env python3
"""Developer benches of the output section: build with Verilator, run, sum the results."""
import argparse
import os
import re
import shutil
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
BUILD = os.path.join(ROOT, "build", "out", "tb")
RESULT = re.compile(r"^(\d+) passed, (\d+) failed$")

PACKAGES = ["rtl/ifagg_pkg.sv", "rtl/ifagg_tables_pkg.sv", "rtl/pc/pc_pkg.sv", "rtl/out/out_pkg.sv"]
BENCHES = {
    "tb_timebase": ["rtl/out/out_pkg.sv", "rtl/ctl/cdc.sv", "rtl/out/timebase.sv", "rtl/out/dac_fifo.sv",
                    "rtl/out/dac_tx.sv", "tb/out/tb_timebase.sv"],
    "tb_output": PACKAGES + ["rtl/pc/halfband_odd.sv", "rtl/out/output_chain.sv", "rtl/out/dac_fifo.sv",
                             "rtl/out/dac_tx.sv", "tb/out/tb_output.sv"],
}
# the benches use plain delays and wide test arithmetic; the RTL itself is linted with -Wall
# vectors with a ramp of 64 steps, and the edges after which RAMP_STEP changes, counted from the
# first cycle of the ramp
STEP_SEED = 1
STEP_OFFSETS = [-3, -2, -1, 0, 1, 2, 40]

BENCH_WAIVERS = ["-Wno-fatal", "-Wno-WIDTH", "-Wno-TIMESCALEMOD", "-Wno-ZERODLY"]


def run(command, log=None, cwd=ROOT):
    result = subprocess.run(command, cwd=cwd, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
    if log:
        with open(log, "w") as handle:
            handle.write(result.stdout)
    return result


def build(name):
    folder = os.path.join(BUILD, name)
    shutil.rmtree(folder, ignore_errors=True)
    os.makedirs(folder)
    print("building %s" % name, flush=True)
    command = ["verilator", "--binary", "--timing", "-j", "4", "--top-module", name,
               "--Mdir", os.path.join(folder, "obj"), "-o", name] + BENCH_WAIVERS + \
              [os.path.join(ROOT, f) for f in BENCHES[name]]
    result = run(command, os.path.join(folder, "build.log"))
    binary = os.path.join(folder, "obj", name)
    if result.returncode != 0 or not os.path.exists(binary):
        print(result.stdout[-3000:])
        sys.exit("error: %s did not build" % name)
    return binary


def tally(output, label):
    """Return (passed, failed) from the bench's last line; an unreadable result counts as a failure."""
    lines = [line.strip() for line in output.splitlines() if RESULT.match(line.strip())]
    if not lines:
        print("%s: no result line, counted as one failure" % label, flush=True)
        return 0, 1
    passed, failed = (int(v) for v in RESULT.match(lines[-1]).groups())
    print("%s: %d passed, %d failed" % (label, passed, failed), flush=True)
    return passed, failed


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--seeds", type=int, default=4, help="vector sets for the output bench")
    parser.add_argument("--planted", action="store_true",
                        help="also run the output bench on a stream one cycle late, which must fail")
    parser.add_argument("--aborts", action="store_true",
                        help="run only the timebase bench's aborted alignments")
    args = parser.parse_args()

    for tool in ("verilator",):
        if shutil.which(tool) is None:
            sys.exit("error: %s not found" % tool)

    total_passed = total_failed = 0

    binary = build("tb_timebase")
    if args.aborts:
        print("running tb_timebase +aborts", flush=True)
        result = run([binary, "+aborts"], os.path.join(BUILD, "tb_timebase", "run_aborts.log"))
        for line in result.stdout.splitlines():
            if line.startswith(("  abort", "aborts", "FAIL")):
                print(line, flush=True)
        passed, failed = tally(result.stdout, "tb_timebase aborts")
        failed += result.returncode != 0
        print("%d passed, %d failed" % (passed, failed), flush=True)
        sys.exit(1 if failed else 0)

    print("running tb_timebase", flush=True)
    result = run([binary], os.path.join(BUILD, "tb_timebase", "run.log"))
    passed, failed = tally(result.stdout, "tb_timebase")
    for line in result.stdout.splitlines():
        if line.startswith(("build ", "latency error", "low target", "drift ", "realignment", "abort sweep", "abort after",
                                "alignments while", "timebase reset with")):
            print("  " + line, flush=True)
    total_passed += passed
    total_failed += failed + (result.returncode != 0)

    binary = build("tb_output")
    for seed in range(1, args.seeds + 1):
        vectors = os.path.join(BUILD, "vectors", "seed%d" % seed)
        result = run([sys.executable, os.path.join(ROOT, "tb", "out", "output_vectors.py"),
                      "--out", vectors, "--seed", str(seed)])
        if result.returncode != 0:
            print(result.stdout)
            total_failed += 1
            continue
        print("  " + result.stdout.strip(), flush=True)
        result = run([binary, "+dir=" + vectors, "+verilator+seed+%d" % seed],
                     os.path.join(BUILD, "tb_output", "run_seed%d.log" % seed))
        passed, failed = tally(result.stdout, "tb_output seed %d" % seed)
        total_passed += passed
        total_failed += failed + (result.returncode != 0)

    # RAMP_STEP written while a ramp runs, from just before the ramp start to its middle
    vectors = os.path.join(BUILD, "vectors", "seed%d" % STEP_SEED)
    with open(os.path.join(vectors, "settings.txt")) as handle:
        step = int(handle.read().split()[1])
    result = run([binary, "+dir=" + vectors], os.path.join(BUILD, "tb_output", "run_step_base.log"))
    start = re.search(r"ramp rising from dp cycle (-?\d+)", result.stdout)
    if step >= 4096 or start is None or int(start.group(1)) < 0:
        print("ramp step change: seed %d gives no ramp to change (step %d), counted as a failure"
              % (STEP_SEED, step), flush=True)
        total_failed += 1
    else:
        first = int(start.group(1))
        for offset in STEP_OFFSETS:
            label = "tb_output, step %d to %d after dp cycle %d (ramp from %d)" % (
                step, 3 * step + 7, first + offset, first)
            result = run([binary, "+dir=" + vectors,
                          "+step_change=%d,%d" % (first + offset, 3 * step + 7)],
                         os.path.join(BUILD, "tb_output", "run_step%+d.log" % offset))
            passed, failed = tally(result.stdout, label)
            total_passed += passed
            total_failed += failed + (result.returncode != 0)

    # sample 0 missing, once with the alignment lasting and once with it ended before sample 0
    vectors = os.path.join(BUILD, "vectors", "seed1")
    for label, extra in (("sample 0 missing, alignment lasting", []),
                         ("sample 0 missing, alignment ended 3 cycles after dp_start", ["+end=3"])):
        print("running tb_output, %s" % label, flush=True)
        result = run([binary, "+dir=" + vectors, "+gap=20"] + extra,
                     os.path.join(BUILD, "tb_output", "run_gap%s.log" % ("_end" if extra else "")))
        passed, failed = tally(result.stdout, "tb_output, %s" % label)
        total_passed += passed
        total_failed += failed + (result.returncode != 0)

    if args.planted:
        vectors = os.path.join(BUILD, "vectors", "seed1")
        result = run([binary, "+dir=" + vectors, "+shift=1"],
                     os.path.join(BUILD, "tb_output", "run_planted.log"))
        passed, failed = tally(result.stdout, "tb_output, stream one cycle late")
        if failed > 0:
            print("planted fault caught", flush=True)
            total_passed += 1
        else:
            print("planted fault missed", flush=True)
            total_failed += 1

    print("%d passed, %d failed" % (total_passed, total_failed), flush=True)
    sys.exit(1 if total_failed else 0)


if __name__ == "__main__":
    main()
