#!/usr/bin/env python3
"""Line coverage of the RTL by the unit, developer and top-level testbenches"""

import argparse
import glob
import hashlib
import json
import os
import re
import shutil
import subprocess
import sys
import time

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
sys.path.insert(0, os.path.join(ROOT, "tests"))
sys.path.insert(0, os.path.join(ROOT, "flow"))
from checks import CHECKS  # noqa: E402
from build import rtl_files  # noqa: E402
from verilator_line_coverage import testbench_off  # noqa: E402

WORK = os.path.join(ROOT, "build", "coverage")
REFERENCE = os.path.join(WORK, "reference")
POINTS_MAIN = os.path.join(ROOT, "scripts", "coverage_points.cpp")
TARGET = 90.0

# verilator_coverage pads a count to six digits and writes a larger one in full, and it puts
# eight blanks before a line without a point
ANNOTATION = re.compile(r"^([ %~])(\d{6,}) ")
NO_POINT = " " * 8
RTL_NAME = re.compile(rb"\x01f\x02(rtl/[^\x01']*)")


def say(text):
    print(text, flush=True)


# long cases whose checks need their full length (the SLOT_GAIN and CANCEL_ENERGY reads come
# after the point where --short cuts)
FULL_LENGTH = {"agc_auto_long", "agc_hot_long", "agc_step_long", "agc_auto52_long",
               "slots52_long"}

# cases outside the figure, with the reason
LEFT_OUT = {"capture_full": "about 30 minutes at full length, and its read-out of the whole "
                            "buffer fails when cut"}

# CI checks under tb/ that simulate no RTL
NO_RTL = {"link-lock-time": "the reference model's link-up time alone"}


def runs():
    """Every CI testbench except the top-level ones, then every case folder.

    A case that CI runs is run as CI runs it. The others, such as the long forms outside CI, are
    cut with --short, which keeps a case with faults, resets or a commit at its full length."""
    selected = []
    for check in CHECKS:
        command = check["command"]
        if "tb/" not in command or "run_top.py" in command or "selftest" in command:
            continue
        if check["name"] in NO_RTL:
            say("left out: %s (%s)" % (check["name"], NO_RTL[check["name"]]))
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


def reference(sources):
    """Build the image alone with line coverage and write each of its points at count zero.

    Returns the coverage file and the RTL files that Verilator read for the build, from its own
    list of inputs."""
    models = sorted(glob.glob(os.path.join(ROOT, "tb", "ecp5", "*.sv")))
    folder = os.path.join(REFERENCE, "obj")
    data = os.path.join(REFERENCE, "points.dat")
    inputs = os.path.join(folder, "Vifagg_top__ver.d")
    os.makedirs(REFERENCE, exist_ok=True)
    config = testbench_off(REFERENCE)
    command = ["verilator", "--cc", "--exe", "--build", "--timing", "--coverage-line",
               "-Wno-fatal", "-Wno-lint", "-Wno-style", "-j", "2", "--top-module", "ifagg_top",
               "--Mdir", folder, "-o", "points",
               "-MAKEFLAGS", "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0", config]
    command += sources + models + [POINTS_MAIN]

    # reuse a build of the same sources and command
    version = subprocess.run(["verilator", "--version"], capture_output=True, text=True)
    if version.returncode != 0:
        sys.exit("FAIL: verilator --version: " + version.stderr.strip())
    sha = hashlib.sha256((version.stdout + " ".join(command)).replace(ROOT, ".").encode())
    for path in sources + models + [POINTS_MAIN, config]:
        with open(path, "rb") as handle:
            sha.update(handle.read())
    stamp = os.path.join(REFERENCE, "stamp")
    current = os.path.exists(stamp) and open(stamp).read() == sha.hexdigest()
    if current and os.path.exists(data) and os.path.exists(inputs):
        say("reference: up to date (%s)" % os.path.relpath(REFERENCE, ROOT))
    else:
        if os.path.exists(stamp):
            os.remove(stamp)
        shutil.rmtree(folder, ignore_errors=True)
        say("reference: building the image alone with line coverage")
        started = time.time()
        log_path = os.path.join(REFERENCE, "build.log")
        with open(log_path, "w") as log:
            result = subprocess.run(command, cwd=ROOT, stdout=log, stderr=subprocess.STDOUT)
        if result.returncode != 0:
            with open(log_path, errors="replace") as log:
                say("".join(log.readlines()[-30:]))
            sys.exit("FAIL: reference build, exit %d, log %s"
                     % (result.returncode, os.path.relpath(log_path, ROOT)))
        if os.path.exists(data):
            os.remove(data)
        subprocess.run([os.path.join(folder, "points"), data], cwd=REFERENCE, check=True)
        with open(stamp, "w") as handle:
            handle.write(sha.hexdigest())
        say("reference: done in %.0f s" % (time.time() - started))

    # take the RTL files from Verilator's list of what it read
    with open(inputs) as handle:
        words = handle.read().replace("\\\n", " ").split(":", 1)[-1].split()
    rtl = os.path.join(ROOT, "rtl") + os.sep
    paths = {os.path.abspath(os.path.join(folder, word)) for word in words}
    read = sorted(os.path.relpath(path, ROOT) for path in paths if path.startswith(rtl))
    if not read:
        sys.exit("FAIL: reference: no RTL file in %s" % os.path.relpath(inputs, ROOT))
    return data, read


def annotate(data, folder):
    """Annotate the RTL files of one coverage file, returning verilator_coverage's summary."""
    shutil.rmtree(folder, ignore_errors=True)
    result = subprocess.run(["verilator_coverage", "--annotate", folder, "--annotate-min", "1",
                             "--annotate-all", data], cwd=ROOT, capture_output=True, text=True)
    if result.returncode != 0:
        sys.exit("FAIL: verilator_coverage --annotate: " + result.stderr.strip())
    return result.stdout.strip()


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


def merge(reference_data):
    """Merge the runs' coverage files with the image's own points at count zero.

    Returns the annotated copies of the merge and of the image's points alone, the number of the
    runs' coverage files, verilator_coverage's point figure, and the RTL files that the runs'
    coverage files name and that the image's points name."""
    data = sorted(glob.glob(os.path.join(WORK, "dat", "*.dat")))
    if not data:
        sys.exit("FAIL: no coverage data in %s" % os.path.relpath(WORK, ROOT))
    normal = os.path.join(WORK, "normal")
    os.makedirs(normal, exist_ok=True)
    for name in os.listdir(normal):
        os.remove(os.path.join(normal, name))
    copies = []
    named = set()
    for path in data:
        copy = os.path.join(normal, os.path.basename(path))
        normalize(path, copy)
        copies.append(copy)
        with open(copy, "rb") as handle:
            named.update(name.decode() for name in RTL_NAME.findall(handle.read()))
    image = os.path.join(REFERENCE, "normal.dat")
    normalize(reference_data, image)
    with open(image, "rb") as handle:
        image_named = {name.decode() for name in RTL_NAME.findall(handle.read())}

    # annotate the image's points alone, to check the merge against them
    image_annotated = os.path.join(REFERENCE, "annotated")
    annotate(image, image_annotated)

    merged = os.path.join(WORK, "merged.dat")
    say("merge: %d coverage files and the image's points" % len(copies))
    subprocess.run(["verilator_coverage", "-write", merged] + copies + [image], cwd=ROOT,
                   check=True, stdout=subprocess.DEVNULL)
    annotated = os.path.join(WORK, "annotated")
    summary = annotate(merged, annotated)
    say(summary)
    total = re.search(r"Total coverage \((\d+/\d+)\) ([\d.]+%)", summary)
    points = "%s (%s)" % total.groups() if total else ""
    return annotated, image_annotated, len(copies), points, named, image_named


def count(annotated, sources):
    """Covered and uncovered lines of each RTL file, from the annotated copies.

    Returns them by file, None for a file without an annotated copy, and every line of a copy
    that is neither a count nor a line without a point."""
    files = {}
    unparsed = []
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

        # skip the copy's own first line
        for number, line in enumerate(lines[1:], 1):
            match = ANNOTATION.match(line)
            if not match:
                if not line.startswith(NO_POINT):
                    unparsed.append("%s:%d: %s" % (relative, number, line.rstrip()))
                continue
            if match.group(1) == "%":
                uncovered.append(number)
            else:
                covered.append(number)
            if match.group(1) == "~":
                partly.append(number)
        files[relative] = (covered, uncovered, partly)
    return files, unparsed


def gaps(files, image_files, named, image_lines):
    """Every way in which the count falls short of the image.

    An RTL file that the image's build read, or that a coverage file names, must have its own
    row, one that a coverage file names must have an annotated copy, and every line that holds
    a point in the image alone must be counted."""
    problems = []
    for name in sorted(set(image_files) | set(named)):
        if name not in files:
            problems.append("%s of the image is missing from the count" % name)
        elif files[name] is None and name in named:
            problems.append("%s holds coverage points but has no annotated copy" % name)
    for name, value in sorted(image_lines.items()):
        if not value:
            continue
        counted = set(files[name][0] + files[name][1]) if files.get(name) else set()
        lost = sorted(set(value[0] + value[1]) - counted)
        if lost:
            problems.append("%s: lines %s hold a point in the image but are not counted"
                            % (name, ranges(lost)))
    return problems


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


def report(files, results, data_files, points, path, untested, problems, seconds):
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
    if problems:
        status += ", but the count is incomplete and the figure does not stand"
    lines.append("%d of %d RTL lines are covered, %.1f%% against the target of %.0f%% (%s). "
                 "A line counts when `verilator_coverage --annotate-min 1` gives it a count, and "
                 "it is covered unless it is marked `%%`. A line marked `~` ran, but a branch that "
                 "starts on it did not, and it counts as covered. Verilator puts no point on "
                 "continuous assignments and declarations. A function that is called only at "
                 "elaboration, for a parameter, has no count at run time and shows as uncovered. "
                 "The figure merges %d coverage files from the runs below."
                 % (total_covered, total, figure, TARGET, status, data_files))
    lines.append("")
    lines.append("The count takes in the %d RTL files that synthesis of the image reads "
                 "(`rtl_files()` in `flow/build.py`). The image is also built alone with line "
                 "coverage (`scripts/coverage_points.cpp`), and its points are merged at count "
                 "zero, so that a line of the image that no run reaches counts as uncovered. "
                 "A count longer than six digits is read in full, and the run fails on any "
                 "annotated line that it cannot read, on an RTL file of the image without a "
                 "row, and on a line with a point in the image that is not counted."
                 % len(files))
    lines.append("")
    for problem in problems:
        lines.append("- Incomplete: %s." % problem)
    if problems:
        lines.append("")
    if missing:
        lines.append("These files hold no line with a coverage point: %s." % ", ".join(missing))
        lines.append("")
    if untested:
        lines.append("No run compiles these files, so each of their lines counts as uncovered: "
                     "%s." % ", ".join(untested))
    else:
        lines.append("Every file of the image with a coverage point is compiled by at least one "
                     "run.")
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
    if results:
        lines.append("The runs took %.0f s in all." % seconds)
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
    low = []
    for name, value in sorted(files.items()):
        if value and value[0] + value[1]:
            covered, all_lines = len(value[0]), len(value[0]) + len(value[1])
            if 100.0 * covered / all_lines < TARGET:
                low.append("%s (%d of %d, %.1f%%)" % (name, covered, all_lines,
                                                      100.0 * covered / all_lines))
    if low:
        lines.append("Files below %.0f%%: %s." % (TARGET, ", ".join(low)))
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
        cell = ranges(uncovered) or "none"
        if name in untested:
            cell += " (compiled by no run)"
        lines.append("| %s | %d | %d | %s | %s |" % (name, len(covered) + len(uncovered),
                                                     len(covered), cell,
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

    started = time.time()
    selected = runs()
    if args.report_only:
        results = []
    else:
        results = run_all(selected, shim, set(args.only))
    seconds = time.time() - started

    # count every file that synthesis of the image reads
    sources = rtl_files()
    reference_data, image_files = reference(sources)
    annotated, image_annotated, data_files, points, named, image_named = merge(reference_data)
    files, unparsed = count(annotated, sources)
    image_lines, image_unparsed = count(image_annotated, sources)
    problems = ["%d annotated lines could not be read, the first %s"
                % (len(found), found[0].split(": ", 1)[0])
                for found in (unparsed, image_unparsed) if found]
    problems += gaps(files, image_files, named | image_named, image_lines)
    untested = sorted(image_named - named)

    figure, missing = report(files, results, data_files, points, args.output, untested,
                             problems, seconds)
    say("coverage: %.1f%% of the RTL lines, summary in %s" % (figure, os.path.relpath(args.output,
                                                                                   ROOT)))
    for line in (unparsed + image_unparsed)[:10]:
        say("unparsed: " + line)
    for problem in problems:
        say("FAIL: " + problem)
    for name in untested:
        say("note: no run compiles %s" % name)

    failed = [r["name"] for r in results if r["status"] != "pass" and not r["known_miss"]]
    # a known miss that stops on an assertion writes no coverage data, which its miss explains
    failed += [r["name"] for r in results if r["files"] == 0 and not r["known_miss"]
               and r["name"] not in failed]
    for name in failed:
        say("FAIL: run %s" % name)
    if missing:
        say("note: no coverage point in " + ", ".join(missing))
    if figure < TARGET:
        say("FAIL: line coverage %.1f%% is below %.0f%%" % (figure, TARGET))

    # Neither a subset of the runs nor the data of an earlier run stands for the head
    partial = bool(args.only) or args.report_only
    if partial:
        say("FAIL: --only and --report-only give no release figure")
    return 1 if failed or problems or figure < TARGET or partial else 0


if __name__ == "__main__":
    sys.exit(main())
