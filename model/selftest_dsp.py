# DSP model self-checks
import math
import os
import sys

import numpy as np

if __package__ in (None, ""):
    sys.path.insert(0, os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
    __package__ = "model"

from . import dsp, measure
from .design_tables import csd_digits, required_mirror_rejection_db
from .fixed import R, SAT, isqrt

results = {"passed": 0, "failed": 0}


def check(name, condition, detail=""):
    status = "pass" if condition else "FAIL"
    results["passed" if condition else "failed"] += 1
    print(f"  {status}  {name}" + (f"  ({detail})" if detail else ""), flush=True)


def test_fixed():
    print("fixed-point functions")
    check("R rounds half up", R(np.array([3, -3, 2, -2, 5]), 1).tolist() == [2, -1, 1, -1, 3])
    check("SAT is symmetric", SAT(np.array([200000, -200000]), 18).tolist() == [131071, -131071])
    rng = np.random.default_rng(1)
    values = rng.integers(0, 2 ** 62, 20000)
    roots = np.array([math.isqrt(int(v)) for v in values])
    squares = roots * roots
    check("isqrt matches math.isqrt", np.array_equal(isqrt(values), roots))
    check("isqrt at perfect squares", np.array_equal(isqrt(squares), roots)
          and np.array_equal(isqrt(squares - 1), roots - 1))


def test_ifft():
    print("IFFT")
    rng = np.random.default_rng(2)
    vr = rng.integers(-32767, 32768, (500, 8))
    vi = rng.integers(-32767, 32768, (500, 8))
    out_r, out_i = dsp.idft8((vr, vi))
    exact = np.fft.ifft(vr + 1j * vi, axis=-1) * 8
    error = np.abs(out_r + 1j * out_i - exact).max()
    check("idft8 against numpy", error < 4, f"max error {error:.2f}")

    xr = rng.integers(-32767, 32768, (2000, 64))
    xi = rng.integers(-32767, 32768, (2000, 64))
    out_r, out_i = dsp.ifft64((xr, xi))
    exact = np.fft.ifft(xr + 1j * xi, axis=-1) * 64 / 8
    error = np.abs(out_r + 1j * out_i - exact)
    check("ifft64 equals x/8 within rounding", error.max() < 4 and np.sqrt(np.mean(error ** 2)) < 1.2, f"max error {error.max():.2f}, rms {np.sqrt(np.mean(error ** 2)):.2f}")

    big = np.full((1, 64), 32767)
    out_r, _ = dsp.ifft64((big, big))
    check("ifft64 saturates at 18 bits", out_r.max() == 131071)


def test_frame_assembler():
    print("frame assembler")
    samples = np.array([[100, 200, 300]] * 2)
    zero = np.zeros_like(samples)
    xr, _ = dsp.frame_assemble((samples, zero), [True, True, True], [3, 3, -1], 0)
    check("higher slot wins a shared bin", xr[0, 3] == 200 and xr[0, 63] == 300)
    check("odd bin negated on odd period", xr[1, 3] == -200 and xr[1, 63] == -300)
    xr, _ = dsp.frame_assemble((samples, zero), [True, False, True], [3, 3, -1], 0)
    check("disabled slot does not write", xr[0, 3] == 100 and np.count_nonzero(xr[0]) == 2)


def test_polyphase(tables):
    print("polyphase filter")
    h = tables["h"]
    check("prototype is symmetric with DC gain 32", np.array_equal(h, h[::-1]) and int(h.sum()) == 32 << 16,
          f"sum {int(h.sum())}")
    check("prototype fits 18 bits", int(np.abs(h).max()) <= 131071)
    frames = 400
    for b in (0, 5, -17, 25):
        xr = np.zeros((frames, 64), dtype=np.int64)
        xr[:, b % 64] = 8000
        periods = np.arange(frames)
        xr = np.where((((b % 64) * periods) & 1)[:, None].astype(bool), -xr, xr)
        x = dsp.ifft64((xr, np.zeros_like(xr)))
        zi, zq = dsp.polyphase(x, tables["h"])
        z = (zi + 1j * zq)[64 * 32:]
        n = np.arange(64 * 32, frames * 32)
        reference = 8000 * np.exp(2j * np.pi * b * n / 64)
        error = np.sqrt(np.mean(np.abs(z - reference) ** 2)) / 8000
        check(f"bin {b} tone at the right frequency and level", error < 5e-3, f"relative error {error:.1e}")


def test_halfband(tables):
    print("halfband")
    hb = tables["hb"]
    check("hb is symmetric", np.array_equal(hb, hb[::-1]))
    check("hb sum close to 2**17", abs(int(hb.sum()) - 2 ** 17) < 200, f"sum {int(hb.sum())}")
    edge = np.linspace(0, 101.76, 500)
    rejection = -20 * np.log10(measure.halfband_mirror_response(hb, edge).max())
    required = required_mirror_rejection_db()
    check("mirror rejection meets the derived figure", rejection >= required,
          f"{rejection:.1f} dB against {required:.1f} dB")
    n = np.arange(4000)
    q = np.round(60000 * np.sin(2 * np.pi * 0.1 * n)).astype(np.int64)
    qodd = dsp.halfband_odd(q, hb)
    reference = 60000 * np.sin(2 * np.pi * 0.1 * (n + 0.5))
    error = np.abs(qodd - reference)[100:-100].max()
    bound = 60000 * 2 * 10 ** (-rejection / 20) + 1
    check("odd phase interpolates a tone", error < bound, f"max error {error:.2f}, bound {bound:.1f}")
    digits = csd_digits(hb[len(hb) // 2:])
    check("CSD digits reported", sum(digits) > 0, f"{digits}")


def test_pulse(tables):
    print("pulse builder")
    L = tables["L"]
    bins = np.arange(48) - 24
    targets = np.round(1e6 * 10 ** (np.linspace(0, -3, 48))).astype(np.int64)
    pr, pi = dsp.pulse_build(targets, np.ones(48, dtype=bool), bins, tables["w"], L)
    centre = 2 * L
    check("p[0] near 65536", abs(pr[centre] - 65536) <= 48, f"p[0] = ({pr[centre]}, {pi[centre]})")
    check("p[0] imaginary part zero", pi[centre] == 0)
    check("p[-h] is conj(p[h])", np.array_equal(pr, pr[::-1]) and np.array_equal(pi, -pi[::-1]))
    zero_r, zero_i = dsp.pulse_build(np.zeros(48, dtype=np.int64), np.ones(48, dtype=bool), bins, tables["w"], L)
    check("zero targets give a zero pulse", not zero_r.any() and not zero_i.any())


def test_stage(tables):
    print("peak cancellation stage")
    L = tables["L"]
    hb = tables["hb"]
    bins = np.arange(48) - 24
    pulse = dsp.pulse_build(np.full(48, 10 ** 6), np.ones(48, dtype=bool), bins, tables["w"], L)

    n = 4000
    threshold = 25000

    # Cancel one isolated even peak
    zi = np.zeros(n, dtype=np.int64)
    zq = np.zeros(n, dtype=np.int64)
    zi[1000 - L:1000 + L + 1] += R(40000 * pulse[0][0::2], 16)
    zq[1000 - L:1000 + L + 1] += R(40000 * pulse[1][0::2], 16)
    out_i, out_q, peaks = dsp.pc_stage(zi, zq, threshold, pulse, 2, hb=hb)
    main = peaks[peaks["m"] == 2000]
    check("even peak found", len(main) == 1 and main["generator"][0] == 0 and main["c"][0] == zi[1000] - threshold,
          f"{len(peaks)} peaks in all")
    check("cancelled peak lands at the threshold", abs(int(out_i[1000]) - threshold) < 20, f"I[1000] = {out_i[1000]}")

    # Place three peaks, the third too soon for two generators
    zi = np.zeros(n, dtype=np.int64)
    zq = np.zeros(n, dtype=np.int64)
    for centre in (1000, 1040, 1080):
        zi[centre - L:centre + L + 1] += R(40000 * pulse[0][0::2], 16)
        zq[centre - L:centre + L + 1] += R(40000 * pulse[1][0::2], 16)
    _, _, peaks = dsp.pc_stage(zi, zq, threshold, pulse, 2, hb=hb)
    main = peaks[np.isin(peaks["m"], [2000, 2080, 2160])]
    check("third peak overflows with two generators", main["generator"].tolist() == [0, 1, -1], f"{main['generator'].tolist()}")

    # Check the generator release rule at the exact cycle boundary
    free_at = 3 * ((300 + L) // 3 + 1) + L
    check("generator free one cycle after its span", dsp.allocate_generators(np.array([600, 2 * free_at]), L, 1).tolist() == [0, 0])
    check("generator busy in the last cycle of its span", dsp.allocate_generators(np.array([600, 2 * free_at - 2]), L, 1).tolist() == [0, -1])
    check("odd span starts one sample later", dsp.allocate_generators(np.array([600, 2 * free_at - 1]), L, 1).tolist() == [0, 0])

    # Odd peak: a half-sample pulse turned by j
    zi = np.zeros(n, dtype=np.int64)
    zq = np.zeros(n, dtype=np.int64)
    centre = 2000
    zi[centre - L + 1:centre + L + 1] -= R(40000 * pulse[1][1::2], 16)
    zq[centre - L + 1:centre + L + 1] += R(40000 * pulse[0][1::2], 16)
    out_i, out_q, peaks = dsp.pc_stage(zi, zq, threshold, pulse, 2, hb=hb)
    odd_peak = peaks[peaks["m"] == 2 * centre + 1]
    after = dsp.halfband_odd(out_q, hb)[centre]
    check("odd peak detected on Qodd", len(odd_peak) == 1 and odd_peak["generator"][0] == 0)
    check("odd peak cancelled to the threshold", abs(int(after) - threshold) < 300, f"Qodd = {after}")

    # Later bank applies to spans that start after the switch
    other = (pulse[0] // 2, pulse[1] // 2)
    zi = np.zeros(n, dtype=np.int64)
    zq = np.zeros(n, dtype=np.int64)
    for centre in (1000, 3000):
        zi[centre] = 40000
    out_i, _, _ = dsp.pc_stage(zi, zq, threshold, pulse, 2, [(2000, other)], hb=hb)
    expected_first = 40000 - R(15000 * pulse[0][2 * L], 16)
    expected_second = 40000 - R(15000 * other[0][2 * L], 16)
    check("bank in force at span start is used", out_i[1000] == expected_first and out_i[3000] == expected_second,
          f"{out_i[1000]}, {out_i[3000]}")


def test_output():
    print("upconverter, ramp and clip counts")
    zi = np.array([10, 20, 30, 40])
    zq = np.zeros(4, dtype=np.int64)
    y = dsp.upconvert(zi, zq, np.array([65536, 65536]))
    check("even samples carry (-1)**n I", y[0::2].tolist() == [10, -20, 30, -40])
    check("ramp at 65536 is the identity", dsp.ramp(y, 65536).tolist() == y.tolist())
    check("ramp at 32768 halves with rounding", dsp.ramp(np.array([3, -3, 40000]), 32768).tolist() == [2, -1, 20000])
    dac = dsp.ramp(np.array([40000, 0, -40000, 32767, 5, -32768]), 65536)
    counts = dsp.clip_counts(dac)
    check("clip counts by phase", counts == {"even": 2, "odd": 2, "total": 4}, f"{counts}")


def test_poisson():
    print("Poisson bound")
    check("zero counts give 3.00", abs(measure.poisson_upper(0) - 2.9957) < 1e-3)
    check("ten counts give 17.0", abs(measure.poisson_upper(10) - 16.962) < 2e-2, f"{measure.poisson_upper(10):.3f}")


def main():
    tables = dsp.default_tables()
    test_fixed()
    test_ifft()
    test_frame_assembler()
    test_polyphase(tables)
    test_halfband(tables)
    test_pulse(tables)
    test_stage(tables)
    test_output()
    test_poisson()
    print(f"{results['passed']} passed, {results['failed']} failed")
    return 1 if results["failed"] else 0


if __name__ == "__main__":
    sys.exit(main())
