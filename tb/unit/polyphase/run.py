#!/usr/bin/env python3
# Polyphase unit testbench: vectors from the model, build, run
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
import unit_common as common  # noqa: E402

import numpy as np  # noqa: E402

from model import dsp  # noqa: E402

LIMIT = 131071


def tone_frames(frames, k, value):
    """IFFT frames of one bin held at value, with the odd-bin sign of odd periods."""
    xr = np.zeros((frames, 64), dtype=np.int64)
    xi = np.zeros((frames, 64), dtype=np.int64)
    xr[:, k] = value[0]
    xi[:, k] = value[1]
    sign = np.where((k * np.arange(frames)) % 2 == 1, -1, 1)
    return dsp.ifft64((xr * sign[:, None], xi * sign[:, None]))


def check_tone(zr, zi, k, value):
    """A held bin k gives a composite tone of the bin's amplitude at k/64 cycles per sample."""
    n = np.arange(len(zr))
    settled = slice(7 * 32, len(zr))
    z = (zr + 1j * zi)[settled] * np.exp(-2j * np.pi * k * n[settled] / 64)
    expected = value[0] + 1j * value[1]
    error = np.abs(z - expected).max() / abs(expected)
    if error > 0.01:
        common.fail(f"model tone on bin {k} is off by {100 * error:.2f}%")
    return error


def segments(rng):
    h = dsp.default_tables()["h"]
    result = []

    # Large random frames, cut by a reset so the next segment starts on stale history
    frames = 48
    xr = rng.integers(-LIMIT, LIMIT + 1, (frames, 64))
    xi = rng.integers(-LIMIT, LIMIT + 1, (frames, 64))
    result.append(("random frames, reset in mid-stream", xr, xi, 300))

    frames = 60
    xr = rng.integers(-LIMIT, LIMIT + 1, (frames, 64))
    xi = rng.integers(-LIMIT, LIMIT + 1, (frames, 64))
    xr[20:30] = rng.integers(-4000, 4001, (10, 64))
    xi[20:30] = rng.integers(-4000, 4001, (10, 64))
    result.append(("random frames from zero history", xr, xi, 0))

    for k, value in ((5, (20000, -7000)), (38, (-31000, 12000)), (0, (30000, 0))):
        xr, xi = tone_frames(40, k, value)
        zr, zi = dsp.polyphase((xr, xi), h)
        error = check_tone(zr, zi, k, value)
        result.append((f"tone on bin {k} (model within {100 * error:.3f}% of the bin)", xr, xi, 0))

    # Frames that drive each branch's sum beyond 18 bits
    frames = 24
    sign = np.where(h >= 0, 1, -1)
    xr = np.zeros((frames, 64), dtype=np.int64)
    xi = np.zeros((frames, 64), dtype=np.int64)
    for P in range(frames):
        for m in range(64):
            t = 2 * ((P + m) % 4) + (m >= 32)
            if t < 7:
                xr[P, m] = LIMIT * sign[(m % 32) + 32 * t]
                xi[P, m] = -LIMIT * sign[(m % 32) + 32 * t] if P % 2 else LIMIT
    result.append(("saturating frames", xr, xi, 0))
    return result, h


def write_vectors(folder, seed):
    rng = np.random.default_rng(seed)
    os.makedirs(folder, exist_ok=True)
    listing = []
    saturated = 0
    all_segments, h = segments(rng)
    for index, (name, xr, xi, abort) in enumerate(all_segments):
        frames = xr.shape[0]
        zr, zi = dsp.polyphase((xr, xi), h)
        saturated += int(np.count_nonzero(np.abs(zr) == LIMIT) + np.count_nonzero(np.abs(zi) == LIMIT))

        # Frame P leaves the IFFT on cycles 32 (P // 3) + 11 (P % 3) + m1, with tag {P mod 2, P mod 3}
        cycles = 32 * ((frames + 2) // 3) + 96
        rows = [None] * cycles
        for P in range(frames):
            for m1 in range(8):
                rows[32 * (P // 3) + 11 * (P % 3) + m1] = (m1, ((P % 2) << 2) | (P % 3), P)
        base = f"{folder}/segment{index}"
        with open(base + ".in", "w") as handle:
            for entry in rows:
                if entry is None:
                    handle.write("0 0 0 " + " ".join(["00000"] * 16) + "\n")
                    continue
                m1, tag, P = entry
                values = [xr[P, m1 + 8 * m2] for m2 in range(8)] + [xi[P, m1 + 8 * m2] for m2 in range(8)]
                handle.write(f"1 {m1} {tag} " + " ".join(common.hex_word(v, 18) for v in values) + "\n")
        with open(base + ".out", "w") as handle:
            for re, im in zip(zr.tolist(), zi.tolist()):
                handle.write(f"{common.hex_word(re, 18)} {common.hex_word(im, 18)}\n")
        listing.append(f"{base} {cycles} {len(zr)} {abort}\n")
        common.say(f"  segment {index}: {name}, {frames} frames, {len(zr)} samples"
                   + (f", reset at cycle {abort}" if abort else ""))
    with open(os.path.join(folder, "segments.txt"), "w") as handle:
        handle.writelines(listing)
    common.say(f"vectors: {len(listing)} segments, {saturated} saturated outputs")
    if saturated < 100:
        common.fail("the vectors reach the output saturation too rarely")


def main():
    args = common.arguments("polyphase", "polyphase path unit testbench against model.dsp.polyphase")
    os.makedirs(args.build, exist_ok=True)
    vectors = os.path.join(args.build, "vectors")
    write_vectors(vectors, args.seed)

    here = os.path.dirname(os.path.abspath(__file__))
    sources = [os.path.join(args.rtl, name) for name in ("ifagg_pkg.sv", "ifagg_tables_pkg.sv")]
    binary = common.build(args.build, "tb_polyphase", sources + [os.path.join(here, "tb_polyphase.sv")],
                          libraries=[os.path.join(args.rtl, "fb")])
    passed, failed = common.run(binary, [f"+vectors={vectors}"], os.path.join(args.build, "tb_polyphase.log"),
                                timeout=170)
    common.finish(passed, failed)


if __name__ == "__main__":
    main()
