#!/usr/bin/env python3
# Frame assembler lockstep testbench: build, run against release 1.1
import os
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, os.path.join(os.path.dirname(HERE), "unit"))
import unit_common as common  # noqa: E402


def main():
    args = common.arguments("assembler", "Frame assembler against its release 1.1 copy, cycle by cycle")
    args.build = os.path.abspath(args.build)
    os.makedirs(args.build, exist_ok=True)

    # Build the assembler under test beside the release copy
    rtl = os.path.abspath(args.rtl)
    sources = [os.path.join(rtl, "ifagg_pkg.sv"), os.path.join(rtl, "fb", "frame_assembler.sv"),
               os.path.join(HERE, "frame_assembler_reference.sv"), os.path.join(HERE, "tb_assembler.sv")]
    binary = common.build(args.build, "tb_assembler", sources)

    # Run two seeds of two million cycles each, and a third with periods that start after word 0
    total_passed = total_failed = 0
    runs = [(args.seed, []), (args.seed + 1, []), (args.seed + 2, ["+headless"])]
    for seed, options in runs:
        name = f"tb_assembler-seed{seed}" + ("-headless" if options else "")
        passed, failed = common.run(binary, [f"+seed={seed}", "+cycles=2000000"] + options,
                                    os.path.join(args.build, name + ".log"), timeout=150)
        total_passed += passed
        total_failed += failed
    common.say(f"total: {total_passed} passed, {total_failed} failed")
    common.finish(total_passed, total_failed)


if __name__ == "__main__":
    main()
