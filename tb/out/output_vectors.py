#!/usr/bin/env python3
"""Vectors for the output chain bench: composite stream, ramp controls and model DAC codes."""
import argparse
import os
import sys

import numpy as np

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", ".."))
from model import dsp  # noqa: E402
from model.chain import Ramp  # noqa: E402

COMP_MAX = 131071
LANES = 3


def composite(rng, groups):
    """Composite samples in stretches of different character, symmetric 18-bit range."""
    count = LANES * groups
    zi = np.zeros(count, dtype=np.int64)
    zq = np.zeros(count, dtype=np.int64)
    position = 0
    while position < count:
        length = int(rng.integers(30, 400))
        kind = rng.integers(0, 4)
        end = min(count, position + length)
        span = end - position
        if kind == 0:
            zi[position:end] = np.clip(rng.normal(0, 6000, span), -COMP_MAX, COMP_MAX)
            zq[position:end] = np.clip(rng.normal(0, 6000, span), -COMP_MAX, COMP_MAX)
        elif kind == 1:
            zi[position:end] = rng.integers(-COMP_MAX, COMP_MAX + 1, span)
            zq[position:end] = rng.integers(-COMP_MAX, COMP_MAX + 1, span)
        elif kind == 2:
            # alternating extremes drive the halfband into saturation
            sign = np.where(np.arange(span) % 2 == 0, 1, -1)
            zi[position:end] = sign * COMP_MAX
            zq[position:end] = sign * COMP_MAX * np.where((np.arange(span) // 2) % 2 == 0, 1, -1)
        else:
            zi[position:end] = np.clip(rng.normal(0, 30000, span), -COMP_MAX, COMP_MAX)
            zq[position:end] = np.clip(rng.normal(0, 30000, span), -COMP_MAX, COMP_MAX)
        position = end
    return zi, zq


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--out", required=True)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--groups", type=int, default=3000)
    args = parser.parse_args()

    rng = np.random.default_rng(args.seed)
    tables = dsp.default_tables()
    hb = tables["hb"]
    groups = args.groups

    zi, zq = composite(rng, groups)

    # a few invalid groups count as zeros
    valid = np.ones(groups, dtype=bool)
    for _ in range(3):
        start = int(rng.integers(100, groups - 100))
        valid[start:start + int(rng.integers(1, 5))] = False
    for t in np.nonzero(~valid)[0]:
        zi[LANES * t:LANES * t + LANES] = 0
        zq[LANES * t:LANES * t + LANES] = 0

    # ramp controls as the ramp sees them with group t; the bench puts them on the
    # input earlier by the halfband latency
    ramp_step = int(rng.choice([64, 300, 1000, 4096, 65536]))
    ramp_up_period = int(rng.integers(1, 6))
    seen_down = np.zeros(groups, dtype=bool)
    seen_enable = np.zeros(groups, dtype=bool)
    seen_enable[int(rng.integers(20, 200)):] = True
    for _ in range(4):
        start = int(rng.integers(200, groups - 200))
        seen_down[start:start + int(rng.integers(5, 120))] = True
    seen_enable[int(rng.integers(600, 900)):int(rng.integers(1000, 1300))] = False

    ramp = Ramp(ramp_step)
    up_active = False
    was_down = True
    for t in range(groups):
        if seen_down[t] and not was_down:
            ramp.add(6 * t, "down")
        if not seen_down[t] and was_down and t > 0:
            ramp.add(6 * t, "hold")
        if seen_down[t]:
            up_active = False
        else:
            for lane in range(LANES):
                n = LANES * t + lane
                if n % 32 == 0 and not up_active and seen_enable[t] and n // 32 >= ramp_up_period:
                    ramp.add(2 * n, "up")
                    up_active = True
        was_down = bool(seen_down[t])

    y = dsp.upconvert(zi, zq, hb)
    a = ramp.values(0, len(y))
    dac = dsp.ramp(y, a)
    clips = dsp.clip_counts(dac, 0)

    os.makedirs(args.out, exist_ok=True)
    with open(os.path.join(args.out, "stream.txt"), "w") as handle:
        for t in range(groups):
            words = []
            for lane in range(LANES):
                n = LANES * t + lane
                words += [int(zi[n]) & 0x3FFFF, int(zq[n]) & 0x3FFFF]
            starts = sum(1 << lane for lane in range(LANES) if (LANES * t + lane) % 32 == 0)
            flags = (int(valid[t]) << 5) | (starts << 2) | (int(seen_enable[t]) << 1) | int(seen_down[t])
            handle.write("%02x %s\n" % (flags, " ".join("%05x" % w for w in words)))
    with open(os.path.join(args.out, "expected.txt"), "w") as handle:
        for value in dac:
            handle.write("%04x\n" % (int(value) & 0xFFFF))
    with open(os.path.join(args.out, "settings.txt"), "w") as handle:
        handle.write("%d %d %d %d %d\n" % (groups, ramp_step, ramp_up_period, clips["even"], clips["odd"]))

    ramped = int(np.count_nonzero(a == 65536))
    print("output vectors: seed %d, %d groups, step %d, up period %d, %d samples at full gain, "
          "clips %d even %d odd" % (args.seed, groups, ramp_step, ramp_up_period, ramped,
                                    clips["even"], clips["odd"]))


if __name__ == "__main__":
    main()
