#!/usr/bin/env python3
"""Write filterbank test vectors and expected composite samples from the model"""

import argparse
import os
import sys

import numpy as np

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
sys.path.insert(0, ROOT)

from model import dsp  # noqa: E402

SLOTS = 52
WORD_SLOTS = 54
MAX_PERIODS = 128


def random_map(rng, full_range):
    if full_range:
        return rng.integers(-32, 32, SLOTS)
    return rng.integers(-26, 26, SLOTS)


def make_case(name, rng):
    """Return per-period slot samples, enables and map, and the run settings of one segment."""
    periods = 48
    lead = int(rng.integers(1, 7))
    abort = 0

    if name == "random":
        si = rng.integers(-32767, 32768, (periods, SLOTS))
        sq = rng.integers(-32767, 32768, (periods, SLOTS))
        enables = np.ones((periods, SLOTS), dtype=bool)
        slot_map = np.broadcast_to(random_map(rng, False), (periods, SLOTS)).copy()
    elif name == "random_map":
        periods = 40
        si = rng.integers(-32767, 32768, (periods, SLOTS))
        sq = rng.integers(-32767, 32768, (periods, SLOTS))
        enables = np.empty((periods, SLOTS), dtype=bool)
        slot_map = np.empty((periods, SLOTS), dtype=np.int64)

        # Change the map at two period boundaries, with bins outside -26..25 as well
        for first, last in ((0, 13), (13, 29), (29, periods)):
            enables[first:last] = rng.random(SLOTS) < 0.7
            slot_map[first:last] = random_map(rng, True)
    elif name.startswith("tone"):
        periods = 30
        lead = 0 if name == "tone_edge" else lead
        slot, bin_index, value = {"tone": (17, 5, (20000, -7000)),
                                  "tone_edge": (51, -26, (-32767, 32767))}[name]
        si = np.zeros((periods, SLOTS), dtype=np.int64)
        sq = np.zeros((periods, SLOTS), dtype=np.int64)
        si[:, slot], sq[:, slot] = value
        enables = np.zeros((periods, SLOTS), dtype=bool)
        enables[:, slot] = True
        slot_map = np.zeros((periods, SLOTS), dtype=np.int64)
        slot_map[:, slot] = bin_index
    elif name == "fullscale":
        periods = 30
        level = np.where(rng.random((periods, 1)) < 0.5, 32767, -32767)
        si = np.broadcast_to(level, (periods, SLOTS)).copy()
        sq = np.broadcast_to(-level, (periods, SLOTS)).copy()
        si[10:20] = rng.choice([-32767, 32767], (10, SLOTS))
        sq[10:20] = rng.choice([-32767, 32767], (10, SLOTS))
        enables = np.ones((periods, SLOTS), dtype=bool)
        slot_map = np.broadcast_to(np.concatenate([np.arange(0, 26), np.arange(-26, 0)]),
                                   (periods, SLOTS)).copy()
    elif name == "abort":
        periods = 24
        si = rng.integers(-32767, 32768, (periods, SLOTS))
        sq = rng.integers(-32767, 32768, (periods, SLOTS))
        enables = np.ones((periods, SLOTS), dtype=bool)
        slot_map = np.broadcast_to(random_map(rng, False), (periods, SLOTS)).copy()
        abort = int(rng.integers(120, 250))
    else:
        raise SystemExit("unknown case " + name)
    return si, sq, enables, slot_map, periods, lead, abort


def expected(si, sq, enables, slot_map, h):
    xr, xi = dsp.frame_assemble((si, sq), enables, slot_map, 0)
    fr, fi = dsp.ifft64((xr, xi))
    zr, zi = dsp.polyphase((fr, fi), h)
    return fr, fi, zr, zi


def write_segment(folder, si, sq, enables, slot_map, h):
    os.makedirs(folder, exist_ok=True)
    periods = si.shape[0]
    with open(os.path.join(folder, "slots.hex"), "w") as handle:
        for p in range(periods):
            for s in range(WORD_SLOTS):
                i, q = (int(si[p, s]), int(sq[p, s])) if s < SLOTS else (0, 0)
                handle.write("%04x%04x\n" % (i & 0xFFFF, q & 0xFFFF))
    with open(os.path.join(folder, "config.hex"), "w") as handle:
        for p in range(periods):
            word = 0
            for s in range(SLOTS):
                word |= (int(slot_map[p, s]) & 63) << (6 * s)
                word |= int(enables[p, s]) << (6 * SLOTS + s)
            handle.write("%091x\n" % word)
    fr, fi, zr, zi = expected(si, sq, enables, slot_map, h)
    with open(os.path.join(folder, "ifft.hex"), "w") as handle:
        for i, q in zip(fr.reshape(-1).tolist(), fi.reshape(-1).tolist()):
            handle.write("%09x\n" % (((i & 0x3FFFF) << 18) | (q & 0x3FFFF)))
    with open(os.path.join(folder, "expected.hex"), "w") as handle:
        for i, q in zip(zr.tolist(), zi.tolist()):
            handle.write("%09x\n" % (((i & 0x3FFFF) << 18) | (q & 0x3FFFF)))
    return len(zr)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("out", help="output folder")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("cases", nargs="*",
                        default=["random", "tone", "random_map", "tone_edge", "fullscale", "abort",
                                 "random"])
    args = parser.parse_args()

    h = dsp.default_tables()["h"]
    rng = np.random.default_rng(args.seed)
    args.out = os.path.abspath(args.out)
    os.makedirs(args.out, exist_ok=True)
    lines = []
    for index, name in enumerate(args.cases):
        si, sq, enables, slot_map, periods, lead, abort = make_case(name, rng)
        assert periods <= MAX_PERIODS
        folder = os.path.join(args.out, "%02d_%s" % (index, name))
        samples = write_segment(folder, si, sq, enables, slot_map, h)
        lines.append("%s %d %d %d\n" % (folder, periods, lead, abort))
        print("  %-12s %3d periods, %5d samples, lead %d, reset after %s" %
              (name, periods, samples, lead, abort if abort else "none"), flush=True)
    with open(os.path.join(args.out, "segments.txt"), "w") as handle:
        handle.writelines(lines)


if __name__ == "__main__":
    main()
