# Build and run functions for the unit testbenches
import argparse
import hashlib
import os
import re
import shutil
import subprocess
import sys
import threading
import time

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
INCLUDE = os.path.dirname(os.path.abspath(__file__))
if ROOT not in sys.path:
    sys.path.insert(0, ROOT)

VERILATOR_FLAGS = ["--binary", "--timing", "-O2", "-Wno-lint", "-Wno-style", "-Wno-TIMESCALEMOD",
                   "-j", "4"]
RESULT_LINE = re.compile(r"^(\d+) passed, (\d+) failed$")


def arguments(unit, description, options=()):
    parser = argparse.ArgumentParser(description=description)
    for flag, settings in options:
        parser.add_argument(flag, **settings)
    parser.add_argument("--rtl", default=os.path.join(ROOT, "rtl"),
                        help="RTL folder to test (default: the repository's rtl/)")
    parser.add_argument("--build", default=os.path.join(ROOT, "build", "unit", unit),
                        help="folder for vectors, objects and logs")
    parser.add_argument("--seed", type=int, default=1)
    return parser.parse_args()


def say(text):
    print(text, flush=True)


def fail(text):
    say("FAIL: " + text)
    sys.exit(1)


def tool_version():
    if shutil.which("verilator") is None:
        fail("verilator is not on the PATH")
    result = subprocess.run(["verilator", "--version"], capture_output=True, text=True)
    if result.returncode != 0:
        fail("verilator --version failed")
    return result.stdout.strip()


def build(build_dir, top, sources, libraries=(), flags=()):
    """Compile with Verilator once per distinct content of the sources and library folders."""
    for path in sources:
        if not os.path.isfile(path):
            fail(f"missing source {path}")
    for folder in libraries:
        if not os.path.isdir(folder):
            fail(f"missing RTL folder {folder}")
    flags = list(flags) + [item for folder in libraries for item in ("-y", folder)] + [f"-I{INCLUDE}"]
    library_files = sorted(os.path.join(folder, name) for folder in libraries
                           for name in os.listdir(folder) if name.endswith(".sv"))
    library_files += sorted(os.path.join(INCLUDE, name) for name in os.listdir(INCLUDE) if name.endswith(".svh"))
    digest = hashlib.sha256()
    digest.update(tool_version().encode())
    digest.update(" ".join(VERILATOR_FLAGS + list(flags) + [top]).encode())
    for path in list(sources) + library_files:
        digest.update(os.path.basename(path).encode())
        with open(path, "rb") as handle:
            digest.update(handle.read())
    key = digest.hexdigest()[:16]
    obj_dir = os.path.join(build_dir, f"obj-{key}")
    binary = os.path.join(obj_dir, top)
    if os.path.isfile(binary):
        say(f"build: {top} is up to date ({key})")
        return binary

    say(f"build: compiling {top} ({key}) with {tool_version()}")
    started = time.time()
    os.makedirs(obj_dir, exist_ok=True)
    log_path = os.path.join(build_dir, f"{top}.build.log")
    command = ["verilator"] + VERILATOR_FLAGS + list(flags) + ["--top-module", top, "--Mdir", obj_dir,
                                                               "-o", top] + list(sources)
    with open(log_path, "w") as log:
        result = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT, cwd=build_dir)
    if result.returncode != 0 or not os.path.isfile(binary):
        with open(log_path) as log:
            say("".join(log.readlines()[-30:]))
        shutil.rmtree(obj_dir, ignore_errors=True)
        fail(f"build of {top} failed, see {log_path}")
    say(f"build: done in {time.time() - started:.0f} s")
    return binary


def run(binary, args, log_path, timeout):
    """Run a testbench, echo its output, and return its passed and failed counts."""
    started = time.time()
    say(f"run: {os.path.basename(binary)} {' '.join(args)}")
    lines = []
    try:
        process = subprocess.Popen([binary] + list(args), stdout=subprocess.PIPE,
                                   stderr=subprocess.STDOUT, text=True)
    except OSError as error:
        fail(f"cannot run {binary}: {error}")

    # Kill the testbench at the time limit, because a hung one prints nothing
    timer = threading.Timer(timeout, process.kill)
    timer.start()
    with open(log_path, "w") as log:
        for line in process.stdout:
            log.write(line)
            lines.append(line.rstrip("\n"))
            say("  " + line.rstrip("\n"))
    process.wait()
    timed_out = not timer.is_alive()
    timer.cancel()
    if timed_out:
        fail(f"time-out after {timeout} s")
    if process.returncode != 0:
        fail(f"testbench exited with status {process.returncode}")
    results = [RESULT_LINE.match(line) for line in lines]
    results = [match for match in results if match]
    if len(results) != 1:
        fail("testbench printed no single result line")
    passed, failed = int(results[0].group(1)), int(results[0].group(2))
    say(f"run: {passed} passed, {failed} failed in {time.time() - started:.0f} s")
    return passed, failed


def finish(passed, failed):
    if passed == 0:
        fail("nothing was checked")
    if failed:
        fail(f"{failed} checks failed")
    say("PASS")
    sys.exit(0)


def hex_word(value, bits):
    return format(int(value) & ((1 << bits) - 1), "0{}x".format((bits + 3) // 4))
