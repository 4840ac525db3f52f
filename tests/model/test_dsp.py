# Signal path arithmetic of the model
import math

import numpy as np
import pytest

from model import dsp
from model.fixed import R

import reference as ref

TABLES = dsp.default_tables()
IDENTITY_HB = np.array([1 << 17, 0], dtype=np.int64)   # Qodd[n] = Q[n], so d = I, Q interleaved


def pairs(re, im):
    return list(zip((int(v) for v in re), (int(v) for v in im)))


# Slot gain and frame assembler

@pytest.mark.parametrize("i, g, expected", [
    (2047, 4096, 32752), (-2048, 4096, -32767), (2047, 131071, 32767), (-2048, 131071, -32767),
    (1, 128, 1), (-1, 128, 0), (3, 128, 2), (-3, 128, -1), (100, 0, 0),
])
def test_gain_apply(i, g, expected):
    xi, xq = dsp.gain_apply([i], [-i], [g])
    assert xi.tolist() == [expected]
    assert xq.tolist() == [ref.saturate(ref.round_half_up(-i * g, 8), 16)]


def test_frame_assembler_map_and_signs():
    si = np.array([[10, 20, 30, 40, 50]] * 2)
    sq = -si
    enables = [True, True, True, False, True]
    slot_map = [5, 5, -26, 7, -1]
    xr, xi = dsp.frame_assemble((si, sq), enables, slot_map, 6)
    expected = np.zeros(64, dtype=np.int64)
    expected[5] = 20
    expected[38] = 30
    expected[63] = 50
    assert xr[0].tolist() == expected.tolist()
    assert xi[0].tolist() == (-expected).tolist()
    odd = expected.copy()
    odd[1::2] *= -1
    assert xr[1].tolist() == odd.tolist()


# IFFT

def test_idft8_against_listing_and_numpy():
    rng = np.random.default_rng(11)
    vr = rng.integers(-32767, 32768, (300, 8))
    vi = rng.integers(-32767, 32768, (300, 8))
    vr[0] = 32767
    vi[0] = -32767
    vr[1] = -32767
    vi[1] = -32767
    out_r, out_i = dsp.idft8((vr, vi))
    for row in range(300):
        got = pairs(out_r[row], out_i[row])
        assert got == ref.idft8(pairs(vr[row], vi[row]))

    # ROT45 rounds twice per output; |46341/65536 - 1/sqrt2| * 2**17 adds below 0.2
    exact = np.fft.ifft(vr + 1j * vi, axis=-1) * 8
    error = np.maximum(np.abs(out_r - exact.real), np.abs(out_i - exact.imag))
    assert error.max() <= 1.2


def frame_pairs(xr, xi):
    return pairs(xr, xi)


def ifft_cases():
    rng = np.random.default_rng(12)
    frames = [(rng.integers(-32767, 32768, 64), rng.integers(-32767, 32768, 64)) for _ in range(6)]
    full = np.full(64, 32767)
    frames.append((full, full))
    frames.append((-full, full))
    frames.append((rng.choice([-32767, 32767], 64), rng.choice([-32767, 32767], 64)))
    for k in (0, 1, 7, 8, 33, 63):
        single_r = np.zeros(64, dtype=np.int64)
        single_i = np.zeros(64, dtype=np.int64)
        single_r[k] = 32767
        single_i[k] = -12345
        frames.append((single_r, single_i))
    return frames


@pytest.mark.parametrize("index", range(len(ifft_cases())))
def test_ifft64_against_formula(index):
    xr, xi = ifft_cases()[index]
    out_r, out_i = dsp.ifft64((xr[None, :], xi[None, :]))
    assert pairs(out_r[0], out_i[0]) == ref.ifft64(frame_pairs(xr, xi))


def test_ifft64_saturates_full_scale():
    full = np.full((1, 64), 32767)
    out_r, out_i = dsp.ifft64((full, full))
    assert out_r[0, 0] == 131071 and out_i[0, 0] == 131071
    out_r, out_i = dsp.ifft64((-full, -full))
    assert out_r[0, 0] == -131071 and out_i[0, 0] == -131071
    assert np.abs(out_r[0, 1:]).max() <= 4


def test_ifft64_is_x_over_8_within_rounding():
    # Below 8192 per bin the twiddle quantization stays under 0.4 LSB, and the three rounding
    # steps and two ROT45 passes bound the error by 11 LSB per component.
    rng = np.random.default_rng(13)
    xr = rng.integers(-8192, 8193, (400, 64))
    xi = rng.integers(-8192, 8193, (400, 64))
    out_r, out_i = dsp.ifft64((xr, xi))
    exact = np.fft.ifft(xr + 1j * xi, axis=-1) * 8
    error = np.concatenate([(out_r - exact.real).ravel(), (out_i - exact.imag).ravel()])
    assert np.abs(error).max() <= 11
    assert np.sqrt(np.mean(error ** 2)) < 1.0


@pytest.mark.parametrize("k", [0, 1, 5, 31, 32, 38, 63])
def test_ifft64_single_bin(k):
    xr = np.zeros((1, 64), dtype=np.int64)
    xi = np.zeros((1, 64), dtype=np.int64)
    xr[0, k] = 32000
    out_r, out_i = dsp.ifft64((xr, xi))
    m = np.arange(64)
    expected = 4000 * np.exp(2j * np.pi * k * m / 64)
    assert np.abs(out_r[0] - expected.real).max() <= 2
    assert np.abs(out_i[0] - expected.imag).max() <= 2


# Polyphase filter

def test_polyphase_impulse_by_hand():
    h = TABLES["h"]
    frames = 8
    xr = np.zeros((frames, 64), dtype=np.int64)
    xi = np.zeros((frames, 64), dtype=np.int64)
    xr[0, 5] = 1000
    xr[0, 37] = 1000
    xi[0, 5] = -3
    zr, zi = dsp.polyphase((xr, xi), h)
    expected_r = np.zeros(32 * frames, dtype=np.int64)
    expected_i = np.zeros(32 * frames, dtype=np.int64)
    for t in range(7):
        expected_r[32 * t + 5] = (int(h[5 + 32 * t]) * 1000 + 4096) >> 13
        if t % 2 == 0:
            expected_i[32 * t + 5] = (int(h[5 + 32 * t]) * -3 + 4096) >> 13
    assert zr.tolist() == expected_r.tolist()
    assert zi.tolist() == expected_i.tolist()


def test_polyphase_one_sample_by_hand():
    h = TABLES["h"]
    rng = np.random.default_rng(14)
    xr = rng.integers(-131071, 131072, (9, 64))
    xi = rng.integers(-131071, 131072, (9, 64))
    zr, zi = dsp.polyphase((xr, xi), h)
    P, r = 8, 19
    total = sum(int(h[r + 32 * t]) * int(xr[P - t, (r + 32 * t) % 64]) for t in range(7))
    assert zr[32 * P + r] == max(-131071, min(131071, (total + 4096) >> 13))


def test_polyphase_against_formula_with_zero_history():
    h = TABLES["h"]
    rng = np.random.default_rng(15)
    xr = rng.integers(-40000, 40001, (10, 64))
    xi = rng.integers(-40000, 40001, (10, 64))
    zr, zi = dsp.polyphase((xr, xi), h)
    frames = [pairs(xr[p], xi[p]) for p in range(10)]
    expected = [ref.polyphase_sample(frames, h, P, r) for P in range(10) for r in range(32)]
    assert pairs(zr, zi) == expected


def test_polyphase_history_continues_the_stream():
    h = TABLES["h"]
    rng = np.random.default_rng(16)
    xr = rng.integers(-131071, 131072, (20, 64))
    xi = rng.integers(-131071, 131072, (20, 64))
    whole_r, whole_i = dsp.polyphase((xr, xi), h)
    tail_r, tail_i = dsp.polyphase((xr[8:], xi[8:]), h, history=(xr[:8], xi[:8]))
    assert np.array_equal(tail_r, whole_r[256:]) and np.array_equal(tail_i, whole_i[256:])


def test_polyphase_saturates():
    h = TABLES["h"]
    sign = np.where(h >= 0, 1, -1)
    frames = np.zeros((7, 64), dtype=np.int64)
    r = 16
    for t in range(7):
        frames[6 - t, (r + 32 * t) % 64] = 131071 * sign[r + 32 * t]
    zr, zi = dsp.polyphase((frames, -frames), h)
    assert zr[32 * 6 + r] == 131071 and zi[32 * 6 + r] == -131071


# Halfband odd phase

def test_halfband_impulse():
    hb = TABLES["hb"]
    K = len(hb) // 2
    q = np.zeros(80, dtype=np.int64)
    q[40] = 1 << 17
    out = dsp.halfband_odd(q, hb)
    expected = np.zeros(80, dtype=np.int64)
    for i in range(2 * K):
        expected[40 + K - 1 - i] = hb[i]
    assert out.tolist() == expected.tolist()

    q[40] = -1000
    out = dsp.halfband_odd(q, hb)
    assert out.tolist() == [ref.halfband_odd(q, hb, n) for n in range(80)]
    assert out[39] == out[40] == R(int(hb[K]) * -1000, 17)


def test_halfband_at_stream_edges_and_saturation():
    hb = TABLES["hb"]
    rng = np.random.default_rng(17)
    q = rng.integers(-131071, 131072, 60)
    assert dsp.halfband_odd(q, hb).tolist() == [ref.halfband_odd(q, hb, n) for n in range(60)]
    K = len(hb) // 2
    worst = np.where(hb >= 0, 131071, -131071)
    q = np.zeros(2 * K + 10, dtype=np.int64)
    q[5:5 + 2 * K] = worst
    assert dsp.halfband_odd(q, hb)[5 + K - 1] == 131071


def test_halfband_general_table():
    hb = np.array([100, -2000, 70000, 9000, -300, 5], dtype=np.int64)
    q = np.random.default_rng(18).integers(-131071, 131072, 40)
    assert dsp.halfband_odd(q, hb).tolist() == [ref.halfband_odd(q, hb, n) for n in range(40)]


# Detection

def interleave(d):
    d = list(d)
    if len(d) % 2:
        d.append(0)
    return np.array(d[0::2], dtype=np.int64), np.array(d[1::2], dtype=np.int64)


def detect(d, threshold):
    zi, zq = interleave(d)
    m, c = dsp.detect_peaks(zi, zq, threshold, IDENTITY_HB)
    return list(zip(m.tolist(), c.tolist()))


@pytest.mark.parametrize("d, threshold, expected", [
    ([0, 5, 5, 0], 3, [(2, 2)]),                 # plateau: the last sample of it
    ([0, 5, 5, 5, 1, 0], 3, [(3, 2)]),
    ([5, 0, 0, 0], 3, [(0, 2)]),                 # d[-1] = 0
    ([-5, 0, 0, 0], 3, [(0, -2)]),
    ([0, 5, -5, 0], 3, [(2, -2)]),               # tie across a sign change
    ([0, -5, 5, 0], 3, [(2, 2)]),
    ([0, 3, 0, 0], 3, []),                       # at the threshold
    ([0, 4, 0, 0], 3, [(1, 1)]),                 # one above
    ([0, -4, 0, 0], 3, [(1, -1)]),
    ([0, 6, 9, 0], 3, [(2, 6)]),
    ([0, 9, 6, 0], 3, [(1, 6)]),
    ([9, 0, 9, 0, 9, 0], 3, [(0, 6), (2, 6), (4, 6)]),      # three peaks in one cycle
    ([0, 9, 0, -9, 0, 9], 3, [(1, 6), (3, -6), (5, 6)]),
    ([7, 7, 7, 7, 7, 7, 0, 0], 3, [(5, 4)]),
    ([0, 131071, 0, -131071], 0, [(1, 131071), (3, -131071)]),
])
def test_detection_rule(d, threshold, expected):
    assert detect(d, threshold) == expected


def test_detection_random_against_rule():
    rng = np.random.default_rng(19)
    d = rng.integers(-40, 41, 3000)
    d[rng.random(3000) < 0.3] = 20
    for threshold in (0, 10, 19, 20, 30):
        assert detect(d, threshold) == ref.peaks(d.tolist(), threshold)


def test_detection_on_real_halfband():
    hb = TABLES["hb"]
    rng = np.random.default_rng(20)
    zi = rng.integers(-30000, 30001, 500)
    zq = rng.integers(-30000, 30001, 500)
    qodd = [ref.halfband_odd(zq, hb, n) for n in range(500)]
    d = [v for pair in zip(zi.tolist(), qodd) for v in pair]
    m, c = dsp.detect_peaks(zi, zq, 25000, hb)
    assert list(zip(m.tolist(), c.tolist())) == ref.peaks(d, 25000)


# Generator allocation

L = TABLES["L"]


def allocation(ms, G=2, length=L):
    return dsp.allocate_generators(np.array(ms, dtype=np.int64), length, G).tolist()


def test_allocation_cycle_rule():
    # Peak at n0 = 300 spans 204 to 396, last cycle 132
    first = 600
    assert allocation([first, 2 * (396 + L)]) == [0, 1]                   # starts at 396, cycle 132
    assert allocation([first, 2 * (398 + L)]) == [0, 1]                   # 398 is still cycle 132
    assert allocation([first, 2 * (399 + L)]) == [0, 0]                   # 399 is cycle 133
    assert allocation([first, 2 * (398 + L - 1) + 1]) == [0, 1]           # odd span starts n0 - L + 1
    assert allocation([first, 2 * (399 + L - 1) + 1]) == [0, 0]


def test_allocation_overflow_and_lowest_free():
    ms = [600, 610, 620, 2 * (399 + L), 2 * (400 + L), 2 * (401 + L)]
    assert allocation(ms) == [0, 1, -1, 0, -1, -1]
    assert allocation(ms, G=3) == [0, 1, 2, 0, -1, -1]
    assert allocation([1, 2, 3]) == [0, 1, -1]                           # spans before sample 0


def test_allocation_against_rule():
    rng = np.random.default_rng(21)
    ms = np.sort(rng.choice(20000, 400, replace=False))
    for G in (1, 2, 3):
        assert allocation(ms.tolist(), G) == ref.allocate(ms.tolist(), L, G)


# Cancellation

def small_pulse(length):
    rng = np.random.default_rng(22)
    taps = 4 * length + 1
    return rng.integers(-70000, 70001, taps), rng.integers(-70000, 70001, taps)


def stage(zi, zq, threshold, pulse, G=2, schedule=None):
    return dsp.pc_stage(np.array(zi, dtype=np.int64), np.array(zq, dtype=np.int64), threshold, pulse, G,
                        schedule, IDENTITY_HB)


def test_even_peak_signs():
    Ls = 4
    pr, pi = small_pulse(Ls)
    zi = np.zeros(30, dtype=np.int64)
    zq = np.zeros(30, dtype=np.int64)
    zi[10] = 1100
    out_i, out_q, peaks = stage(zi, zq, 1000, (pr, pi))
    assert peaks["m"].tolist() == [20] and peaks["c"].tolist() == [100]
    for n in range(30):
        if 6 <= n <= 14:
            h = 2 * (n - 10) + 2 * Ls
            assert out_i[n] == zi[n] - R(100 * int(pr[h]), 16)
            assert out_q[n] == -R(100 * int(pi[h]), 16)
        else:
            assert out_i[n] == zi[n] and out_q[n] == 0


def test_odd_peak_signs():
    Ls = 4
    pr, pi = small_pulse(Ls)
    zi = np.zeros(30, dtype=np.int64)
    zq = np.zeros(30, dtype=np.int64)
    zq[10] = -1100
    out_i, out_q, peaks = stage(zi, zq, 1000, (pr, pi))
    assert peaks["m"].tolist() == [21] and peaks["c"].tolist() == [-100]
    for n in range(30):
        if 7 <= n <= 14:
            h = 2 * (n - 10) - 1 + 2 * Ls
            assert out_i[n] == R(-100 * int(pi[h]), 16)
            assert out_q[n] == zq[n] - R(-100 * int(pr[h]), 16)
        else:
            assert out_i[n] == 0 and out_q[n] == zq[n]


def test_stage_against_rule():
    Ls = 6
    pulse = small_pulse(Ls)
    rng = np.random.default_rng(23)
    zi = rng.integers(-2000, 2001, 400)
    zq = rng.integers(-2000, 2001, 400)
    for index in rng.choice(400, 40, replace=False):
        zi[index] = rng.choice([-1, 1]) * rng.integers(3000, 131072)
    for index in rng.choice(400, 40, replace=False):
        zq[index] = rng.choice([-1, 1]) * rng.integers(3000, 131072)
    out_i, out_q, peaks = stage(zi, zq, 2500, pulse, G=2)
    d = [v for pair in zip(zi.tolist(), zq.tolist()) for v in pair]
    found = ref.peaks(d, 2500)
    owner = ref.allocate([m for m, _ in found], Ls, 2)
    assert peaks["m"].tolist() == [m for m, _ in found]
    assert peaks["generator"].tolist() == owner
    assert -1 in owner
    taken = [peak for peak, g in zip(found, owner) if g >= 0]
    expected = ref.cancel(pairs(zi, zq), taken, pulse, Ls)
    assert pairs(out_i, out_q) == expected


def test_bank_switch_at_span_start():
    Ls = 4
    first = small_pulse(Ls)
    second = (-first[0], first[1] // 2)
    zi = np.zeros(60, dtype=np.int64)
    zi[20] = 1100      # span 16 to 24
    zi[40] = 1100      # span 36 to 44
    zq = np.zeros(60, dtype=np.int64)
    for switch, banks in ((36, (0, 1)), (37, (0, 0)), (16, (1, 1)), (17, (0, 1))):
        out_i, out_q, _ = stage(zi, zq, 1000, first, schedule=[(switch, second)])
        for centre, bank in zip((20, 40), banks):
            pulse = (first, second)[bank]
            assert out_i[centre] == 1100 - R(100 * int(pulse[0][2 * Ls]), 16)


def test_output_saturates():
    Ls = 2
    pr = np.zeros(4 * Ls + 1, dtype=np.int64)
    pi = np.zeros(4 * Ls + 1, dtype=np.int64)
    pr[2 * Ls + 2] = -131071            # tap h = 2 reaches n0 + 1
    zi = np.array([0, 0, 131071, 131000, 0, 0], dtype=np.int64)
    out_i, _, _ = stage(zi, np.zeros(6, dtype=np.int64), 0, (pr, pi))
    assert out_i[3] == 131071


# Pulse builder

W = TABLES["w"]


def test_pulse_centre_and_symmetry():
    rng = np.random.default_rng(24)
    targets = rng.integers(1, 2 ** 31, 52)
    enables = np.ones(52, dtype=bool)
    slot_map = np.concatenate([np.arange(-26, 26)])
    pr, pi = dsp.pulse_build(targets, enables, slot_map, W, L)
    weights = [math.isqrt(int(t)) for t in targets]
    total = sum(weights)
    assert pr[2 * L] == sum((wb << 16) // total for wb in weights)
    assert pi[2 * L] == 0
    assert np.array_equal(pr, pr[::-1])
    assert np.abs(pi + pi[::-1]).max() <= 1


def test_pulse_symmetric_weights():
    targets = np.zeros(52, dtype=np.int64)
    enables = np.zeros(52, dtype=bool)
    slot_map = np.zeros(52, dtype=np.int64)
    for s, (b, t) in enumerate([(3, 10 ** 6), (-3, 10 ** 6), (20, 4 * 10 ** 8), (-20, 4 * 10 ** 8), (0, 5000)]):
        targets[s], enables[s], slot_map[s] = t, True, b
    pr, pi = dsp.pulse_build(targets, enables, slot_map, W, L)
    assert not pi.any()
    assert np.array_equal(pr, pr[::-1])


@pytest.mark.parametrize("b", [0, -1, 1, -26, 25])
def test_pulse_single_bin(b):
    targets = np.zeros(52, dtype=np.int64)
    enables = np.zeros(52, dtype=bool)
    slot_map = np.zeros(52, dtype=np.int64)
    targets[7], enables[7], slot_map[7] = 123456, True, b
    pr, pi = dsp.pulse_build(targets, enables, slot_map, W, L)
    for h in (-2 * L, -5, -1, 0, 1, 2, 2 * L):
        ec, es = ref.half_phasor((b * h) % 128)
        assert pr[h + 2 * L] == R(int(W[abs(h)]) * ec, 16)
        assert pi[h + 2 * L] == R(int(W[abs(h)]) * es, 16)
    if b == 0:
        assert pr[2 * L] == 65536 and pr.tolist() == [int(W[abs(h)]) for h in range(-2 * L, 2 * L + 1)]


def test_pulse_winner_and_empty():
    targets = np.zeros(52, dtype=np.int64)
    enables = np.zeros(52, dtype=bool)
    slot_map = np.zeros(52, dtype=np.int64)
    zero = dsp.pulse_build(targets, enables, slot_map, W, L)
    assert not zero[0].any() and not zero[1].any()
    targets[2], enables[2], slot_map[2] = 10 ** 6, True, 4
    targets[9], enables[9], slot_map[9] = 4 * 10 ** 6, True, 4
    targets[11], enables[11], slot_map[11] = 10 ** 6, True, -5
    targets[12], enables[12], slot_map[12] = 9 * 10 ** 8, False, 6
    got = dsp.pulse_build(targets, enables, slot_map, W, L)
    expected = ref.pulse(targets, enables, slot_map, W, L)
    assert got[0].tolist() == expected[0] and got[1].tolist() == expected[1]
    # weights 2000 (slot 9 wins bin 4) and 1000 give V = 43690 and 21845
    assert got[0][2 * L] == 43690 + 21845


def test_pulse_against_formula():
    rng = np.random.default_rng(25)
    for _ in range(3):
        targets = rng.integers(0, 2 ** 31, 52)
        enables = rng.random(52) < 0.8
        slot_map = rng.integers(-26, 26, 52)
        got = dsp.pulse_build(targets, enables, slot_map, W, L)
        expected = ref.pulse(targets, enables, slot_map, W, L)
        assert got[0].tolist() == expected[0] and got[1].tolist() == expected[1]


# Output

def test_upconvert_signs():
    hb = TABLES["hb"]
    zi = np.array([100, 200, -300, 400, 500], dtype=np.int64)
    zq = np.array([7000, -8000, 9000, 1000, -2000], dtype=np.int64)
    y = dsp.upconvert(zi, zq, hb)
    qodd = [ref.halfband_odd(zq, hb, n) for n in range(5)]
    for n in range(5):
        assert y[2 * n] == (-1) ** n * zi[n]
        assert y[2 * n + 1] == -((-1) ** n) * qodd[n]


@pytest.mark.parametrize("y, a, expected", [
    (40000, 65536, 32767), (-40000, 65536, -32768), (32767, 65536, 32767), (-32768, 65536, -32768),
    (32767, 32768, 16384), (-32767, 32768, -16383), (131071, 0, 0), (1, 32768, 1), (-1, 32768, 0),
    (-131071, 65535, -32768),
])
def test_dac_code(y, a, expected):
    assert dsp.ramp([y], [a]).tolist() == [expected]


def test_full_scale_counting():
    dac = np.array([32767, -32768, 0, 32766, -32767, 32767, -32768, 5])
    assert dsp.clip_counts(dac) == {"even": 2, "odd": 2, "total": 4}
    assert dsp.clip_counts(dac, m0=1) == {"even": 2, "odd": 2, "total": 4}
    assert dsp.clip_counts(dac[1:], m0=1) == {"even": 1, "odd": 2, "total": 3}
    assert dsp.clip_counts(dac[1:], m0=0) == {"even": 2, "odd": 1, "total": 3}
