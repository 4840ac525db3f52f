#!/usr/bin/env python3
# Peak cancellation unit testbenches: vectors from the model, build, run
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
import unit_common as common  # noqa: E402

import numpy as np  # noqa: E402

from model import chain, dsp, stimulus  # noqa: E402
from model.fixed import R  # noqa: E402

# Stage timing from the specification (Peak cancellation, Timing)
PC_LATENCY = 60
PC_ALLOCATION_LATENCY = 19
PC_ENERGY_LATENCY = 39

# Pulse builder budget: 700 slot periods of 32/3 clk_dp cycles
BUILD_LIMIT = 7466

TABLES = dsp.default_tables()
HB = TABLES["hb"]
K = len(HB) // 2
L = int(TABLES["L"])
G = int(TABLES["G"])
W = TABLES["w"]
TAPS = 4 * L + 1
LIMIT = 131071
QUIET_TAIL = 2 * L + 4 * K


def random_config(rng, slots=48, bins=None):
    enables = np.zeros(52, dtype=bool)
    enables[:slots] = True
    slot_map = np.array(bins if bins is not None else rng.integers(-26, 26, 52), dtype=np.int64)
    targets = rng.integers(1, 2 ** 31, 52)
    return targets, enables, slot_map


def pulse_words(pulse):
    pr, pi = pulse
    return [((int(r) & 0x3FFFF) << 18) | (int(i) & 0x3FFFF) for r, i in zip(pr, pi)]


def odd_amplitude(value):
    """Q impulse whose two largest odd-phase outputs are exactly value."""
    centre = int(HB[K])
    guess = int(round(value * 131072 / centre))
    for amplitude in range(guess - 3, guess + 4):
        if R(centre * amplitude, 17) == value:
            return amplitude
    raise ValueError(f"no Q impulse gives {value}")


class Stream:
    """One stage input stream with its swap, bank writes and thresholds."""

    def __init__(self, name, zi, zq, first, second, thresholds, swap, stop_at=-1, written=True):
        self.name = name
        self.zi = np.clip(np.asarray(zi, dtype=np.int64), -LIMIT, LIMIT)
        self.zq = np.clip(np.asarray(zq, dtype=np.int64), -LIMIT, LIMIT)
        self.first = first
        self.second = second
        self.thresholds = thresholds
        self.swap = swap
        self.stop_at = stop_at
        self.written = written
        if len(self.zi) % 3 or np.any(self.zi[-QUIET_TAIL:]) or np.any(self.zq[-QUIET_TAIL:]):
            raise ValueError(f"{name}: the stream must fill whole cycles and end quiet")
        if swap % 32 and swap % 3:
            raise ValueError(f"{name}: the swap must fall on a frame start or a cycle's first sample")

    def expected(self, swap=None, thresholds=None, second=None):
        n = len(self.zi)
        swap = self.swap if swap is None else swap
        thresholds = self.thresholds if thresholds is None else thresholds
        second = self.second if second is None else second
        if thresholds[0] == thresholds[1]:
            out_i, out_q, peaks = dsp.pc_stage(self.zi, self.zq, thresholds[0], self.first, G,
                                               [(swap, second)], HB)
        else:
            stage = chain.StageStream(G, [(-np.inf, self.first, thresholds[0]),
                                          (swap, second, thresholds[1])], HB, L)
            pad = np.zeros(4 * L, dtype=np.int64)
            _, out_i, out_q, peaks = stage.push(np.concatenate([self.zi, pad]), np.concatenate([self.zq, pad]))
            peaks = peaks[peaks["m"] < 2 * n]
            out_i, out_q = out_i[:n], out_q[:n]
            if len(out_i) != n:
                raise RuntimeError(f"{self.name}: the model stream came out short")
        return out_i, out_q, peaks


def noise(rng, n, sigma):
    return np.round(rng.standard_normal(n) * sigma).astype(np.int64), \
        np.round(rng.standard_normal(n) * sigma).astype(np.int64)


def quiet_window(zi, zq, centre, half):
    zi[max(0, centre - half): centre + half] = 0
    zq[max(0, centre - half): centre + half] = 0


def streams(rng):
    result = []
    pulse_a = dsp.pulse_build(*random_config(rng), W, L)
    pulse_b = dsp.pulse_build(*random_config(rng, 52, np.arange(-26, 26)), W, L)
    single = np.zeros(52, dtype=bool)
    single[0] = True
    pulse_edge = dsp.pulse_build(np.full(52, 10 ** 6), single, np.full(52, 25), W, L)

    # Composite from the model's filterbank, hot, with the pulse of its own slot plan
    case = dict(stimulus.CASE_DEFAULTS, name="unit", composite_dbfs=-10.0, seed=5)
    plan = stimulus.slot_plan(case, TABLES)
    periods = 330
    slots = stimulus.carriers(periods, plan["input_dbfs"], 6, TABLES["occupied_mhz"])
    gains = stimulus.manual_gains(slots, plan["targets"], plan["enables"])
    xi, xq = dsp.gain_apply(slots[..., 0], slots[..., 1], np.broadcast_to(gains, (periods, 52)))
    x = dsp.ifft64(dsp.frame_assemble((xi, xq), plan["enables"], plan["slot_map"], 0))
    zi, zq = dsp.polyphase(x, TABLES["h"])
    n = 3 * (len(zi) // 3)
    zi, zq = zi[:n].copy(), zq[:n].copy()
    zi[-QUIET_TAIL:] = 0
    zq[-QUIET_TAIL:] = 0
    plan_pulse = dsp.pulse_build(plan["targets"], plan["enables"], plan["slot_map"], W, L)
    result.append(Stream("filterbank composite, cut by a reset", zi, zq, plan_pulse, pulse_a,
                         (31000, 31000), 32 * 100, stop_at=n // 6))
    result.append(Stream("filterbank composite, swap on lane 1", zi, zq, plan_pulse, pulse_a,
                         (31000, 31000), 32 * 101))

    # Noise on both phases, swap on lane 2 with two spans that start either side of it
    n = 15000
    zi, zq = noise(rng, n, 10000)
    swap = 32 * 157
    quiet_window(zi, zq, swap + L, 30)
    zi[swap - 1 + L] = 60000
    zi[swap + L] = -55000
    zi[-QUIET_TAIL:] = 0
    zq[-QUIET_TAIL:] = 0
    stream = Stream("noise, swap on lane 2", zi, zq, pulse_a, pulse_b, (31000, 31000), swap)
    stream.taken = [2 * (swap - 1 + L), 2 * (swap + L)]
    stream.edge = True
    result.append(stream)

    # Dense clusters that exhaust the generators, and outputs pushed into saturation
    n = 10200
    zi, zq = noise(rng, n, 25000)
    for centre in range(300, 9500, 700):
        quiet_window(zi, zq, centre, 20)
        zi[centre] = LIMIT
        zi[centre + 1] = 131000
        zi[centre + 5] = -LIMIT
        zi[centre + 6] = -131000
    zi[-QUIET_TAIL:] = 0
    zq[-QUIET_TAIL:] = 0
    result.append(Stream("dense clusters, swap on lane 0", zi, zq, pulse_b, pulse_edge, (20000, 20000), 32 * 150))

    # Threshold change at a swap in a cycle without a frame start, which acts from its first sample
    n = 3 * 3100
    zi, zq = noise(rng, n, 10000)
    zi[-QUIET_TAIL:] = 0
    zq[-QUIET_TAIL:] = 0
    result.append(Stream("noise, threshold change at a swap without a frame start", zi, zq, pulse_b, pulse_a,
                         (29000, 31500), 3 * 1500))

    result.append(constructed(rng, pulse_a, pulse_b))

    # Noise straight after a reset. Bank 0 is in force and still holds the second pulse of the
    # stream before, which no span may play until the builder has written the bank again.
    n = 3 * 3100
    zi, zq = noise(rng, n, 12000)
    zi[-QUIET_TAIL:] = 0
    zq[-QUIET_TAIL:] = 0
    silent = np.zeros((2, TAPS), dtype=np.int64)
    result.append(Stream("noise on the bank left from before the reset", zi, zq, silent, pulse_a,
                         (30000, 30000), 32 * 130, written=False))
    return result


def constructed(rng, pulse_a, pulse_b):
    """Quiet stream with placed events; the threshold changes at the swap."""
    t_old, t_new = 30000, 32000
    n = 3 * 3100
    zi = np.zeros(n, dtype=np.int64)
    zq = np.zeros(n, dtype=np.int64)
    intent = []

    # d[-1] = 0: a peak at the first sample
    zi[0] = 40000
    intent.append(("first sample", 0, 40000 - t_old))

    # Even and odd values at the threshold and one above it
    zi[300] = t_old
    zi[520] = t_old + 1
    zi[740] = -(t_old + 1)
    intent += [("even at threshold", 600, None), ("even one above", 1040, 1), ("even one below -T", 1480, -1)]
    zq[960] = odd_amplitude(t_old)
    zq[1180] = odd_amplitude(t_old + 1)
    zq[1400] = -odd_amplitude(t_old + 1)
    intent += [("odd at threshold", 2 * 960 - 1, None), ("odd at threshold", 2 * 960 + 1, None),
               ("odd one above", 2 * 1180 - 1, 1), ("odd one above", 2 * 1180 + 1, 1),
               ("odd one below -T", 2 * 1400 - 1, -1), ("odd one below -T", 2 * 1400 + 1, -1)]

    # Plateau across both phases with a sign change: the peak is its last sample
    value = 35000
    zq[1620] = odd_amplitude(value)
    zi[1620] = -value
    intent += [("plateau start", 2 * 1620 - 1, None), ("plateau middle", 2 * 1620, None),
               ("plateau end", 2 * 1620 + 1, value - t_old)]

    # Three even peaks in one cycle, alone and while both generators are busy
    for base in (1842, 2460, 2463, 2466):
        zi[base: base + 3] = [50000, -45000, 60000]
    intent += [("three in one cycle", 2 * 1842, 20000), ("three in one cycle", 2 * 1844, 30000)]

    # Peaks on every position k of a cycle
    for cycle, k in zip(range(1000, 1600, 100), range(6)):
        centre = 3 * cycle + k // 2
        if k % 2:
            zq[centre + 1] = odd_amplitude(34000)
            intent.append((f"odd position {k}", 2 * centre + 1, 4000))
        else:
            zi[centre] = 41000
            intent.append((f"even position {k}", 2 * centre, 11000))

    # Threshold change at a frame start on lane 1: 31000 is a peak before it and not after it
    swap = 32 * 149
    zi[swap - 1] = 31000
    zi[swap] = 0
    zi[swap + 1] = 31000
    zi[swap + 4] = 33000
    intent += [("old threshold before the swap", 2 * (swap - 1), 1000),
               ("new threshold after the swap", 2 * (swap + 1), None),
               ("new threshold after the swap", 2 * (swap + 4), 1000)]
    zi[swap + 400] = -45000
    intent.append(("span in the new bank", 2 * (swap + 400), -13000))
    stream = Stream("constructed events, threshold change on lane 1", zi, zq, pulse_a, pulse_b,
                    (t_old, t_new), swap)
    stream.intent = intent
    stream.edge = True
    return stream


def check_intent(stream, out_i, peaks):
    """Check that the stimulus does what it is meant to, and that the swap point matters."""
    taken = dict(zip(peaks["m"].tolist(), peaks["generator"].tolist()))
    for m in getattr(stream, "taken", []):
        if taken.get(m, -1) < 0:
            common.fail(f"{stream.name}: the peak at m = {m} is not taken in the model")
    if np.array_equal(out_i, stream.expected(second=stream.first)[0]):
        common.fail(f"{stream.name}: the second bank changes nothing")
    if stream.thresholds[0] != stream.thresholds[1] and \
            np.array_equal(out_i, stream.expected(thresholds=(stream.thresholds[0],) * 2)[0]):
        common.fail(f"{stream.name}: the new threshold changes nothing")
    if getattr(stream, "edge", False):
        for shift in (-3, 3):
            if np.array_equal(out_i, stream.expected(swap=stream.swap + shift)[0]):
                common.fail(f"{stream.name}: moving the swap by {shift} samples changes nothing")
    found = dict(zip(peaks["m"].tolist(), peaks["c"].tolist()))
    for what, m, c in getattr(stream, "intent", []):
        if c is None and m in found:
            common.fail(f"{stream.name}: {what} at m = {m} is a peak in the model")
        if c is not None and found.get(m) != c:
            common.fail(f"{stream.name}: {what} at m = {m} gives {found.get(m)}, intended {c}")


def write_stage(folder, rng):
    os.makedirs(folder, exist_ok=True)
    listing = []
    totals = {"peaks": 0, "odd": 0, "dropped": 0, "saturated": 0, "three": 0, "energies": 0}
    for index, stream in enumerate(streams(rng)):
        out_i, out_q, peaks = stream.expected()
        check_intent(stream, out_i, peaks)
        n = len(stream.zi)
        cycles = n // 3
        taken = peaks["generator"] >= 0
        dropped = np.bincount(peaks["m"][~taken] // 6, minlength=cycles)[:cycles]
        if dropped.max() > 3:
            common.fail(f"{stream.name}: more than three peaks in one cycle")
        at_limit = np.abs(np.concatenate([out_i, out_q])) == LIMIT
        totals["peaks"] += len(peaks)
        totals["odd"] += int(np.count_nonzero(peaks["m"] & 1))
        totals["dropped"] += int(np.count_nonzero(~taken))
        totals["three"] += int(np.count_nonzero(np.bincount(peaks["m"] // 6) == 3))
        totals["saturated"] += int(np.count_nonzero(at_limit))

        # Frame energies: frame f closes at the cycle of sample 32 (f + 1)
        frames = (n - 1) // 32
        energy = np.zeros(frames + 1, dtype=object)
        for n0, c in zip(peaks["n0"][taken].tolist(), peaks["c"][taken].tolist()):
            energy[n0 // 32] += c * c
        base = f"{folder}/stream{index}"
        with open(base + ".energy", "w") as handle:
            for f in range(frames):
                handle.write(f"{(32 * (f + 1)) // 3 + PC_ENERGY_LATENCY} {int(energy[f]):012x}\n")
        totals["energies"] += frames

        # Stream cycles: flags, threshold port, samples and bank writes
        swap_cycle = stream.swap // 3
        writes = {}
        second = pulse_words(stream.second)
        for j in range(TAPS):
            writes[100 + j] = (j, second[j])
        garbage = rng.integers(0, 2 ** 36, TAPS)
        for j in range(TAPS):
            writes[swap_cycle + 1100 + j] = (j, int(garbage[j]))
        if 100 + TAPS >= swap_cycle or swap_cycle + 1100 + TAPS > cycles:
            common.fail(f"{stream.name}: bank writes do not fit the stream")
        threshold_noise = rng.integers(0, 2 ** 17, cycles)
        with open(base + ".in", "w") as handle:
            for t in range(cycles):
                start = sum(1 << l for l in range(3) if (3 * t + l) % 32 == 0)
                swap = int(t == swap_cycle)
                threshold = stream.thresholds[1] if swap else int(threshold_noise[t])
                lanes = []
                for l in range(3):
                    lanes += [stream.zi[3 * t + l], stream.zq[3 * t + l]]
                enable, (address, data) = (1, writes[t]) if t in writes else (0, (0, 0))
                handle.write(f"{start:x} {swap} {threshold:05x} " + " ".join(common.hex_word(v, 18) for v in lanes)
                             + f" {enable} {address:03x} {data:09x}\n")
        with open(base + ".out", "w") as handle:
            for t in range(cycles):
                start = sum(1 << l for l in range(3) if (3 * t + l) % 32 == 0)
                lanes = []
                for l in range(3):
                    lanes += [out_i[3 * t + l], out_q[3 * t + l]]
                handle.write(f"{start:x} {int(t == swap_cycle)} " + " ".join(common.hex_word(v, 18) for v in lanes)
                             + f" {int(dropped[t])}\n")
        with open(base + ".bank", "w") as handle:
            handle.writelines(f"{word:09x}\n" for word in pulse_words(stream.first))
        listing.append(f"{base} {cycles} {stream.thresholds[0]} {frames} {stream.stop_at} {int(stream.written)}\n")
        common.say(f"  stream {index}: {stream.name}, {cycles} cycles, {len(peaks)} peaks "
                   f"({int(np.count_nonzero(peaks['m'] & 1))} odd), {int(np.count_nonzero(~taken))} dropped"
                   + (f", reset at cycle {stream.stop_at}" if stream.stop_at >= 0 else "")
                   + ("" if stream.written else ", first bank not written after the reset"))
    with open(os.path.join(folder, "streams.txt"), "w") as handle:
        handle.writelines(listing)
    common.say("vectors: {peaks} peaks, {odd} odd, {dropped} dropped, {three} cycles with three peaks, "
               "{saturated} saturated outputs, {energies} frame energies".format(**totals))
    if min(totals["odd"], totals["dropped"], totals["saturated"], totals["three"]) == 0:
        common.fail("the stage vectors miss odd peaks, overflow, saturation or three peaks in a cycle")


def builder_configs(rng):
    configs = []
    configs.append(("48 random slots", *random_config(rng)))
    configs.append(("52 slots on every bin, full targets", np.full(52, 2 ** 31 - 1), np.ones(52, dtype=bool),
                    np.arange(-26, 26)))
    targets, enables, slot_map = random_config(rng, 52, rng.integers(-4, 4, 52))
    configs.append(("52 slots sharing eight bins", targets, enables, slot_map))
    single = np.zeros(52, dtype=bool)
    single[51] = True
    configs.append(("slot 51 alone on bin -1", np.full(52, 123456789), single, np.full(52, -1)))
    configs.append(("no slot enabled", rng.integers(1, 2 ** 31, 52), np.zeros(52, dtype=bool),
                    rng.integers(-26, 26, 52)))
    edges = np.zeros(52, dtype=bool)
    edges[[0, 1, 2]] = True
    configs.append(("bins -26, 25 and 0", np.array([10 ** 9, 1, 4] + [0] * 49), edges,
                    np.array([-26, 25, 0] + [0] * 49)))
    targets, enables, slot_map = random_config(rng, 52, np.arange(-26, 26))
    enables = rng.random(52) < 0.5
    targets[rng.random(52) < 0.2] = 0
    configs.append(("random enables, some zero targets", targets, enables, slot_map))
    return configs


def write_builder(folder, rng):
    os.makedirs(folder, exist_ok=True)
    listing = []
    for index, (name, targets, enables, slot_map) in enumerate(builder_configs(rng)):
        pulse = dsp.pulse_build(targets, enables, slot_map, W, L)
        base = f"{folder}/config{index}"
        with open(base + ".slots", "w") as handle:
            for s in range(52):
                handle.write(f"{int(enables[s])} {int(slot_map[s]) & 63:02x} {int(targets[s]):08x}\n")
        with open(base + ".bank", "w") as handle:
            handle.writelines(f"{word:09x}\n" for word in pulse_words(pulse))
        listing.append(f"{base}\n")
        common.say(f"  config {index}: {name}, p[0] = ({int(pulse[0][2 * L])}, {int(pulse[1][2 * L])})")
    with open(os.path.join(folder, "configs.txt"), "w") as handle:
        handle.writelines(listing)


# Power-ups from a random flip-flop state that gave a tap write in the first reset cycle on the
# RTL of release 2.3
RANDOM_START_SEEDS = [106, 234, 329]


def power_up(args, vectors, packages, libraries, here, timing):
    """The stage bench with a tap write pending at every reset, then from random flip-flop states."""
    passed = failed = 0
    common.say("stage with a tap write pending at reset")
    stage = common.build(args.build, "tb_pc_stage", packages + [os.path.join(here, "tb_pc_stage.sv")], libraries)
    result = common.run(stage, [f"+vectors={vectors}/stage", "+preload"] + timing,
                        os.path.join(args.build, "tb_pc_stage-preload.log"), timeout=120)
    passed += result[0]
    failed += result[1]

    random_start = common.build(args.build, "tb_pc_stage", packages + [os.path.join(here, "tb_pc_stage.sv")],
                                libraries, flags=["--x-initial", "unique"])
    seeds = RANDOM_START_SEEDS if args.seeds is None else [int(v) for v in args.seeds.split(",")]
    for seed in seeds:
        common.say(f"stage from the random flip-flop state of seed {seed}")
        result = common.run(random_start, [f"+vectors={vectors}/stage", "+verilator+rand+reset+2",
                                           f"+verilator+seed+{seed}"] + timing,
                            os.path.join(args.build, f"tb_pc_stage-seed{seed}.log"), timeout=120)
        passed += result[0]
        failed += result[1]
    return passed, failed


def main():
    args = common.arguments("pc", "peak cancellation unit testbenches against model.dsp",
                            [("--power-up", {"action": "store_true",
                                             "help": "run the stage bench from a pending tap write "
                                                     "and from random flip-flop states only"}),
                             ("--seeds", {"help": "comma-separated seeds of the random starts"})])
    os.makedirs(args.build, exist_ok=True)
    rng = np.random.default_rng(args.seed)
    vectors = os.path.join(args.build, "vectors")
    common.say("stage vectors")
    write_stage(os.path.join(vectors, "stage"), rng)
    common.say("builder vectors")
    write_builder(os.path.join(vectors, "builder"), rng)

    here = os.path.dirname(os.path.abspath(__file__))
    packages = [os.path.join(args.rtl, name) for name in ("ifagg_pkg.sv", "ifagg_tables_pkg.sv", "pc/pc_pkg.sv")]
    libraries = [os.path.join(args.rtl, "pc"), os.path.join(args.rtl, "fb")]
    timing = [f"+latency={PC_LATENCY}", f"+allocation={PC_ALLOCATION_LATENCY}", f"+energy={PC_ENERGY_LATENCY}"]
    if args.power_up:
        common.finish(*power_up(args, vectors, packages, libraries, here, timing))
    passed = failed = 0
    stage = common.build(args.build, "tb_pc_stage", packages + [os.path.join(here, "tb_pc_stage.sv")], libraries)
    builder = common.build(args.build, "tb_pulse_builder", packages + [os.path.join(here, "tb_pulse_builder.sv")],
                           libraries)
    for binary, plusargs in ((stage, [f"+vectors={vectors}/stage"] + timing),
                             (builder, [f"+vectors={vectors}/builder", f"+limit={BUILD_LIMIT}"])):
        result = common.run(binary, plusargs, os.path.join(args.build, os.path.basename(binary) + ".log"),
                            timeout=120)
        passed += result[0]
        failed += result[1]
    common.finish(passed, failed)


if __name__ == "__main__":
    main()
