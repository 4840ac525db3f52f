#!/usr/bin/env python3
"""Clock stops at low latency targets against the bound of Fixed latency, Clock stop"""

import argparse
import concurrent.futures
import json
import os
import re
import shutil
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
OUT = os.path.join(ROOT, "build", "clock-stop")
BASE_CASE = os.path.join(ROOT, "tests", "cases", "clock_loss", "case.json")

# one period of the clk_link phase, in ps
LINK_PERIOD_PS = 8138

# About 44 ticks of link delay added between frames 13 and 19, after the alignment and
# before the stop in frame 20.
DRIFT = {"drift_ppm": 23040.0, "drift_start_frames": 13, "drift_stop_frames": 19}

# group, testbench settings, stop bits, link phases, targets
GROUPS = [
    ("aligned", {"wander_ns": 0.0}, range(0, 320, 40), range(0, LINK_PERIOD_PS, 2035),
     range(1936, 2161, 8)),
    ("drift", dict(DRIFT, wander_ns=0.0), range(0, 320, 80), (0, 4069), range(1992, 2105, 8)),
]


def log(text):
    print(text, flush=True)


def run(job):
    group, settings, bit, phase, target = job
    name = f"{group}_T{target}_b{bit}_p{phase}"
    folder = os.path.join(OUT, "cases", name)
    os.makedirs(folder, exist_ok=True)
    with open(BASE_CASE) as handle:
        case = json.load(handle)
    case["faults"][0]["bit"] = bit
    case["registers"] = {"LATENCY_TARGET": target}
    case["testbench"] = dict(settings, link_phase_ps=phase)
    with open(os.path.join(folder, "case.json"), "w") as handle:
        json.dump(case, handle)

    proc = subprocess.run([sys.executable, "tb/top/run_top.py", folder], cwd=ROOT,
                          capture_output=True, text=True)
    text = proc.stdout + proc.stderr
    with open(os.path.join(OUT, name + ".log"), "w") as handle:
        handle.write(text)
    shutil.rmtree(os.path.join(ROOT, "build", "tbtop", name), ignore_errors=True)

    # the last statistics read is after the end-of-stream stop
    underflow = re.search(r"slot FIFO: \d+ overflows, (\d+) underflows", text)
    error = re.search(r"ERROR register (0x[0-9a-fA-F]+)", text)
    framing = re.findall(r"FRAMING_LOSSES\s+\S+\s+\((\d+)\)", text)
    clock = re.findall(r"CLOCK_LOSSES\s+\S+\s+\((\d+)\)", text)
    result = {"group": group, "bit": bit, "phase": phase, "target": target, "rc": proc.returncode}
    if not (underflow and error and framing and clock):
        result["unparsed"] = True
        return result
    result.update(underflows=int(underflow.group(1)), error=int(error.group(1), 16),
                  framing=int(framing[-1]), clock=int(clock[-1]))
    return result


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--jobs", type=int, default=12)
    parser.add_argument("--bound-aligned", type=int, default=2026,
                        help="highest target that may set ERROR[4] with the link at its phase at "
                             "the alignment")
    parser.add_argument("--bound-drift", type=int, default=2076,
                        help="highest target that may set ERROR[4] with the link up to 2D late")
    args = parser.parse_args()
    bounds = {"aligned": args.bound_aligned, "drift": args.bound_drift}

    shutil.rmtree(OUT, ignore_errors=True)
    os.makedirs(OUT)
    jobs = [(group, settings, bit, phase, target)
            for group, settings, bits, phases, targets in GROUPS
            for bit in bits for phase in phases for target in targets]
    log(f"clock-stop: {len(jobs)} runs of clock_loss, {args.jobs} at a time")

    # build the simulator once before the runs share it
    first = run(jobs[0])
    results = [first]
    with concurrent.futures.ThreadPoolExecutor(args.jobs) as pool:
        for done, result in enumerate(pool.map(run, jobs[1:]), start=2):
            results.append(result)
            if done % 50 == 0 or done == len(jobs):
                log(f"clock-stop: {done} of {len(jobs)} runs done")

    with open(os.path.join(OUT, "results.json"), "w") as handle:
        json.dump(results, handle, indent=1)

    problems = []
    for r in results:
        where = f"{r['group']} target {r['target']} bit {r['bit']} phase {r['phase']} ps"
        if r.get("unparsed"):
            problems.append(f"{where}: log not parsed (exit {r['rc']})")
            continue
        if r["rc"] != 0:
            problems.append(f"{where}: testbench failed (exit {r['rc']})")
        if r["framing"] != 0 or r["clock"] != 2:
            problems.append(f"{where}: FRAMING_LOSSES {r['framing']}, CLOCK_LOSSES {r['clock']}")
        if bool(r["underflows"]) != bool(r["error"] & 0x10):
            problems.append(f"{where}: {r['underflows']} underflows but ERROR 0x{r['error']:x}")
        if r["underflows"] and r["target"] > bounds[r["group"]]:
            problems.append(f"{where}: ERROR[4] above the bound of {bounds[r['group']]} ticks")

    log("group    stop bit  link phase  highest target with ERROR[4]  lowest clear target")
    for group, _, bits, phases, _ in GROUPS:
        for bit in bits:
            for phase in phases:
                runs = [r for r in results if (r["group"], r["bit"], r["phase"]) == (group, bit, phase)
                        and not r.get("unparsed")]
                set_targets = [r["target"] for r in runs if r["underflows"]]
                clear = [r["target"] for r in runs if not r["underflows"]]
                log(f"{group:8} {bit:8}  {phase:10}  {max(set_targets) if set_targets else '-':>29}"
                    f"  {min(clear) if clear else '-':>19}")
    for group, bound in bounds.items():
        hits = [r["target"] for r in results if r["group"] == group and r.get("underflows")]
        log(f"{group}: highest target with ERROR[4] {max(hits) if hits else 'none'}, bound {bound}")

    for line in problems:
        log(f"FAIL: {line}")
    log(f"clock-stop: {len(results)} runs, {len(problems)} problems")
    return 1 if problems else 0


if __name__ == "__main__":
    sys.exit(main())
