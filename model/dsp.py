# Bit-exact signal path
import json
import math
import os

import numpy as np

from .fixed import R, SAT, clamp, isqrt

TABLES_PATH = os.path.join(os.path.dirname(os.path.abspath(__file__)), "tables.json")

PEAK_DTYPE = np.dtype([("m", np.int64), ("n0", np.int64), ("c", np.int64), ("generator", np.int64)])

BITREV3 = (0, 4, 2, 6, 1, 5, 3, 7)


def trig_tables():
    index64 = range(64)
    index128 = range(128)
    return {
        "W_cos": np.array([round(65536 * math.cos(2 * math.pi * i / 64)) for i in index64], dtype=np.int64),
        "W_sin": np.array([round(65536 * math.sin(2 * math.pi * i / 64)) for i in index64], dtype=np.int64),
        "Ec": np.array([round(65536 * math.cos(math.pi * i / 64)) for i in index128], dtype=np.int64),
        "Es": np.array([round(65536 * math.sin(math.pi * i / 64)) for i in index128], dtype=np.int64),
    }


TRIG = trig_tables()


def load_tables(path=None):
    with open(path or TABLES_PATH) as handle:
        raw = json.load(handle)
    tables = dict(raw)
    for key in ("h", "hb", "w", "W_cos", "W_sin", "Ec", "Es"):
        tables[key] = np.array(raw[key], dtype=np.int64)
    return tables


_default_tables = None


def default_tables():
    global _default_tables
    if _default_tables is None:
        _default_tables = load_tables()
    return _default_tables


# Slot gain

def gain_apply(i, q, g_eff):
    i = np.asarray(i, dtype=np.int64)
    q = np.asarray(q, dtype=np.int64)
    g_eff = np.asarray(g_eff, dtype=np.int64)
    return SAT(R(i * g_eff, 8), 16), SAT(R(q * g_eff, 8), 16)


# Frame assembler

def frame_assemble(samples_by_slot, enables, slot_map, P):
    si, sq = (np.atleast_2d(np.asarray(part, dtype=np.int64)) for part in samples_by_slot)
    frames, slots = si.shape
    enables = np.broadcast_to(np.asarray(enables, dtype=bool), (frames, slots))
    slot_map = np.broadcast_to(np.asarray(slot_map, dtype=np.int64), (frames, slots))
    periods = np.asarray(P, dtype=np.int64)
    if periods.ndim == 0:
        periods = periods + np.arange(frames, dtype=np.int64)

    xr = np.zeros((frames, 64), dtype=np.int64)
    xi = np.zeros((frames, 64), dtype=np.int64)
    rows = np.arange(frames)

    # Write slots in ascending order so the higher-numbered slot wins a shared bin
    for s in range(slots):
        k = slot_map[:, s] % 64
        on = enables[:, s]
        xr[rows, k] = np.where(on, si[:, s], xr[rows, k])
        xi[rows, k] = np.where(on, sq[:, s], xi[rows, k])

    # Apply the alternating sign of odd bins on odd periods
    bins = np.arange(64, dtype=np.int64)
    flip = ((bins[None, :] * periods[:, None]) & 1).astype(bool)
    xr = np.where(flip, -xr, xr)
    xi = np.where(flip, -xi, xi)
    return xr, xi


# IFFT

def _rot45(re, im):
    return R((re - im) * 46341, 16), R((re + im) * 46341, 16)


def _j(re, im):
    return -im, re


def idft8(v):
    vr, vi = (np.asarray(part, dtype=np.int64) for part in v)

    ar = [None] * 8
    ai = [None] * 8
    for i in range(4):
        ar[i] = vr[..., i] + vr[..., i + 4]
        ai[i] = vi[..., i] + vi[..., i + 4]
        ar[i + 4] = vr[..., i] - vr[..., i + 4]
        ai[i + 4] = vi[..., i] - vi[..., i + 4]
    ar[5], ai[5] = _rot45(ar[5], ai[5])
    ar[6], ai[6] = _j(ar[6], ai[6])
    ar[7], ai[7] = _j(*_rot45(ar[7], ai[7]))

    br = [None] * 8
    bi = [None] * 8
    for h in (0, 4):
        for i in range(2):
            br[h + i] = ar[h + i] + ar[h + i + 2]
            bi[h + i] = ai[h + i] + ai[h + i + 2]
            br[h + i + 2] = ar[h + i] - ar[h + i + 2]
            bi[h + i + 2] = ai[h + i] - ai[h + i + 2]
        br[h + 3], bi[h + 3] = _j(br[h + 3], bi[h + 3])

    outr = [None] * 8
    outi = [None] * 8
    for p in range(4):
        outr[BITREV3[2 * p]] = br[2 * p] + br[2 * p + 1]
        outi[BITREV3[2 * p]] = bi[2 * p] + bi[2 * p + 1]
        outr[BITREV3[2 * p + 1]] = br[2 * p] - br[2 * p + 1]
        outi[BITREV3[2 * p + 1]] = bi[2 * p] - bi[2 * p + 1]
    return np.stack(outr, axis=-1), np.stack(outi, axis=-1)


def ifft64(X):
    xr, xi = (np.atleast_2d(np.asarray(part, dtype=np.int64)) for part in X)
    frames = xr.shape[0]

    # Transform over k1 for every k2, giving B[m1][k2] held as [k2][m1]
    vr = xr.reshape(frames, 8, 8).transpose(0, 2, 1)
    vi = xi.reshape(frames, 8, 8).transpose(0, 2, 1)
    br, bi = idft8((vr, vi))
    br = R(br, 2)
    bi = R(bi, 2)

    # Rotate by W[k2 * m1]
    index = np.outer(np.arange(8), np.arange(8))
    wc = TRIG["W_cos"][index]
    ws = TRIG["W_sin"][index]
    cr = R(br * wc - bi * ws, 16)
    ci = R(br * ws + bi * wc, 16)

    # Transform over k2 for every m1, then order as m1 + 8 m2
    outr, outi = idft8((cr.transpose(0, 2, 1), ci.transpose(0, 2, 1)))
    outr = SAT(R(outr, 1), 18).transpose(0, 2, 1).reshape(frames, 64)
    outi = SAT(R(outi, 1), 18).transpose(0, 2, 1).reshape(frames, 64)
    return outr, outi


# Polyphase filter

def polyphase(x_frames, h, history=None):
    h = np.asarray(h, dtype=np.int64)
    taps = len(h) // 32
    result = []
    for part, index in zip(x_frames, range(2)):
        part = np.atleast_2d(np.asarray(part, dtype=np.int64))
        frames = part.shape[0]
        if history is None:
            past = np.zeros((taps - 1, 64), dtype=np.int64)
        else:
            past = np.asarray(history[index], dtype=np.int64)[-(taps - 1):]
        full = np.concatenate([past, part])

        accumulator = np.zeros((frames, 32), dtype=np.int64)
        for t in range(taps):
            start = taps - 1 - t
            half = 32 * (t % 2)
            accumulator += h[32 * t:32 * t + 32][None, :] * full[start:start + frames, half:half + 32]
        result.append(SAT(R(accumulator, 13), 18).reshape(-1))
    return result[0], result[1]


# Halfband odd phase

def halfband_odd(q, hb):
    q = np.asarray(q, dtype=np.int64)
    hb = np.asarray(hb, dtype=np.int64)
    K = len(hb) // 2
    padded = np.concatenate([np.zeros(K - 1, dtype=np.int64), q, np.zeros(K, dtype=np.int64)])
    n = len(q)

    accumulator = np.zeros(n, dtype=np.int64)
    if np.array_equal(hb, hb[::-1]):
        for i in range(K):
            accumulator += hb[i] * (padded[i:i + n] + padded[2 * K - 1 - i:2 * K - 1 - i + n])
    else:
        for i in range(2 * K):
            accumulator += hb[i] * padded[i:i + n]
    return SAT(R(accumulator, 17), 18)


# Pulse builder

def _winners(enables, slot_map):
    owner = {}
    for s, (on, b) in enumerate(zip(enables, slot_map)):
        if on:
            owner[int(b) % 64] = (s, int(b))
    return sorted(owner.values(), key=lambda item: item[1])


def full_window(w, L):
    w = np.asarray(w, dtype=np.int64)
    if len(w) == 4 * L + 1:
        return w
    if len(w) != 2 * L + 1:
        raise ValueError("window length must be 2L+1 (one side) or 4L+1")
    return np.concatenate([w[:0:-1], w])


def pulse_build(targets, enables, slot_map, w, L):
    window = full_window(w, L)
    owners = _winners(enables, slot_map)
    weights = [(b, isqrt(int(targets[s]))) for s, b in owners]
    total = sum(weight for _, weight in weights)
    if total == 0:
        zero = np.zeros(4 * L + 1, dtype=np.int64)
        return zero, zero.copy()

    # Sum the per-bin phasors on the half-sample grid of one period
    u = np.arange(128, dtype=np.int64)
    sum_r = np.zeros(128, dtype=np.int64)
    sum_i = np.zeros(128, dtype=np.int64)
    for b, weight in weights:
        v = (weight << 16) // total

        # Use the signed map entry, not the IFFT bin, because the odd taps tell b from b + 64
        index = (b * u) % 128
        sum_r += v * TRIG["Ec"][index]
        sum_i += v * TRIG["Es"][index]
    qr = R(sum_r, 16)
    qi = R(sum_i, 16)

    # Window the periodic pulse over h = -2L .. 2L
    h = np.arange(-2 * L, 2 * L + 1, dtype=np.int64)
    pr = R(window * qr[h % 128], 16)
    pi = R(window * qi[h % 128], 16)
    return pr, pi


# Peak cancellation stage

def detect_peaks(zi, zq, threshold, hb):
    qodd = halfband_odd(zq, hb)
    d = np.empty(2 * len(zi), dtype=np.int64)
    d[0::2] = zi
    d[1::2] = qodd
    magnitude = np.abs(d)

    # Samples outside the stream compare as zero
    before = np.concatenate([[0], magnitude[:-1]])
    after = np.concatenate([magnitude[1:], [0]])
    m = np.nonzero((magnitude > threshold) & (magnitude >= before) & (magnitude > after))[0]
    value = d[m]
    c = np.where(value > 0, value - threshold, value + threshold)
    return m.astype(np.int64), c.astype(np.int64)


def allocate_generators(m, L, G):
    n0 = m >> 1
    start = n0 - L + (m & 1)
    first_cycle = start // 3
    last_cycle = (n0 + L) // 3

    generator = np.full(len(m), -1, dtype=np.int64)
    busy_until = [-math.inf] * G
    for index, (cycle_a, cycle_e) in enumerate(zip(first_cycle.tolist(), last_cycle.tolist())):
        for i in range(G):
            if busy_until[i] < cycle_a:
                busy_until[i] = cycle_e
                generator[index] = i
                break
    return generator


def _bank_index(start, schedule):
    if not schedule:
        return np.zeros(len(start), dtype=np.int64)
    switch = np.array([entry[0] for entry in schedule], dtype=np.int64)
    return np.searchsorted(switch, start, side="right")


def _subtract_pulses(length, n0, c, odd, pulse, L):
    pr, pi = (np.asarray(part, dtype=np.int64) for part in pulse)
    delta_i = np.zeros(length + 4 * L + 2, dtype=np.float64)
    delta_q = np.zeros(length + 4 * L + 2, dtype=np.float64)
    minlength = len(delta_i)

    # Offset every index by 2L so spans that start before sample 0 stay in range
    for parity in (0, 1):
        select = odd == parity
        if not np.any(select):
            continue
        tap_r = pr[parity::2]
        tap_i = pi[parity::2]
        span = np.arange(len(tap_r), dtype=np.int64) - L + parity
        for chunk in range(0, int(np.count_nonzero(select)), 2048):
            centre = n0[select][chunk:chunk + 2048]
            coeff = c[select][chunk:chunk + 2048][:, None]
            index = (centre[:, None] + span[None, :] + 2 * L).reshape(-1)
            part_r = R(coeff * tap_r[None, :], 16).reshape(-1)
            part_i = R(coeff * tap_i[None, :], 16).reshape(-1)

            # The odd phase is the pulse turned by j: (-c pi, c pr)
            if parity == 0:
                delta_i += np.bincount(index, weights=part_r, minlength=minlength)
                delta_q += np.bincount(index, weights=part_i, minlength=minlength)
            else:
                delta_i -= np.bincount(index, weights=part_i, minlength=minlength)
                delta_q += np.bincount(index, weights=part_r, minlength=minlength)

    keep = slice(2 * L, 2 * L + length)
    return np.rint(delta_i[keep]).astype(np.int64), np.rint(delta_q[keep]).astype(np.int64)


def pc_stage(zi, zq, threshold, pulse, G, pulse_bank_schedule=None, hb=None):
    if hb is None:
        hb = default_tables()["hb"]
    zi = np.asarray(zi, dtype=np.int64)
    zq = np.asarray(zq, dtype=np.int64)
    L = (len(pulse[0]) - 1) // 4

    m, c = detect_peaks(zi, zq, int(threshold), hb)
    generator = allocate_generators(m, L, G)
    peaks = np.zeros(len(m), dtype=PEAK_DTYPE)
    peaks["m"] = m
    peaks["n0"] = m >> 1
    peaks["c"] = c
    peaks["generator"] = generator

    taken = generator >= 0
    n0 = peaks["n0"][taken]
    coeff = c[taken]
    odd = (m[taken] & 1).astype(np.int64)

    # Each generator keeps the bank in force when its span starts
    banks = [pulse] + [entry[1] for entry in (pulse_bank_schedule or [])]
    bank = _bank_index(n0 - L + odd, pulse_bank_schedule)
    delta_i = np.zeros(len(zi), dtype=np.int64)
    delta_q = np.zeros(len(zi), dtype=np.int64)
    for index in np.unique(bank):
        select = bank == index
        part_i, part_q = _subtract_pulses(len(zi), n0[select], coeff[select], odd[select], banks[index], L)
        delta_i += part_i
        delta_q += part_q

    return SAT(zi - delta_i, 18), SAT(zq - delta_q, 18), peaks


# Output interpolator, upconverter and ramp

def upconvert(zi, zq, hb):
    zi = np.asarray(zi, dtype=np.int64)
    qodd = halfband_odd(zq, hb)
    sign = 1 - 2 * (np.arange(len(zi), dtype=np.int64) & 1)
    y = np.empty(2 * len(zi), dtype=np.int64)
    y[0::2] = sign * zi
    y[1::2] = -sign * qodd
    return y


def ramp(y, a_schedule):
    y = np.asarray(y, dtype=np.int64)
    a = np.asarray(a_schedule, dtype=np.int64)
    return clamp(R(y * a, 16), -32768, 32767)


def clip_counts(dac, m0=0):
    dac = np.asarray(dac)
    full = (dac == -32768) | (dac == 32767)
    even_first = (m0 % 2) == 0
    first = int(np.count_nonzero(full[0::2]))
    second = int(np.count_nonzero(full[1::2]))
    even, odd = (first, second) if even_first else (second, first)
    return {"even": even, "odd": odd, "total": even + odd}


# Composite to DAC

def composite_to_dac(z, tables, thresholds, pulse, G=None, a_schedule=65536, cancel=True,
                     bank_schedule_1=None, bank_schedule_2=None):
    zi, zq = (np.asarray(part, dtype=np.int64) for part in z)
    hb = tables["hb"]
    G = tables["G"] if G is None else G
    result = {"z0": (zi, zq)}

    if cancel:
        zi1, zq1, peaks1 = pc_stage(zi, zq, thresholds[0], pulse, G, bank_schedule_1, hb)
        zi2, zq2, peaks2 = pc_stage(zi1, zq1, thresholds[1], pulse, G, bank_schedule_2, hb)
    else:
        zi1, zq1, zi2, zq2 = zi, zq, zi, zq
        peaks1 = peaks2 = np.zeros(0, dtype=PEAK_DTYPE)
    result.update(z1=(zi1, zq1), z2=(zi2, zq2), peaks1=peaks1, peaks2=peaks2)

    y = upconvert(zi2, zq2, hb)
    dac = ramp(y, a_schedule)
    result.update(y=y, dac=dac, clips=clip_counts(dac))
    return result
