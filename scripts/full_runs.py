#!/usr/bin/env python3
"""Full-length top-level runs"""

import argparse
import json
import os
import re
import subprocess
import sys
import time

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
WORK = os.path.join(ROOT, "build", "full")
TICK_US = 1.0 / 491.52
COMPARED = re.compile(r"pass: (.+?): (\d+) samples compared, 0 mismatches")
FIFO = re.compile(r"^slot FIFO: (\d+) overflows, (\d+) underflows$")
SUMMARY = re.compile(r"^(\d+) passed, (\d+) failed$")
ALARM = re.compile(r"status\[3\] alarm ([01])$")
STREAM_END = "link stream ended"
ERROR = re.compile(r"ERROR register 0x([0-9a-fA-F]+)")
CLIPS = re.compile(r"(?:pass|FAIL): (CLIP_EVEN|CLIP_ODD) reads (\d+), model (\d+)$")


def say(text):
    print(text, flush=True)


def run_case(folder, timeout, rtl):
    case = os.path.basename(os.path.normpath(folder))
    log_path = os.path.join(WORK, case + ".log")
    command = [sys.executable, os.path.join(ROOT, "tb", "top", "run_top.py"), folder,
               "--timeout", str(timeout)]
    if rtl:
        command += ["--rtl", os.path.abspath(rtl)]
    say(f"{case}: {' '.join(command[1:])}, log {os.path.relpath(log_path, ROOT)}")
    started = time.time()
    with open(log_path, "w") as log:
        result = subprocess.run(command, cwd=ROOT, stdout=log, stderr=subprocess.STDOUT)
    seconds = time.time() - started
    with open(log_path, errors="replace") as handle:
        lines = [line.rstrip("\n") for line in handle]

    summary = [SUMMARY.match(line.strip()) for line in lines]
    summary = [m for m in summary if m]
    fifo = [FIFO.match(line.strip()) for line in lines]
    fifo = [m for m in fifo if m]
    compared = sum(int(m.group(2)) for m in (COMPARED.search(line) for line in lines) if m)
    # alarm pin edges before and after the end of the stream, which stops the link clock
    ended = next((n for n, line in enumerate(lines) if STREAM_END in line), len(lines))
    alarm = [m.group(1) for m in (ALARM.search(line.strip()) for line in lines) if m]
    alarm_before = [m.group(1) for m in (ALARM.search(line.strip()) for line in lines[:ended]) if m]
    alarm_after = [m.group(1) for m in (ALARM.search(line.strip()) for line in lines[ended:]) if m]
    error = [int(m.group(1), 16) for m in (ERROR.search(line) for line in lines) if m]
    clips = {m.group(1): (int(m.group(2)), int(m.group(3)))
             for m in (CLIPS.search(line.strip()) for line in lines) if m}
    meta_path = os.path.join(ROOT, "build", "tbtop", case, "meta.json")
    meta = json.load(open(meta_path)) if os.path.exists(meta_path) else None

    problems = []
    if result.returncode != 0:
        problems.append(f"run_top exit {result.returncode}")
    if len(summary) != 1:
        problems.append(f"{len(summary)} summary lines")
    if len(fifo) != 1:
        problems.append("no slot FIFO count")
    if meta is None:
        problems.append("no meta.json")
    # the testbench prints status[3] at time 0 and on every edge
    if not alarm:
        problems.append("no status[3] line")
    if len(error) != 1:
        problems.append(f"{len(error)} ERROR register lines")

    # a case with the statistics setting must show both clip counters against the model
    case_path = folder if os.path.isdir(folder) else os.path.join(ROOT, "tests", "cases", folder)
    with open(os.path.join(case_path, "case.json")) as handle:
        statistics = json.load(handle).get("testbench", {}).get("statistics", False)
    if statistics and set(clips) != {"CLIP_EVEN", "CLIP_ODD"}:
        problems.append("no CLIP_EVEN and CLIP_ODD comparison")
    overflows = int(fifo[0].group(1)) if fifo else -1
    underflows = int(fifo[0].group(2)) if fifo else -1

    # Only a case without faults and resets must keep its slot FIFO clean
    clean = meta is not None and not meta["losses"] and "reset " not in open(
        os.path.join(ROOT, "build", "tbtop", case, "plan.txt")).read()
    if clean and (overflows != 0 or underflows != 0):
        problems.append(f"slot FIFO {overflows} overflows, {underflows} underflows")

    # A clean case must not raise the alarm while the stream runs. The output ramps down after
    # the end of the stream, and the pin must then rise and stay high.
    rises = alarm_before.count("1")
    if clean and rises:
        problems.append(f"status[3] alarm rose {rises} time" + ("s" if rises != 1 else "")
                        + " before the end of the stream")
    if ended == len(lines):
        problems.append("no end of the stream in the log")
    elif clean and (not alarm_after or alarm_after[-1] != "1"):
        problems.append("status[3] alarm not high after the end of the stream")
    # ERROR[7:4] holds a slot FIFO overflow, a late or out-of-order datapath step, the DAC
    # FIFO's lap tag error and a slot FIFO underflow, none of which a clean case may leave
    faults = (error[0] >> 4) & 0xF if error else 0
    if clean and faults:
        problems.append(f"ERROR[7:4] reads {faults:04b}")
    record = {
        "case": case,
        "result": "pass" if not problems else "FAIL: " + ", ".join(problems),
        "link_us": meta["link_ticks"] * TICK_US if meta else 0.0,
        "dac_samples": sum(s["dac_samples"] for s in meta["segments"]) if meta else 0,
        "compared": compared,
        "overflows": overflows,
        "underflows": underflows,
        "fifo_judged": clean,
        "alarm_rises": rises,
        "alarm_after": "high" if alarm_after and alarm_after[-1] == "1" else "not high",
        "error": error[0] if error else None,
        "clips": clips,
        "checks": summary[0].group(0) if summary else "none",
        "seconds": seconds,
    }
    say(f"{case}: {record['result']}, {record['link_us']:.0f} us of link, {compared} DAC samples "
        f"compared, slot FIFO {overflows} overflows and {underflows} underflows, "
        f"status[3] alarm {rises} rises before the end of the stream, "
        f"{'high' if alarm_after and alarm_after[-1] == '1' else 'not high'} after it, ERROR "
        f"{'0x%x' % error[0] if error else 'not read'}, {seconds:.0f} s")
    return record


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("cases", nargs="+", help="case names in tests/cases, or case folders")
    parser.add_argument("--timeout", type=int, default=10800, help="wall-clock limit per case")
    parser.add_argument("--rtl", help="RTL folder to test instead of rtl/, a copy with a planted "
                                      "bug for example")
    args = parser.parse_args()
    os.makedirs(WORK, exist_ok=True)

    records = [run_case(case, args.timeout, args.rtl) for case in args.cases]
    commit = subprocess.run(["git", "rev-parse", "--short", "HEAD"], cwd=ROOT,
                            capture_output=True, text=True).stdout.strip()
    lines = [f"Full-length runs at commit {commit}, written by scripts/full_runs.py", "",
             "| Case | Result | Link (us) | DAC samples | Compared | FIFO over/under | "
             "Alarm rises in the stream | ERROR | "
             "CLIP_EVEN/CLIP_ODD (model) | Checks | Wall (s) |",
             "|---|---|---|---|---|---|---|---|---|---|---|"]
    for r in records:
        judged = "" if r["fifo_judged"] else " (not judged)"
        fifo = f"{r['overflows']}/{r['underflows']}" + judged
        clips = "not read"
        if r["clips"]:
            even = r["clips"].get("CLIP_EVEN", ("-", "-"))
            odd = r["clips"].get("CLIP_ODD", ("-", "-"))
            clips = f"{even[0]}/{odd[0]} ({even[1]}/{odd[1]})"
        lines.append(f"| {r['case']} | {r['result']} | {r['link_us']:.0f} | {r['dac_samples']} | "
                     f"{r['compared']} | {fifo} | {r['alarm_rises']}, {r['alarm_after']} after the end | "
                     f"{'0x%x' % r['error'] if r['error'] is not None else 'not read'} | {clips} | "
                     f"{r['checks']} | {r['seconds']:.0f} |")
    summary_path = os.path.join(WORK, "summary.md")
    with open(summary_path, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    say("\n".join(lines))
    say(f"summary in {os.path.relpath(summary_path, ROOT)}")
    failed = [r["case"] for r in records if r["result"] != "pass"]
    for case in failed:
        say(f"FAIL: {case}")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
