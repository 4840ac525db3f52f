#!/usr/bin/env python3
# IFFT unit testbench: vectors from the model, build, run
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
import unit_common as common  # noqa: E402

import numpy as np  # noqa: E402

from model import dsp  # noqa: E402

FULL = 32767


def frames_of(rng):
    """Sections of (name, start pattern within 32 cycles, frames)."""
    sections = []

    random = [(rng.integers(-FULL, FULL + 1, 64), rng.integers(-FULL, FULL + 1, 64)) for _ in range(16)]
    sections.append(("isolated random frames", None, random))

    mixed = []
    for index in range(120):
        if index % 3 == 0:
            mixed.append((rng.integers(-FULL, FULL + 1, 64), rng.integers(-FULL, FULL + 1, 64)))
        elif index % 3 == 1:
            mixed.append((rng.integers(-8192, 8193, 64), rng.integers(-8192, 8193, 64)))
        else:
            mixed.append((rng.choice([-FULL, FULL], 64), rng.choice([-FULL, FULL], 64)))
    sections.append(("random frames at cycles 0, 11, 22", (0, 11, 22), mixed))

    full = np.full(64, FULL)
    alternate = np.where(np.arange(64) % 2 == 0, FULL, -FULL)
    ramp = np.where(np.arange(64) < 32, FULL, -FULL)
    patterns = [(full, full), (-full, -full), (full, -full), (-full, full), (alternate, full),
                (alternate, -alternate), (ramp, ramp), (full, np.zeros(64, dtype=np.int64))]
    # Phase every bin onto one output sample, so that it lands at 8 times full scale
    for index in range(24):
        target = rng.integers(0, 64)
        angle = rng.uniform(0, 2 * np.pi) - 2 * np.pi * np.arange(64) * target / 64
        scale = FULL * (0.6 + 0.4 * (index % 2))
        patterns.append((np.round(scale * np.cos(angle)).astype(np.int64),
                         np.round(scale * np.sin(angle)).astype(np.int64)))
    sections.append(("full-scale frames", (0, 11, 22), patterns))

    single = []
    for k in range(64):
        xr = np.zeros(64, dtype=np.int64)
        xi = np.zeros(64, dtype=np.int64)
        xr[k] = rng.integers(-FULL, FULL + 1)
        xi[k] = rng.integers(-FULL, FULL + 1)
        single.append((xr, xi))
    sections.append(("single bins", (0, 11, 22), single))

    tight = [(rng.integers(-FULL, FULL + 1, 64), rng.integers(-FULL, FULL + 1, 64)) for _ in range(30)]
    sections.append(("three frames back to back at cycles 0, 8, 16", (0, 8, 16), tight))
    return sections


def write_vectors(folder, seed):
    rng = np.random.default_rng(seed)
    os.makedirs(folder, exist_ok=True)
    cycles = []
    rows = []
    saturated = 0
    frame_number = 0
    for name, pattern, frames in frames_of(rng):
        xr = np.array([f[0] for f in frames], dtype=np.int64)
        xi = np.array([f[1] for f in frames], dtype=np.int64)
        out_r, out_i = dsp.ifft64((xr, xi))
        saturated += int(np.count_nonzero(np.abs(out_r) == 131071) + np.count_nonzero(np.abs(out_i) == 131071))

        # Place the frames on their cycles, then leave the pipeline a gap
        base = len(cycles)
        starts = []
        for index in range(len(frames)):
            if pattern is None:
                starts.append(base + 24 * index)
            else:
                starts.append(base + 32 * (index // 3) + pattern[index % 3])
        total = starts[-1] + 8 + 40
        section = [None] * (total - base)
        for index, start in enumerate(starts):
            tag = (frame_number + index) % 8
            for k2 in range(8):
                section[start - base + k2] = (tag, [xr[index, 8 * k1 + k2] for k1 in range(8)],
                                              [xi[index, 8 * k1 + k2] for k1 in range(8)])
            for m1 in range(8):
                rows.append((m1, tag, [out_r[index, m1 + 8 * m2] for m2 in range(8)],
                             [out_i[index, m1 + 8 * m2] for m2 in range(8)]))
        cycles.extend(section)
        frame_number += len(frames)
        common.say(f"  {name}: {len(frames)} frames")

    with open(os.path.join(folder, "ifft_in.hex"), "w") as handle:
        for entry in cycles:
            if entry is None:
                handle.write("0 0 " + " ".join(["0000"] * 16) + "\n")
            else:
                tag, re, im = entry
                handle.write(f"1 {tag} " + " ".join(common.hex_word(v, 16) for v in re + im) + "\n")
    with open(os.path.join(folder, "ifft_out.hex"), "w") as handle:
        for m1, tag, re, im in rows:
            handle.write(f"{m1} {tag} " + " ".join(common.hex_word(v, 18) for v in re + im) + "\n")
    common.say(f"vectors: {frame_number} frames, {len(cycles)} cycles, {saturated} saturated outputs")
    if saturated < 32:
        common.fail("the vectors reach the output saturation too rarely")
    return len(cycles), len(rows)


def main():
    args = common.arguments("ifft", "IFFT unit testbench against model.dsp.ifft64")
    os.makedirs(args.build, exist_ok=True)
    vectors = os.path.join(args.build, "vectors")
    cycles, rows = write_vectors(vectors, args.seed)

    here = os.path.dirname(os.path.abspath(__file__))
    sources = [os.path.join(args.rtl, name) for name in ("ifagg_pkg.sv", "ifagg_tables_pkg.sv")]
    binary = common.build(args.build, "tb_ifft", sources + [os.path.join(here, "tb_ifft.sv")],
                          libraries=[os.path.join(args.rtl, "fb")])
    passed, failed = common.run(binary, [f"+vectors={vectors}", f"+cycles={cycles}", f"+rows={rows}"],
                                os.path.join(args.build, "tb_ifft.log"), timeout=170)
    common.finish(passed, failed)


if __name__ == "__main__":
    main()
