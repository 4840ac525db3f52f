#!/usr/bin/env python3
"""CI check runner"""

import argparse
import os
import subprocess
import sys
import time

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from checks import CHECKS  # noqa: E402

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
LOG_DIR = os.path.join(ROOT, "build", "ci")


def run_check(check):
    log_path = os.path.join(LOG_DIR, check["name"] + ".log")
    start = time.time()
    with open(log_path, "w") as log:
        try:
            result = subprocess.run(check["command"], shell=True, cwd=ROOT, stdout=log,
                                    stderr=subprocess.STDOUT, timeout=check.get("timeout", 600))
            status = "pass" if result.returncode == 0 else "fail (exit %d)" % result.returncode
        except subprocess.TimeoutExpired:
            status = "fail (time-out after %d s)" % check.get("timeout", 600)
    return status, time.time() - start, log_path


def tail(path, lines=25):
    with open(path, errors="replace") as handle:
        return "".join(handle.readlines()[-lines:])


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("names", nargs="*", help="run only these checks")
    args = parser.parse_args()
    os.makedirs(LOG_DIR, exist_ok=True)

    selected = [c for c in CHECKS if not args.names or c["name"] in args.names]
    unknown = set(args.names) - {c["name"] for c in CHECKS}
    if unknown:
        print("unknown checks: " + ", ".join(sorted(unknown)))
        return 2

    passed, failed, misses = [], [], []
    for index, check in enumerate(selected, 1):
        print("[%d/%d] %s ..." % (index, len(selected), check["name"]), flush=True)
        status, seconds, log_path = run_check(check)
        print("    %s in %.0f s, log %s" % (status, seconds, os.path.relpath(log_path, ROOT)),
              flush=True)
        if status == "pass":
            passed.append(check["name"])
            continue
        print(tail(log_path), flush=True)
        if check.get("known_miss"):
            misses.append((check["name"], check["known_miss"]))
        else:
            failed.append(check["name"])

    print()
    for name, reason in misses:
        print("known miss: %s (%s)" % (name, reason))
    for name in failed:
        print("FAILED: %s" % name)
    if misses:
        print("%d known misses, listed in the README" % len(misses))
    print("%d passed, %d failed" % (len(passed), len(failed)))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
