#!/usr/bin/env python3
"""CI check runner"""

import argparse
import os
import subprocess
import sys
import threading
import time

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from checks import CHECKS  # noqa: E402

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
LOG_DIR = os.path.join(ROOT, "build", "ci")

# Checks run side by side. Each Verilator build uses four jobs, so five checks at once keep a
# 15-core machine busy without starving the synthesis, which starts first because it is longest.
DEFAULT_JOBS = 5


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


class Scheduler:
    """Start checks in list order, longest first among those ready, as slots free up."""

    def __init__(self, checks, jobs):
        self.checks = checks
        self.jobs = jobs
        self.names = {c["name"] for c in checks}
        self.done = {}
        self.running = set()
        self.lock = threading.Condition()
        self.started = 0

    def ready(self):
        waiting = [c for c in self.checks
                   if c["name"] not in self.done and c["name"] not in self.running]
        free = [c for c in waiting
                if all(d in self.done or d not in self.names for d in c.get("after", []))]
        return sorted(free, key=lambda c: -c.get("weight", 0))

    def worker(self):
        while True:
            with self.lock:
                while True:
                    if len(self.done) == len(self.checks):
                        return
                    candidates = self.ready()
                    if candidates:
                        check = candidates[0]
                        self.running.add(check["name"])
                        self.started += 1
                        print("[start %d/%d] %s" % (self.started, len(self.checks),
                                                    check["name"]), flush=True)
                        break
                    self.lock.wait()
            status, seconds, log_path = run_check(check)
            with self.lock:
                self.running.discard(check["name"])
                self.done[check["name"]] = (status, seconds, log_path)
                print("[done %d/%d] %s: %s in %.0f s, log %s"
                      % (len(self.done), len(self.checks), check["name"], status, seconds,
                         os.path.relpath(log_path, ROOT)), flush=True)
                if status != "pass":
                    print(tail(log_path), flush=True)
                self.lock.notify_all()

    def run(self):
        threads = [threading.Thread(target=self.worker) for _ in range(self.jobs)]
        for thread in threads:
            thread.start()
        for thread in threads:
            thread.join()
        return self.done


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("names", nargs="*", help="run only these checks")
    parser.add_argument("--jobs", type=int,
                        default=int(os.environ.get("CI_JOBS", DEFAULT_JOBS)),
                        help="checks run side by side (default %d)" % DEFAULT_JOBS)
    args = parser.parse_args()
    os.makedirs(LOG_DIR, exist_ok=True)

    selected = [c for c in CHECKS if not args.names or c["name"] in args.names]
    unknown = set(args.names) - {c["name"] for c in CHECKS}
    if unknown:
        print("unknown checks: " + ", ".join(sorted(unknown)))
        return 2
    if args.jobs < 1:
        print("--jobs must be at least 1")
        return 2

    start = time.time()
    results = Scheduler(selected, args.jobs).run()

    passed, failed, misses = [], [], []
    for check in selected:
        status = results[check["name"]][0]
        if status == "pass":
            passed.append(check["name"])
        elif check.get("known_miss"):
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
    print("%d passed, %d failed in %.0f s" % (len(passed), len(failed), time.time() - start))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
