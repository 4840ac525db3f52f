#!/usr/bin/env python3
"""Verilator with line coverage"""

# scripts/coverage.py puts a link to this file first on the PATH under the name verilator, so
# that every testbench runner builds with --coverage-line without a change of its own. The
# built simulator is moved aside and replaced by a wrapper that names a coverage file of its
# own, because a Verilator binary writes coverage.dat into its working folder and the runners
# share theirs.

import hashlib
import os
import shutil
import stat
import subprocess
import sys

SHIM_FOLDER = os.path.dirname(os.path.abspath(sys.argv[0]))


def real_verilator():
    for folder in os.environ.get("PATH", "").split(os.pathsep):
        if os.path.abspath(folder) == SHIM_FOLDER:
            continue
        path = os.path.join(folder, "verilator")
        if os.path.isfile(path) and os.access(path, os.X_OK):
            return path
    sys.exit("verilator_line_coverage: no verilator on the PATH besides this wrapper")


def option(args, names, default=None):
    for index, arg in enumerate(args[:-1]):
        if arg in names:
            return args[index + 1]
    return default


def testbench_off(folder):
    """Leave the testbenches uninstrumented.

    Verilator 5.046 writes C++ that does not compile for a fork in an instrumented testbench
    task."""
    config = os.path.join(folder, "testbench_off.vlt")
    with open(config, "w") as handle:
        handle.write("`verilator_config\n")
        for pattern in ("tb/*", "*/tb/*", "*/yosys/*"):
            handle.write('coverage_off -file "%s"\n' % pattern)
    return config


def main():
    args = sys.argv[1:]
    data = os.environ.get("IFAGG_COVERAGE_DIR")
    if not data:
        sys.exit("verilator_line_coverage: IFAGG_COVERAGE_DIR is not set")
    verilator = real_verilator()

    # mark the version, so that cached builds without coverage are not reused
    if "--version" in args:
        result = subprocess.run([verilator, "--version"], capture_output=True, text=True)
        print(result.stdout.strip() + " with --coverage-line on rtl/")
        return result.returncode

    if "--binary" not in args:
        os.execv(verilator, [verilator] + args)

    config = testbench_off(data)
    result = subprocess.run([verilator, "--coverage-line", config] + args)
    if result.returncode != 0:
        return result.returncode

    # move the simulator aside and leave a wrapper in its place
    top = option(args, ("--top-module", "--top"), "")
    folder = option(args, ("--Mdir", "-Mdir"), "obj_dir")
    name = option(args, ("-o",), "V" + top)
    binary = os.path.join(folder, name)
    if not os.path.isfile(binary):
        sys.exit("verilator_line_coverage: no simulator at %s" % binary)
    with open(binary, "rb") as handle:
        content = handle.read()

    # keep the wrapper of an earlier build that make found up to date
    if content.startswith(b"#!/bin/sh") and os.path.join(data, "bin").encode() in content:
        return 0
    key = hashlib.sha256(content).hexdigest()[:12]
    kept = os.path.join(data, "bin", "%s-%s" % (os.path.basename(name), key))
    os.makedirs(os.path.dirname(kept), exist_ok=True)
    shutil.move(binary, kept)
    target = os.path.join(data, "dat", os.path.basename(name))
    with open(binary, "w") as handle:
        handle.write("#!/bin/sh\n")
        handle.write('exec %s "$@" +verilator+coverage+file+%s-$$.dat\n' % (kept, target))
    os.chmod(binary, os.stat(binary).st_mode | stat.S_IXUSR | stat.S_IXGRP | stat.S_IXOTH)
    return 0


if __name__ == "__main__":
    sys.exit(main())
