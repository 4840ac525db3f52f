# Streaming stages with the detection interpolator
import numpy as np

from model import chain, dsp

import reference as ref

TABLES = dsp.default_tables()
HD = TABLES["hd"]
L = TABLES["L"]


def hot_composite(length, seed):
    rng = np.random.default_rng(seed)
    zi = np.round(rng.standard_normal(length) * 12000).astype(np.int64)
    zq = np.round(rng.standard_normal(length) * 12000).astype(np.int64)
    zi[length - 200:] = 0
    zq[length - 200:] = 0
    return zi, zq


def pulse_of(seed):
    rng = np.random.default_rng(seed)
    targets = rng.integers(10 ** 5, 10 ** 8, 52)
    return dsp.pulse_build(targets, np.ones(52, dtype=bool), np.arange(-26, 26), TABLES["w"], L)


def test_stage_stream_with_detector_matches_whole_stage_around_bank_switch():
    first, second = pulse_of(31), pulse_of(32)
    for trial in range(24):
        rng = np.random.default_rng(100 + trial)
        zi, zq = hot_composite(4000, 200 + trial)
        switch = int(rng.integers(1000, 3000))
        out_i, out_q, peaks = dsp.pc_stage(zi, zq, 30000, first, 2, [(switch, second)], HD)
        stream = chain.StageStream(2, [(-np.inf, first, 30000), (switch, second, 30000)], HD, L)

        # Cut the input on both sides of the switch, within the detector's look-ahead
        cuts = {switch + offset for offset in (-6, -4, -3, -1, 0, 1, 3, 4)}
        cuts |= set(rng.integers(1, 3999, 20).tolist())
        sizes = np.diff([0] + sorted(cuts) + [4000])
        got_i, got_q = [], []
        position = 0
        for size in sizes:
            _, part_i, part_q, _ = stream.push(zi[position:position + size], zq[position:position + size])
            position += size
            got_i.append(part_i)
            got_q.append(part_q)
        got_i = np.concatenate(got_i)
        got_q = np.concatenate(got_q)
        assert len(got_i) > 3500 and len(peaks) > 20
        assert np.array_equal(got_i, out_i[:len(got_i)]) and np.array_equal(got_q, out_q[:len(got_q)])


def test_threshold_switch_with_detector_one_sample_at_a_time():
    pulse = pulse_of(34)
    for trial in range(16):
        zi, zq = hot_composite(3000, 300 + trial)
        switch = 1200 + 7 * trial
        stream = chain.StageStream(2, [(-np.inf, pulse, 26000), (switch, pulse, 33000)], HD, L)
        found = []
        position = 0
        for size in [switch - 5] + [1] * 7 + [3000]:
            _, _, _, part = stream.push(zi[position:position + size], zq[position:position + size])
            position += size
            found.append(part)
        peaks = np.concatenate(found)
        d = np.empty(6000, dtype=np.int64)
        d[0::2] = zi
        d[1::2] = dsp.halfband_odd(zq, HD)
        expected = [p for p in ref.peaks(d.tolist(), 26000) if p[0] < 2 * switch]
        expected += [p for p in ref.peaks(d.tolist(), 33000) if p[0] >= 2 * switch]
        got = list(zip(peaks["m"].tolist(), peaks["c"].tolist()))
        assert got == expected[:len(got)] and len(got) >= len(expected) - 2
        assert any(m >= 2 * switch for m, _ in got)
