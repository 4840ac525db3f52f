# Capture taps and statistics of the chain
import numpy as np

from model import dsp, readback

from test_chain import manual_chain


def run_chain(periods, seed):
    return manual_chain(periods, seed, ("dac", "z0", "z2"))


def test_taps_equal_the_direct_composition():
    run, direct = run_chain(160, 41)
    streams = readback.tap_streams(run)
    for tap, name in (("before", "z0"), ("after", "z2")):
        zi, zq = streams[tap]
        assert len(zi) > 32 * 100
        assert np.array_equal(zi, direct[name][0][:len(zi)])
        assert np.array_equal(zq, direct[name][1][:len(zq)])
    assert not np.array_equal(streams["before"][0][:len(streams["after"][0])], streams["after"][0])


def test_capture_words_hold_i_above_q():
    words = readback.capture_words([1, -1, -131072], [-2, 131071, 0])
    assert words.tolist() == [(1 << 18) | 0x3FFFE, (0x3FFFF << 18) | 0x1FFFF, 0x20000 << 18]


def test_statistics_count_dropped_peaks_and_clips():
    run, direct = run_chain(160, 42)
    counts = readback.statistics(run)
    dac = np.concatenate([part[1] for part in run.records["dac"]])
    assert counts["CLIP_EVEN"] == dsp.clip_counts(dac)["even"]
    assert counts["CLIP_ODD"] == dsp.clip_counts(dac)["odd"]
    for stage in (1, 2):
        dropped = int(np.count_nonzero(direct[f"peaks{stage}"]["generator"] < 0))
        assert counts[f"OVERFLOW{stage}"] <= dropped
    assert counts["OVERFLOW1"] > 0
    assert len(counts["window_energy"]) == 160 // 64


def test_window_energy_covers_frames_64w_to_64w_63():
    run, direct = run_chain(640, 43)
    counts = readback.statistics(run)
    for window, value in enumerate(counts["window_energy"]):
        energy = 0
        for stage in (1, 2):
            peaks = direct[f"peaks{stage}"]
            inside = (peaks["generator"] >= 0) & (peaks["n0"] // 32 // 64 == window)
            energy += int((peaks["c"][inside].astype(object) ** 2).sum())
        assert value == energy >> 16
    assert max(counts["window_energy"]) > 0


def test_clip_counts_saturate_at_all_ones():
    run, _ = run_chain(64, 44)
    run.clips = {"even": (1 << 32) + 5, "odd": (1 << 32) - 1, "total": (1 << 33) + 4}
    counts = readback.statistics(run)
    assert counts["CLIP_EVEN"] == 0xFFFF_FFFF
    assert counts["CLIP_ODD"] == 0xFFFF_FFFF
