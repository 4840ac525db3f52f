#!/usr/bin/env python3
"""Plant each bug of the table in a copy and require a check to catch it"""

import json
import os
import shutil
import subprocess
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
ROOT = os.path.dirname(os.path.dirname(HERE))
sys.path.insert(0, os.path.dirname(HERE))
from checks import CHECKS  # noqa: E402

COPY_DIRS = ["rtl", "tb", "model", "constraints", "flow", "scripts", "tests", "doc"]


def make_copy(folder):
    if os.path.exists(folder):
        shutil.rmtree(folder)
    os.makedirs(folder)
    for name in COPY_DIRS:
        if os.path.exists(os.path.join(ROOT, name)):
            shutil.copytree(os.path.join(ROOT, name), os.path.join(folder, name),
                            ignore=shutil.ignore_patterns("__pycache__"))
    os.makedirs(os.path.join(folder, "build"))


def run_check(check, folder):
    log = os.path.join(folder, "build", check["name"] + ".log")
    with open(log, "w") as handle:
        try:
            result = subprocess.run(check["command"], shell=True, cwd=folder, stdout=handle,
                                    stderr=subprocess.STDOUT, timeout=check.get("timeout", 600))
            return result.returncode == 0
        except subprocess.TimeoutExpired:
            return False


def main():
    table = json.load(open(os.path.join(HERE, "table.json")))
    commands = {c["name"]: c for c in CHECKS}
    missed = 0

    # the checks must pass on an unchanged copy, or a catch would mean nothing
    baseline = os.path.join(ROOT, "build", "mutation", "baseline")
    make_copy(baseline)
    names = sorted({name for row in table for name in row["checks"]})
    for name in names:
        if name not in commands:
            print("error: no check named %s" % name)
            return 1
        ok = run_check(commands[name], baseline)
        print("baseline %s: %s" % (name, "pass" if ok else "FAIL"), flush=True)
        if not ok:
            return 1
    for row in table:
        print("%s: %s in %s line %d" % (row["id"], row["operator"], row["file"], row["line"]),
              flush=True)
        folder = os.path.join(ROOT, "build", "mutation", row["id"])
        make_copy(folder)
        path = os.path.join(folder, row["file"])
        with open(path) as handle:
            lines = handle.read().splitlines(keepends=True)
        matches = [i for i, line in enumerate(lines) if line.rstrip("\n") == row["original"]]
        if len(matches) != 1:
            print("    error: the original line is found %d times" % len(matches))
            missed += 1
            continue
        lines[matches[0]] = row["mutated"] + "\n"
        with open(path, "w") as handle:
            handle.writelines(lines)

        caught = []
        for name in row["checks"]:
            failed = not run_check(commands[name], folder)
            print("    %s: %s" % (name, "caught" if failed else "not caught"), flush=True)
            if failed:
                caught.append(name)
        if not caught:
            missed += 1
    print("%d planted, %d caught" % (len(table), len(table) - missed))
    return 1 if missed else 0


if __name__ == "__main__":
    sys.exit(main())
