#!/usr/bin/env python3
"""Line coverage of the RTL by the unit, developer and top-level testbenches"""

import argparse
import glob
import json
import os
import re
import shutil
import subprocess
import sys
import time

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
sys.path.insert(0, os.path.join(ROOT, "tests"))
from checks import CHECKS  # noqa: E402

WORK = os.path.join(ROOT, "build", "coverage")
TARGET = 90.0
ANNOTATION = re.compile(r"^([ %~])(\d{6}) ")


def say(text):
    print(text, flush=True)


# long cases whose checks need their full length (the SLOT_GAIN reads come after the point
# where --short cuts), each under a minute
FULL_LENGTH = {"agc_auto_long", "agc_hot_long", "agc_step_long"}

# cases outside the figure, with the reason
LEFT_OUT = {"capture_full": "about 30 minutes at full length, and its read-out of the whole "
                            "buffer fails when cut"}


def runs():
    """Every CI testbench except the top-level ones, then every case folder.

    A case that CI runs is run as CI runs it. The others, such as the long forms outside CI, are
    cut with --short, which keeps a case with faults, resets or a commit at its full length."""
    selected = []
    for check in CHECKS:
        command = check["command"]
        if "tb/" not in command or "run_top.py" in command or "selftest" in command:
            continue
        selected.append((check["name"], command, check.get("timeout", 900),
                         check.get("known_miss")))
    in_ci = {}
    for check in CHECKS:
        words = check["command"].split()
        if "tb/top/run_top.py" in words:
            in_ci[words[words.index("tb/top/run_top.py") + 1]] = check
    for path in sorted(glob.glob(os.path.join(ROOT, "tests", "cases", "*", "case.json"))):
        case = os.path.basename(os.path.dirname(path))
        with open(path) as handle:
            # the timing reader's placement cases name their own top module
            if "top" in json.load(handle):
                continue
        if case in LEFT_OUT:
            say("left out: %s (%s)" % (case, LEFT_OUT[case]))
            continue
        if case in in_ci:
            command = in_ci[case]["command"]
            known_miss = in_ci[case].get("known_miss")
        elif case in FULL_LENGTH:
            command = "python3 tb/top/run_top.py %s --timeout 3600" % case
            known_miss = None
        else:
            command = "python3 tb/top/run_top.py %s --short" % case
            known_miss = None
        selected.append(("top-" + case, command, 3600, known_miss))
    return selected


def run_all(selected, shim, only):
    environment = dict(os.environ)
    environment["PATH"] = shim + os.pathsep + environment["PATH"]
    environment["IFAGG_COVERAGE_DIR"] = WORK
    data = os.path.join(WORK, "dat")
    logs = os.path.join(WORK, "logs")
    os.makedirs(logs, exist_ok=True)
    os.makedirs(data, exist_ok=True)
    for name in os.listdir(data):
        os.remove(os.path.join(data, name))

    results = []
    for index, (name, command, timeout, known_miss) in enumerate(selected, 1):
        if only and name not in only:
            continue
        say("[%d/%d] %s: %s" % (index, len(selected), name, command))
        before = set(os.listdir(data))
        started = time.time()
        log_path = os.path.join(logs, name + ".log")
        with open(log_path, "w") as log:
            try:
                result = subprocess.run(command, shell=True, cwd=ROOT, env=environment,
                                        stdout=log, stderr=subprocess.STDOUT, timeout=timeout)
                status = "pass" if result.returncode == 0 else "fail (exit %d)" % result.returncode
            except subprocess.TimeoutExpired:
                status = "fail (time-out after %d s)" % timeout
        files = len(set(os.listdir(data)) - before)
        if files == 0:
            status += ", no coverage data"
        say("    %s, %d coverage files, %.0f s, log %s"
            % (status, files, time.time() - started, os.path.relpath(log_path, ROOT)))
        results.append({"name": name, "status": status, "files": files, "known_miss": known_miss,
                        "seconds": time.time() - started})
    return results


def normalize(source, target):
    """Copy the RTL points of a coverage file, with paths relative to the repository.

    verilator_coverage writes each annotated file under its base name, so the testbench points
    are dropped to keep a testbench file from taking the name of an RTL file."""
    with open(source, "rb") as handle:
        text = handle.read()
    prefix = (ROOT + os.sep).encode()
    text = text.replace(b"\x01f\x02" + prefix, b"\x01f\x02")
    # Drop the instance path, so that a line counts once however many testbenches and
    # instances compile it
    text = re.sub(rb"\x01h\x02[^\x01']*", b"", text)
    kept = [line for line in text.splitlines(keepends=True)
            if not line.startswith(b"C ") or b"\x01f\x02rtl/" in line]
    with open(target, "wb") as handle:
        handle.write(b"".join(kept))


def merge():
    data = sorted(glob.glob(os.path.join(WORK, "dat", "*.dat")))
    if not data:
        sys.exit("FAIL: no coverage data in %s" % os.path.relpath(WORK, ROOT))
    normal = os.path.join(WORK, "normal")
    os.makedirs(normal, exist_ok=True)
    for name in os.listdir(normal):
        os.remove(os.path.join(normal, name))
    copies = []
    for path in data:
        copy = os.path.join(normal, os.path.basename(path))
        normalize(path, copy)
        copies.append(copy)
    merged = os.path.join(WORK, "merged.dat")
    annotated = os.path.join(WORK, "annotated")
    shutil.rmtree(annotated, ignore_errors=True)
    say("merge: %d coverage files" % len(copies))
    subprocess.run(["verilator_coverage", "-write", merged] + copies, cwd=ROOT, check=True,
                   stdout=subprocess.DEVNULL)
    result = subprocess.run(["verilator_coverage", "--annotate", annotated, "--annotate-min", "1",
                             "--annotate-all", merged], cwd=ROOT, capture_output=True, text=True)
    if result.returncode != 0:
        sys.exit("FAIL: verilator_coverage --annotate: " + result.stderr.strip())
    say(result.stdout.strip())
    total = re.search(r"Total coverage \((\d+/\d+)\) ([\d.]+%)", result.stdout)
    points = "%s (%s)" % total.groups() if total else ""
    return annotated, len(copies), points


def count(annotated):
    """Covered and uncovered lines of every RTL file, from the annotated copies."""
    files = {}
    sources = sorted(glob.glob(os.path.join(ROOT, "rtl", "**", "*.sv"), recursive=True))
    names = [os.path.basename(path) for path in sources]
    twins = sorted({name for name in names if names.count(name) > 1})
    if twins:
        sys.exit("FAIL: RTL files share a base name, which the annotation cannot tell apart: "
                 + ", ".join(twins))
    for source in sources:
        relative = os.path.relpath(source, ROOT)
        path = os.path.join(annotated, os.path.basename(source))
        if not os.path.exists(path):
            files[relative] = None
            continue
        covered, uncovered, partly = [], [], []
        with open(path, errors="replace") as handle:
            lines = handle.read().splitlines()
        # the annotated copy starts with one line of its own
        for number, line in enumerate(lines[1:], 1):
            match = ANNOTATION.match(line)
            if not match:
                continue
            if match.group(1) == "%":
                uncovered.append(number)
            else:
                covered.append(number)
            if match.group(1) == "~":
                partly.append(number)
        files[relative] = (covered, uncovered, partly)
    return files


def ranges(numbers):
    parts = []
    start = previous = None
    for number in numbers:
        if previous is not None and number == previous + 1:
            previous = number
            continue
        if start is not None:
            parts.append(str(start) if start == previous else "%d-%d" % (start, previous))
        start = previous = number
    if start is not None:
        parts.append(str(start) if start == previous else "%d-%d" % (start, previous))
    return ", ".join(parts)


def commit():
    head = subprocess.run(["git", "rev-parse", "--short", "HEAD"], cwd=ROOT, capture_output=True,
                          text=True).stdout.strip()
    dirty = subprocess.run(["git", "status", "--porcelain", "--untracked-files=no", "--", "rtl",
                            "tb", "tests", "scripts", "model"], cwd=ROOT, capture_output=True,
                           text=True).stdout.strip()
    return head + (" with local changes to the sources" if dirty else "")


def report(files, results, data_files, points, path):
    total_covered = sum(len(v[0]) for v in files.values() if v)
    total = sum(len(v[0]) + len(v[1]) for v in files.values() if v)
    figure = 100.0 * total_covered / total if total else 0.0
    missing = sorted(name for name, value in files.items() if value is None)

    units = {}
    for name, value in files.items():
        unit = os.path.dirname(name) or "rtl"
        covered, all_lines = units.get(unit, (0, 0))
        if value:
            covered, all_lines = covered + len(value[0]), all_lines + len(value[0]) + len(value[1])
        units[unit] = (covered, all_lines)

    lines = []
    lines.append("# Line coverage of the RTL")
    lines.append("")
    lines.append("Generated by `scripts/coverage.py` (`make coverage`) at commit %s. Do not edit."
                 % commit())
    lines.append("")
    status = "met" if figure >= TARGET else "missed"
    lines.append("%d of %d RTL lines are covered, %.1f%% against the target of %.0f%% (%s). "
                 "A line counts when `verilator_coverage --annotate-min 1` gives it a count, and "
                 "it is covered unless it is marked `%%`. A line marked `~` ran, but a branch that "
                 "starts on it did not, and it counts as covered. Verilator puts no point on "
                 "continuous assignments and declarations. A function that is called only at "
                 "elaboration, for a parameter, has no count at run time and shows as uncovered. "
                 "The figure merges %d coverage files from the runs below."
                 % (total_covered, total, figure, TARGET, status, data_files))
    lines.append("")
    if missing:
        lines.append("These files hold no line with a coverage point: %s." % ", ".join(missing))
        lines.append("")
    partly_total = sum(len(v[2]) for v in files.values() if v)
    strict = 100.0 * (total_covered - partly_total) / total if total else 0.0
    lines.append("Counted strictly, with the %d partly covered lines as missed, the figure is "
                 "%.1f%%." % (partly_total, strict))
    if points:
        lines[-1] += " verilator_coverage counts %s of the coverage points themselves." % points
    lines.append("")
    for case, reason in sorted(LEFT_OUT.items()):
        lines.append("Case `%s` is left out of the figure: %s." % (case, reason))
        lines.append("")
    lines.append("| Run | Result | Coverage files | Seconds |")
    lines.append("|---|---|---|---|")
    for item in results:
        result = item["status"]
        if item["known_miss"] and result != "pass":
            result += " (known miss)"
        lines.append("| %s | %s | %d | %.0f |" % (item["name"], result, item["files"],
                                                  item["seconds"]))
    lines.append("")
    lines.append("## By unit")
    lines.append("")
    lines.append("| Unit | Lines | Covered | Percent |")
    lines.append("|---|---|---|---|")
    for unit, (covered, all_lines) in sorted(units.items()):
        percent = 100.0 * covered / all_lines if all_lines else 0.0
        lines.append("| %s | %d | %d | %.1f |" % (unit, all_lines, covered, percent))
    lines.append("")
    below = [u for u, (c, a) in sorted(units.items()) if not a or 100.0 * c / a < TARGET]
    if below:
        lines.append("Units below %.0f%%: %s." % (TARGET, ", ".join(below)))
        lines.append("")
    lines.append("## Uncovered lines")
    lines.append("")
    lines.append("| File | Lines | Covered | Uncovered lines | Partly covered lines |")
    lines.append("|---|---|---|---|---|")
    for name, value in sorted(files.items()):
        if value is None:
            lines.append("| %s | 0 | 0 | no coverage point | |" % name)
            continue
        covered, uncovered, partly = value
        lines.append("| %s | %d | %d | %s | %s |" % (name, len(covered) + len(uncovered),
                                                     len(covered), ranges(uncovered) or "none",
                                                     ranges(partly) or "none"))
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    return figure, missing


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--only", nargs="*", default=[], help="run only these runs")
    parser.add_argument("--report-only", action="store_true",
                        help="merge the coverage files of the last run without running again")
    parser.add_argument("--output", default=os.path.join(ROOT, "runs", "coverage.md"))
    args = parser.parse_args()

    # put the coverage wrapper first on the PATH under the name verilator
    shim = os.path.join(WORK, "path")
    os.makedirs(shim, exist_ok=True)
    link = os.path.join(shim, "verilator")
    if os.path.lexists(link):
        os.remove(link)
    os.symlink(os.path.join(ROOT, "scripts", "verilator_line_coverage.py"), link)

    selected = runs()
    if args.report_only:
        results = []
    else:
        results = run_all(selected, shim, set(args.only))
    annotated, data_files, points = merge()
    files = count(annotated)
    figure, missing = report(files, results, data_files, points, args.output)
    say("coverage: %.1f%% of the RTL lines, summary in %s" % (figure, os.path.relpath(args.output,
                                                                                   ROOT)))

    failed = [r["name"] for r in results if r["status"] != "pass" and not r["known_miss"]]
    failed += [r["name"] for r in results if r["files"] == 0 and r["name"] not in failed]
    for name in failed:
        say("FAIL: run %s" % name)
    if missing:
        say("note: no coverage point in " + ", ".join(missing))
    if figure < TARGET:
        say("FAIL: line coverage %.1f%% is below %.0f%%" % (figure, TARGET))

    # A file that no run compiled holds no point, so a partial run cannot give the figure
    partial = bool(args.only) or args.report_only
    if partial:
        say("FAIL: --only and --report-only give no release figure")
    return 1 if failed or figure < TARGET or partial else 0


if __name__ == "__main__":
    sys.exit(main())
