# Detection interpolator margin cases
import math

import numpy as np

from model import dsp, runs_dsp

TABLES = dsp.default_tables()
HB = TABLES["hb"]
HD = TABLES["hd"]
T1 = TABLES["T1"]
LEVEL1 = 31000
ERROR_52 = TABLES["figures"]["detector"]["error_52"]


def spread_segment(slots, bins_by_rank, seed):
    """One clipping-run segment of 30 dB spread slots, the strongest on the first bin listed."""
    bins = np.arange(slots) - slots // 2
    levels = np.empty(slots)
    for rank, b in enumerate(bins_by_rank):
        levels[np.nonzero(bins == b)[0][0]] = -30.0 * rank / (slots - 1)
    targets = runs_dsp.slot_targets(levels)
    gains = runs_dsp.slot_gains(targets)
    i, q = runs_dsp.carriers(slots, 20000, seed, 3.6)
    z = runs_dsp.composite(i, q, gains, bins)
    pulse = dsp.pulse_build(targets, np.ones(slots, dtype=bool), bins, TABLES["w"], TABLES["L"])
    return dsp.composite_to_dac(z, TABLES, (TABLES["T1"], TABLES["T2"]), pulse, G=TABLES["G"])


def test_in_phase_peak_at_level_is_detected():
    # Q-only tone at the 101.76 MHz band edge, its crest on the odd sample after composite 200
    n = np.arange(400)
    zq = np.round(31002 * np.cos(2 * np.pi * 101.76 / 245.76 * (n - 200.5))).astype(np.int64)
    zi = np.zeros_like(zq)
    print("hb", dsp.halfband_odd(zq, HB)[200], "hd", dsp.halfband_odd(zq, HD)[200], "T1", T1)
    assert dsp.halfband_odd(zq, HB)[200] == LEVEL1
    m, _ = dsp.detect_peaks(zi, zq, T1, HD)
    assert 401 in m.tolist()


def test_no_peak_at_level_read_below_threshold_with_strong_slots_near_61_mhz():
    # 48 slots over 30 dB, ranked by distance from bins -16 and 16
    bins = np.arange(48) - 24
    ranking = sorted(bins.tolist(), key=lambda b: abs(abs(b) - 16) + 0.01 * b)
    result = spread_segment(48, ranking, 1_480_024)
    q = result["z0"][1]
    exact = dsp.halfband_odd(q, HB)
    estimate = dsp.halfband_odd(q, HD)
    print("composite 365156: hb", exact[365156], "hd", estimate[365156])
    missed = np.nonzero((np.abs(exact) >= LEVEL1) & (np.abs(estimate) <= T1))[0]
    assert not len(missed), f"peaks at the level read at or below T1 at {missed.tolist()}"


def test_peak_residue_within_bound_with_strong_slots_at_low_band_edge():
    # 52 slots over 30 dB, the strongest on bin -26 and the weakest on bin 25
    result = spread_segment(52, list(range(-26, 26)), 1_520_087)
    zi, zq = result["z0"]
    exact = dsp.halfband_odd(zq, HB)
    estimate = dsp.halfband_odd(zq, HD)
    m = 1051341
    print("d[m-1..m+1]", zi[m >> 1], exact[m >> 1], zi[(m >> 1) + 1], "hd", estimate[m >> 1])
    residue = abs(int(dsp.halfband_odd(result["z1"][1], HB)[m >> 1]))
    bound = T1 + math.ceil(ERROR_52 * abs(int(exact[m >> 1])))
    print("residue", residue, "bound", bound)
    assert residue <= bound
