#!/usr/bin/env python3
"""Four-state run of the image in Icarus"""

import argparse
import glob
import hashlib
import os
import re
import subprocess
import sys
import threading
import time

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
HERE = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, os.path.join(ROOT, "tb", "top"))
sys.path.insert(0, os.path.join(ROOT, "flow"))

import build as image_build  # noqa: E402
import config_spi  # noqa: E402
import run_top  # noqa: E402

BUILD = os.path.join(ROOT, "build", "fourstate")
SUMMARY = re.compile(r"^(\d+) passed, (\d+) failed$")


def log(text):
    print(text, flush=True)


def digest(paths, extra=""):
    sha = hashlib.sha256(extra.encode())
    for path in paths:
        sha.update(os.path.relpath(path, ROOT).encode())
        with open(path, "rb") as handle:
            sha.update(handle.read())
    return sha.hexdigest()


def elaborate(rtl_files):
    """The RTL as plain Verilog, elaborated by read_slang as the image build does."""
    target = os.path.join(BUILD, "ifagg_rtl.v")
    sources = " ".join(os.path.relpath(f, ROOT) for f in rtl_files)
    commands = (f"read_slang --top ifagg_top --empty-blackboxes {image_build.cell_library()} "
                f"{sources}\nhierarchy -check -top ifagg_top\nproc\nbwmuxmap\nopt_clean\n"
                f"write_verilog -noattr {os.path.relpath(target, ROOT)}\n")
    stamp = target + ".stamp"
    key = digest(rtl_files, commands)
    if os.path.exists(target) and os.path.exists(stamp) and open(stamp).read() == key:
        log("elaborate: up to date")
        return target
    os.makedirs(BUILD, exist_ok=True)
    script = os.path.join(BUILD, "elaborate.ys")
    with open(script, "w") as handle:
        handle.write(commands)
    log("elaborate: read_slang and write_verilog, log build/fourstate/yosys.log")
    started = time.time()
    result = subprocess.run(["yosys", "-q", "-l", os.path.join(BUILD, "yosys.log"), "-s", script],
                            cwd=ROOT)
    if result.returncode != 0 or not os.path.exists(target):
        raise SystemExit("FAIL: elaboration failed, see build/fourstate/yosys.log")
    with open(stamp, "w") as handle:
        handle.write(key)
    log(f"elaborate: done in {time.time() - started:.0f} s")
    return target


def zero_memories(netlist):
    """A copy of the elaborated image whose arrays of 16 or more words start at zero.

    The configuration clears the block and distributed RAMs of the device, so this copy tells
    an unknown that comes from a RAM never written apart from one that comes from a flip-flop
    without a reset. Arrays with contents of their own are left alone."""
    with open(netlist) as handle:
        text = handle.read()
    declarations = re.findall(r"^  reg (\[\d+:\d+\] )?(\\\S+ |\w+) \[(\d+):(\d+)\];$", text, re.M)
    blocks = []
    for index, (_, name, high, low) in enumerate(declarations):
        name = name.strip()
        depth = abs(int(high) - int(low)) + 1
        if depth < 16 or re.search(r"^\s+" + re.escape(name) + r" ?\[\d+\] = ", text, re.M):
            continue
        first, last = sorted((int(high), int(low)))
        blocks.append(f"  initial begin : zero_{index}\n    integer i;\n"
                      f"    for (i = {first}; i <= {last}; i = i + 1) {name} [i] = 0;\n  end\n")
    target = netlist.replace(".v", "_zero.v")
    with open(target, "w") as handle:
        handle.write(text[:text.rindex("endmodule")] + "".join(blocks) + "endmodule\n")
    log(f"zero: {len(blocks)} arrays start at zero in {os.path.relpath(target, ROOT)}")
    return target


def primitive_models():
    """Copies of the ECP5 primitive models that Icarus can compile.

    Icarus 13 aborts when it compares string-typed parameters of unequal length, so the copies
    declare those parameters without a type. It also rejects the automatic variable in the
    delay line's fork, which Verilator needs, so the copies use a plain transport delay, which
    keeps every edge in Icarus."""
    folder = os.path.join(BUILD, "ecp5")
    os.makedirs(folder, exist_ok=True)
    copies = []
    for path in sorted(glob.glob(os.path.join(ROOT, "tb", "ecp5", "*.sv"))):
        with open(path) as handle:
            text = handle.read()
        copy = os.path.join(folder, os.path.basename(path))
        with open(copy, "w") as handle:
            text = re.sub(r"\bparameter string\b", "parameter", text)
            text, forks = re.subn(r"always @\(A\)\s*fork\s*automatic logic value = A;\s*"
                                  r"#\(tap \* TAP_PS\) Z <= value;\s*join_none",
                                  "always @(A) Z <= #(tap * TAP_PS) A;", text)
            if os.path.basename(path) == "DELAYF.sv" and forks != 1:
                raise SystemExit("FAIL: the DELAYF model's delay line was not found")
            handle.write(text)
        copies.append(copy)
    if not copies:
        raise SystemExit("FAIL: no primitive models in tb/ecp5")
    return copies


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--case", default="smoke", help="top-level case whose vectors are played")
    parser.add_argument("--rtl", default=os.path.join(ROOT, "rtl"),
                        help="RTL folder to test (a copy with a planted fault, say)")
    parser.add_argument("--timeout", type=int, default=3600,
                        help="wall-clock limit of the simulation in seconds")
    parser.add_argument("--zero-rams", action="store_true",
                        help="start the arrays of 16 or more words at zero, as the device does")
    parser.add_argument("--plusarg", action="append", default=[],
                        help="extra simulator argument, such as +dump_from_us=223")
    parser.add_argument("--tail-us", type=float, default=20.0,
                        help="simulated time after the last link cycle")
    args = parser.parse_args()
    started = time.time()

    # vectors and register script of a shortened case
    outdir = os.path.join(BUILD, "vectors")
    case_folder, _ = run_top.case_copy(args.case, True)
    meta, config = run_top.generate(case_folder, outdir)
    link_path, link_cycles = run_top.convert_link(outdir, meta)
    spi_path = os.path.join(outdir, "spi.txt")
    with open(spi_path, "w") as handle:
        handle.write("\n".join(config_spi.script(config)) + "\n")
    preroll = int(round(run_top.TB_DEFAULTS["preroll_us"] * 1000 / run_top.TICK_NS)) // 4 * 4

    # the image as Verilog, the primitives and the testbench
    rtl = sorted(glob.glob(os.path.join(os.path.abspath(args.rtl), "**", "*.sv"), recursive=True))
    packages = [f for f in rtl if f.endswith("_pkg.sv")]
    netlist = elaborate(packages + [f for f in rtl if f not in packages])
    if args.zero_rams:
        netlist = zero_memories(netlist)
    sources = [netlist] + primitive_models() + [
        os.path.join(ROOT, "tb", "netlist", "MULT18X18D.sv"),
        os.path.join(ROOT, "tb", "netlist", "EBR.sv"),
        os.path.join(ROOT, "tb", "top", "spi_master.sv"),
        os.path.join(ROOT, "tb", "top", "link_driver.sv"),
        os.path.join(HERE, "tb_fourstate.sv")]
    binary = os.path.join(BUILD, "tb_fourstate%s.vvp" % ("_zero" if args.zero_rams else ""))
    log("compile: iverilog -g2012")
    result = subprocess.run(["iverilog", "-g2012", "-o", binary, "-s", "tb_fourstate"] + sources,
                            cwd=ROOT, capture_output=True, text=True)
    if result.returncode != 0 or not os.path.exists(binary):
        log(result.stdout[-3000:] + result.stderr[-3000:])
        raise SystemExit("FAIL: iverilog failed")

    # run with a wall-clock limit
    command = ["vvp", "-n", binary, f"+spi={spi_path}", f"+link={link_path}",
               f"+link_cycles={link_cycles}", f"+preroll={preroll}",
               f"+tail_us={args.tail_us}"] + args.plusarg
    log("run: " + " ".join(os.path.relpath(c, ROOT) if c.startswith(ROOT) else c
                           for c in command))
    lines = []
    log_path = os.path.join(BUILD, "run_zero.log" if args.zero_rams else "run.log")
    with open(log_path, "w") as handle:
        process = subprocess.Popen(command, cwd=BUILD, stdout=subprocess.PIPE,
                                   stderr=subprocess.STDOUT, text=True)
        timer = threading.Timer(args.timeout, process.kill)
        timer.start()
        for line in process.stdout:
            handle.write(line)
            log(line.rstrip("\n"))
            lines.append(line.strip())
        process.wait()
        timed_out = not timer.is_alive()
        timer.cancel()
    if timed_out:
        raise SystemExit(f"FAIL: time-out after {args.timeout} s")
    summary = [SUMMARY.match(line) for line in lines]
    summary = [match for match in summary if match]
    if process.returncode != 0 or len(summary) != 1:
        raise SystemExit(f"FAIL: simulator exit {process.returncode}, {len(summary)} summary lines")
    passed, failed = int(summary[0].group(1)), int(summary[0].group(2))
    log(f"fourstate: {'pass' if failed == 0 and passed > 0 else 'FAIL'}, "
        f"{time.time() - started:.0f} s")
    return 0 if failed == 0 and passed > 0 else 1


if __name__ == "__main__":
    sys.exit(main())
