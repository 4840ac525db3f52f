#!/usr/bin/env python3
# Peak cancellation test vectors
import argparse
import os
import sys

import numpy as np

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
sys.path.insert(0, ROOT)

from model import dsp  # noqa: E402
from model.chain import StageStream  # noqa: E402
from model.fixed import SAT  # noqa: E402

FRAME = 32
SLOTS = 52
LIMIT = 131071


def word(value, bits):
    return "%0*x" % ((bits + 3) // 4, int(value) & ((1 << bits) - 1))


def pair_word(real, imag):
    return word(((int(real) & 0x3FFFF) << 18) | (int(imag) & 0x3FFFF), 36)


def random_config(rng, slots=SLOTS, enabled=48):
    enables = np.zeros(slots, dtype=bool)
    enables[rng.choice(slots, enabled, replace=False)] = True
    bins = rng.integers(-26, 26, slots)
    targets = np.round(10 ** rng.uniform(3, 9.3, slots)).astype(np.int64)
    return enables, bins, targets


def gaussian(rng, sigmas, length):
    """Complex noise whose level steps through sigmas in equal segments."""
    sigma = np.repeat(np.asarray(sigmas, dtype=np.float64), -(-length // len(sigmas)))[:length]
    zi = np.round(rng.normal(0, 1, length) * sigma).astype(np.int64)
    zq = np.round(rng.normal(0, 1, length) * sigma).astype(np.int64)
    return SAT(zi, 18), SAT(zq, 18)


def filterbank_stream(rng, tables, periods, rms):
    """Composite from random slot samples through the model's filterbank."""
    enables, bins, _ = random_config(rng)
    samples = rng.integers(-2048, 2048, (periods, SLOTS, 2))
    gains = rng.integers(48, 400, SLOTS)
    xi, xq = dsp.gain_apply(samples[..., 0], samples[..., 1], gains[None, :])
    frames = dsp.frame_assemble((xi, xq), enables, bins, 0)
    x = dsp.ifft64(frames)
    zi, zq = dsp.polyphase(x, tables["h"])
    scale = rms / max(1.0, float(np.sqrt(np.mean(zi.astype(np.float64) ** 2 + zq ** 2) / 2)))
    return SAT(np.round(zi * scale).astype(np.int64), 18), SAT(np.round(zq * scale).astype(np.int64), 18)


def stage_case(folder, name, zi, zq, thresholds, pulses, swap_sample, tables):
    """One stream through the model's stage; the second bank and threshold apply from swap_sample.

    The stream is followed by valid zeros, so that every span ends and every frame but the
    last is closed inside the input. Outputs are compared over the original length only.
    """
    G, L, K = tables["G"], tables["L"], tables["K"]
    length = len(zi)
    assert length % (3 * FRAME) == 0
    pad = 3 * FRAME * (-(-(3 * L + 3 * K + 3 * FRAME) // (3 * FRAME)))
    zi = np.concatenate([zi, np.zeros(pad, dtype=np.int64)])
    zq = np.concatenate([zq, np.zeros(pad, dtype=np.int64)])
    total = len(zi)
    groups = total // 3

    banks = [(-np.inf, pulses[0], thresholds[0])]
    if swap_sample is not None:
        banks.append((swap_sample, pulses[1], thresholds[1]))
    stage = StageStream(G, banks, tables["hb"], L)
    first, out_i, out_q, peaks = stage.push(zi, zq)
    assert first == 0 and len(out_i) >= length

    # input groups: frame start bits, valid, swap, then I and Q of lanes 0 .. 2
    swap_group = None if swap_sample is None else swap_sample // 3
    with open(os.path.join(folder, name + ".in"), "w") as handle:
        for t in range(groups):
            start = sum(1 << l for l in range(3) if (3 * t + l) % FRAME == 0)
            fields = [word(start, 3), "1", "1" if t == swap_group else "0"]
            for l in range(3):
                fields += [word(zi[3 * t + l], 18), word(zq[3 * t + l], 18)]
            handle.write(" ".join(fields) + "\n")

    with open(os.path.join(folder, name + ".out"), "w") as handle:
        for t in range(length // 3):
            fields = []
            for l in range(3):
                fields += [word(out_i[3 * t + l], 18), word(out_q[3 * t + l], 18)]
            handle.write(" ".join(fields) + "\n")

    # energy of every frame but the last, which no later frame start closes
    taken = peaks["generator"] >= 0
    frames = total // FRAME
    energy = np.zeros(frames, dtype=object)
    for n0, c in zip(peaks["n0"][taken].tolist(), peaks["c"][taken].tolist()):
        energy[n0 // FRAME] += c * c
    with open(os.path.join(folder, name + ".energy"), "w") as handle:
        for f in range(frames - 1):
            handle.write(word(energy[f], 48) + "\n")

    dropped = np.zeros(groups, dtype=np.int64)
    for n0 in peaks["n0"][~taken].tolist():
        dropped[n0 // 3] += 1
    with open(os.path.join(folder, name + ".overflow"), "w") as handle:
        for t in range(groups):
            handle.write("%x\n" % dropped[t])

    with open(os.path.join(folder, name + ".bank"), "w") as handle:
        for pr, pi in pulses:
            for a, b in zip(pr.tolist(), pi.tolist()):
                handle.write(pair_word(a, b) + "\n")

    odd = int(np.count_nonzero(peaks["m"] & 1))
    start = peaks["n0"] - L + (peaks["m"] & 1)
    late = 0 if swap_sample is None else int(np.count_nonzero(taken & (start >= swap_sample)))
    print("  %-10s %6d samples, T %6d/%6d, %5d peaks (%d odd), %4d dropped, %3d on the second bank" % (
        name, length, thresholds[0], thresholds[1], len(peaks), odd, int(np.count_nonzero(~taken)), late),
        flush=True)
    return "%s %d %d %d %d %d\n" % (name, groups, length // 3, thresholds[0], thresholds[1], frames - 1)


def stage_vectors(folder, tables, rng):
    L = tables["L"]
    w = tables["w"]
    print("stage vectors", flush=True)
    configs = [random_config(rng) for _ in range(2)]
    pulses = [dsp.pulse_build(t, e, b, w, L) for e, b, t in configs]

    T1, T2 = int(tables["T1"]), int(tables["T2"])
    lines = []
    zi, zq = gaussian(rng, [5000, 8000, 10000, 7000, 12000, 6000], 32 * 3 * 70)
    lines.append(stage_case(folder, "mixed", zi, zq, (T1, T1 - 3000), pulses, 32 * 99, tables))

    zi, zq = gaussian(rng, [45000, 90000, 30000], 32 * 3 * 30)
    lines.append(stage_case(folder, "dense", zi, zq, (20000, 50000), pulses, 32 * 32, tables))

    # impulses at both ends and a zero threshold
    zi, zq = gaussian(rng, [3000], 32 * 3 * 12)
    zi[0], zq[0], zi[-1], zq[-2] = 100000, -90000, -LIMIT, LIMIT
    lines.append(stage_case(folder, "edges", zi, zq, (0, 0), pulses, None, tables))

    # two peaks in one cycle whose spans start either side of a swap on lane 2
    swap = 32 * 100
    zi, zq = gaussian(rng, [2000], 32 * 3 * 60)
    zi[swap - 1 + L], zi[swap + L] = 60000, -50000
    zi[swap + 700], zq[swap + 1400] = 45000, -70000
    lines.append(stage_case(folder, "swap", zi, zq, (T1, T1 + 10000), pulses, swap, tables))

    # Rounding ties: small odd taps and c a multiple of 2**15, on both phases
    small = [(rng.integers(-5, 6, 4 * L + 1), rng.integers(-5, 6, 4 * L + 1)) for _ in range(2)]
    length = 32 * 3 * 50
    zi = np.zeros(length, dtype=np.int64)
    zq = np.zeros(length, dtype=np.int64)
    zq[1000] = 80000
    top = int(dsp.halfband_odd(zq, tables["hb"]).max())
    limit = top - 32768
    zq[:] = 0
    for n, value in ((400, limit + 32768), (1200, -(limit + 98304)), (2400, -(limit + 32768))):
        zi[n] = value
    for n, value in ((1800, 80000), (3000, -80000), (4000, 80000)):
        zq[n] = value
    lines.append(stage_case(folder, "ties", zi, zq, (limit, limit), small, 32 * 100, tables))

    zi, zq = filterbank_stream(rng, tables, 3 * 60, 11000)
    lines.append(stage_case(folder, "composite", zi, zq, (T2, T2), pulses, 32 * 97, tables))

    with open(os.path.join(folder, "stage_cases.txt"), "w") as handle:
        handle.writelines(lines)


def builder_case(folder, name, enables, bins, targets, tables):
    L = tables["L"]
    pr, pi = dsp.pulse_build(targets, enables, bins, tables["w"], L)
    with open(os.path.join(folder, name + ".config"), "w") as handle:
        for s in range(SLOTS):
            handle.write("%d %s %s\n" % (int(enables[s]), word(bins[s], 6), word(targets[s], 31)))
    with open(os.path.join(folder, name + ".pulse"), "w") as handle:
        for a, b in zip(pr.tolist(), pi.tolist()):
            handle.write(pair_word(a, b) + "\n")
    owners = len({int(b) for e, b in zip(enables, bins) if e})
    print("  %-10s %2d slots on %2d bins, p[0] = (%d, %d)" % (
        name, int(np.count_nonzero(enables)), owners, pr[2 * L], pi[2 * L]), flush=True)
    return name + "\n"


def builder_vectors(folder, tables, rng):
    print("builder vectors", flush=True)
    lines = []
    e, b, t = random_config(rng)
    lines.append(builder_case(folder, "typical", e, b, t, tables))

    # every slot on, bins -26 .. 25, full-scale targets
    e = np.ones(SLOTS, dtype=bool)
    b = np.arange(SLOTS) - 26
    t = np.full(SLOTS, (1 << 31) - 1, dtype=np.int64)
    lines.append(builder_case(folder, "full", e, b, t, tables))

    # shared bins, where the higher-numbered slot wins
    e, b, t = random_config(rng)
    b = rng.integers(-4, 4, SLOTS)
    lines.append(builder_case(folder, "shared", e, b, t, tables))

    # one slot, zero targets, nothing enabled
    e = np.zeros(SLOTS, dtype=bool)
    e[17] = True
    b = np.full(SLOTS, -26)
    t = rng.integers(0, 1 << 31, SLOTS)
    lines.append(builder_case(folder, "single", e, b, t, tables))
    e, b, t = random_config(rng)
    lines.append(builder_case(folder, "zero", e, b, np.zeros(SLOTS, dtype=np.int64), tables))
    lines.append(builder_case(folder, "off", np.zeros(SLOTS, dtype=bool), b, t, tables))

    # two equal weights, so V = 32768 and the sums round on ties
    e = np.zeros(SLOTS, dtype=bool)
    e[[5, 9]] = True
    b = np.zeros(SLOTS, dtype=np.int64)
    b[5], b[9] = 1, 4
    t = np.ones(SLOTS, dtype=np.int64)
    lines.append(builder_case(folder, "ties", e, b, t, tables))

    # small targets with odd roots and a mix of enables
    e, b, t = random_config(rng, enabled=30)
    t = rng.integers(0, 50, SLOTS)
    lines.append(builder_case(folder, "small", e, b, t, tables))

    with open(os.path.join(folder, "builder_cases.txt"), "w") as handle:
        handle.writelines(lines)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--out", default=os.path.join(ROOT, "build", "pc", "vectors"))
    parser.add_argument("--seed", type=int, default=1)
    args = parser.parse_args()
    os.makedirs(args.out, exist_ok=True)
    tables = dsp.default_tables()
    rng = np.random.default_rng(args.seed)
    print("model tables: K %d, L %d, G %d" % (tables["K"], tables["L"], tables["G"]), flush=True)
    stage_vectors(args.out, tables, rng)
    builder_vectors(args.out, tables, rng)
    print("vectors in %s" % args.out, flush=True)


if __name__ == "__main__":
    main()
