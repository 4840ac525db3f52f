#!/usr/bin/env python3
# Commit switch timing testbench: build, run, and run once more with a planted shadow write
import os
import subprocess
import sys

sys.path.insert(0, os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
import unit_common as common  # noqa: E402

ASSERTION = "shadow map changed between the switch and the map load"


def main():
    args = common.arguments("dp_control", "commit switch timing of dp_control")
    args.build = os.path.abspath(args.build)
    os.makedirs(args.build, exist_ok=True)
    here = os.path.dirname(os.path.abspath(__file__))
    rtl = os.path.abspath(args.rtl)
    sources = [os.path.join(rtl, "ifagg_pkg.sv"), os.path.join(rtl, "ctl", "cdc.sv"),
               os.path.join(rtl, "dp_control.sv"), os.path.join(here, "tb_dp_control.sv")]
    binary = common.build(args.build, "tb_dp_control", sources)

    # every switch, map load and acknowledge
    passed, failed = common.run(binary, [], os.path.join(args.build, "run.log"), 120)
    if failed:
        common.fail(f"{failed} checks failed")

    # A shadow write three cycles after a switch must stop the run on the assertion.
    common.say("run: planted shadow write between the switch and the map load")
    result = subprocess.run([binary, "+early_write"], capture_output=True, text=True, timeout=120)
    output = result.stdout + result.stderr
    with open(os.path.join(args.build, "planted.log"), "w") as log:
        log.write(output)
    if ASSERTION not in output or result.returncode == 0:
        common.fail(f"the planted shadow write did not stop the run on \"{ASSERTION}\" "
                    f"(exit {result.returncode})")
    common.say(f"  pass: the planted write stops the run on \"{ASSERTION}\"")
    common.finish(passed + 1, 0)


if __name__ == "__main__":
    main()
