#!/usr/bin/env python3
"""Link-up time of the receiver rules on random traffic, from the reference in link_reference.py.

Each trial starts the hunt at a random tick of a stream of random slot samples with random lane
skew inside the deskew window, and records the cycle at which the link comes up.
"""
import argparse
import os
import sys

import numpy as np

HERE = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, HERE)
sys.path.insert(0, os.path.join(HERE, "..", ".."))

from link_reference import FRAME_BITS, LANES, Reference  # noqa: E402
from model import link  # noqa: E402

# the specification's link-up limit in frames, by percentile of 100 hunts (Link-up time)
LIMITS = ((50, "median", 19.7), (90, "90th percentile", 32.3), (100, "worst", 41.2))


def trial(seed, frames):
    rng = np.random.default_rng(seed)
    periods = rng.integers(-2048, 2048, size=(frames * 5, link.SLOTS, 2))
    stream = link.transmit(periods)
    skews = rng.integers(-12, 13, size=LANES)
    skews[0] = 0
    offset = int(rng.integers(0, FRAME_BITS))
    wire = link.Wire(frames * FRAME_BITS)
    wire.place(stream[:, offset:], 32, skews, "trial")
    reference = Reference(wire).run()
    ups = [e[1] for e in reference.events if e[0] == "link_up"]
    return ups[0] if ups else None


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--trials", type=int, default=100)
    parser.add_argument("--frames", type=int, default=150)
    args = parser.parse_args()
    times = []
    for seed in range(args.trials):
        up = trial(1000 + seed, args.frames)
        times.append(np.inf if up is None else up / 80.0)
        print("trial %d: %s" % (seed, "no link-up" if up is None else "%.1f frames" % (up / 80.0)),
              flush=True)
    times = np.array(times)
    print("link-up after %.1f frames median, %.1f at 90%%, %.1f worst, %d of %d without link-up"
          % (np.median(times), np.percentile(times, 90), times.max(), np.isinf(times).sum(),
             len(times)))

    # judge each figure against the limit
    failed = 0
    for percent, label, limit in LIMITS:
        figure = np.percentile(times, percent)
        ok = figure <= limit
        failed += not ok
        print("  %s: link-up %.1f frames at the %s, limit %.1f"
              % ("pass" if ok else "FAIL", figure, label, limit))
    print("link-up time %s the limit" % ("within" if not failed else "beyond"))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
