#!/usr/bin/env python3
# Seed search for a lane of random data that passes its first frame's checks
import argparse
import json
import os
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
sys.path.insert(0, ROOT)

from model import dsp, link, stimulus  # noqa: E402

CASE = "tests/cases/lane_random_chance_pass"
LANE = 7
FRAME = 20
BIT = 4

TEMPLATE = {
    "slots": 48,
    "preamble_frames": 12,
    "payload_frames": 20,
    "tail_frames": 9,
    "faults": [{"kind": "lane_loss", "lane": LANE, "frame": FRAME, "bit": BIT, "value": "random"}],
}


def describe(seed, tables):
    """Receiver events on the random lane for one case seed."""
    case = dict(stimulus.CASE_DEFAULTS)
    case.update(TEMPLATE, seed=seed, name="search")
    plan = stimulus.slot_plan(case, tables)
    segments, wire = stimulus.build_segments(case, plan, tables)
    receiver = link.Receiver(wire).run()
    first = segments[0]["start"] + link.FRAME_BITS * FRAME + int(case["skews"][LANE])
    bad = [e["start"] for e in receiver.events if e["kind"] == "bad_frame" and e["lane"] == LANE]
    loss = next((e for e in receiver.events if e["kind"] == "loss"), None)
    return {
        "first_frame_good": bool(bad) and bad[0] > first,
        "first_bad_frame": None if not bad else (bad[0] - first) // link.FRAME_BITS + FRAME,
        "declared_after_fault": None if loss is None else loss["tick"] - (first + BIT),
        "reason": None if loss is None else loss["reason"],
    }


def main():
    parser = argparse.ArgumentParser(description="find a case seed whose random lane passes the "
                                                 "CRC-4 and the next alignment word of its first frame")
    parser.add_argument("--first", type=int, default=1, help="first seed to try")
    parser.add_argument("--count", type=int, default=2000, help="seeds to try")
    parser.add_argument("--write", action="store_true", help="write the case.json of the first hit")
    parser.add_argument("--check", action="store_true", help="check the committed case.json only")
    args = parser.parse_args()
    tables = dsp.default_tables()

    # check the committed seed
    if args.check:
        with open(os.path.join(ROOT, CASE, "case.json")) as handle:
            seed = json.load(handle)["seed"]
        result = describe(seed, tables)
        print(f"seed {seed}: {result}")
        return 0 if result["first_frame_good"] else 1

    # try seeds in order
    for seed in range(args.first, args.first + args.count):
        result = describe(seed, tables)
        if not result["first_frame_good"]:
            continue
        print(f"seed {seed}: frame {FRAME} of lane {LANE} released as good, first bad frame "
              f"{result['first_bad_frame']}, loss ({result['reason']}) declared "
              f"{result['declared_after_fault']} ticks after the first random bit", flush=True)
        if args.write:
            case = {"title": f"Lane {LANE} sending random data from the bit after its alignment word "
                             f"in frame {FRAME}, with a seed (found by scripts/chance_pass_case.py) "
                             f"at which frame {FRAME} passes its CRC-4 and the next alignment word",
                    "seed": seed}
            case.update(TEMPLATE)
            os.makedirs(os.path.join(ROOT, CASE), exist_ok=True)
            with open(os.path.join(ROOT, CASE, "case.json"), "w") as handle:
                json.dump(case, handle, indent=1)
                handle.write("\n")
            print(f"wrote {CASE}/case.json")
        return 0
    print(f"no seed of {args.first} to {args.first + args.count - 1} gives a chance pass")
    return 1


if __name__ == "__main__":
    sys.exit(main())
