# Straightforward integer forms of the datapath formulas
import math


def round_half_up(x, s):
    if s == 0:
        return x
    return (x + (1 << (s - 1))) >> s


def saturate(x, w):
    limit = (1 << (w - 1)) - 1
    return max(-limit, min(limit, x))


def twiddle(i):
    return round(65536 * math.cos(2 * math.pi * i / 64)), round(65536 * math.sin(2 * math.pi * i / 64))


def half_phasor(i):
    return round(65536 * math.cos(math.pi * i / 64)), round(65536 * math.sin(math.pi * i / 64))


def rot45(v):
    re, im = v
    return round_half_up((re - im) * 46341, 16), round_half_up((re + im) * 46341, 16)


def turn(v):
    re, im = v
    return -im, re


def add(x, y):
    return x[0] + y[0], x[1] + y[1]


def sub(x, y):
    return x[0] - y[0], x[1] - y[1]


def idft8(v):
    """Eight complex integer pairs in, eight out, written from the radix-2 DIF listing."""
    a = [None] * 8
    for i in range(4):
        a[i] = add(v[i], v[i + 4])
        a[i + 4] = sub(v[i], v[i + 4])
    a[5] = rot45(a[5])
    a[6] = turn(a[6])
    a[7] = turn(rot45(a[7]))
    b = [None] * 8
    for h in (0, 4):
        for i in range(2):
            b[h + i] = add(a[h + i], a[h + i + 2])
            b[h + i + 2] = sub(a[h + i], a[h + i + 2])
        b[h + 3] = turn(b[h + 3])
    c = [None] * 8
    for p in range(4):
        c[2 * p] = add(b[2 * p], b[2 * p + 1])
        c[2 * p + 1] = sub(b[2 * p], b[2 * p + 1])
    out = [None] * 8
    for i in range(8):
        out[int(f"{i:03b}"[::-1], 2)] = c[i]
    return out


def ifft64(frame):
    """frame: 64 complex integer pairs X'[k]; returns 64 pairs x[m]."""
    B = [[None] * 8 for _ in range(8)]
    for k2 in range(8):
        column = idft8([frame[8 * k1 + k2] for k1 in range(8)])
        for m1 in range(8):
            B[m1][k2] = (round_half_up(column[m1][0], 2), round_half_up(column[m1][1], 2))
    C = [[None] * 8 for _ in range(8)]
    for m1 in range(8):
        for k2 in range(8):
            a, b = B[m1][k2]
            c, d = twiddle(k2 * m1)
            C[m1][k2] = (round_half_up(a * c - b * d, 16), round_half_up(a * d + b * c, 16))
    x = [None] * 64
    for m1 in range(8):
        row = idft8(C[m1])
        for m2 in range(8):
            x[m1 + 8 * m2] = (saturate(round_half_up(row[m2][0], 1), 18),
                              saturate(round_half_up(row[m2][1], 1), 18))
    return x


def polyphase_sample(frames, h, P, r):
    """z[32 P + r] from IFFT frames (list of 64 complex pairs), zero before frame 0."""
    sums = [0, 0]
    for t in range(7):
        if P - t < 0:
            continue
        value = frames[P - t][(r + 32 * t) % 64]
        for part in range(2):
            sums[part] += int(h[r + 32 * t]) * value[part]
    return tuple(saturate(round_half_up(s, 13), 18) for s in sums)


def halfband_odd(q, hb, n):
    K = len(hb) // 2
    total = 0
    for i in range(2 * K):
        index = n - K + 1 + i
        if 0 <= index < len(q):
            total += int(hb[i]) * int(q[index])
    return saturate(round_half_up(total, 17), 18)


def peaks(d, threshold):
    """Peaks of a detection sequence as (m, c), with d[-1] = 0 and zero after the end."""
    found = []
    for m, value in enumerate(d):
        before = abs(d[m - 1]) if m > 0 else 0
        after = abs(d[m + 1]) if m + 1 < len(d) else 0
        if abs(value) > threshold and abs(value) >= before and abs(value) > after:
            found.append((m, value - threshold if value > 0 else value + threshold))
    return found


def allocate(ms, L, G):
    """Generator of each peak in order of m, -1 for an overflow."""
    last = [None] * G
    result = []
    for m in ms:
        n0 = m // 2
        start = n0 - L + (m % 2)
        end = n0 + L
        chosen = -1
        for i in range(G):
            if last[i] is None or last[i] < start // 3:
                last[i] = end // 3
                chosen = i
                break
        result.append(chosen)
    return result


def cancel(z, peak_list, pulse, L):
    """Stage output for taken peaks (m, c) with one pulse bank; z is a list of pairs."""
    pr, pi = pulse
    delta = [[0, 0] for _ in z]
    for m, c in peak_list:
        n0 = m // 2
        odd = m % 2
        first = n0 - L + odd
        for n in range(first, n0 + L + 1):
            if not 0 <= n < len(z):
                continue
            h = 2 * (n - n0) - odd
            tap_r = int(pr[h + 2 * L])
            tap_i = int(pi[h + 2 * L])
            if odd:
                delta[n][0] += -round_half_up(c * tap_i, 16)
                delta[n][1] += round_half_up(c * tap_r, 16)
            else:
                delta[n][0] += round_half_up(c * tap_r, 16)
                delta[n][1] += round_half_up(c * tap_i, 16)
    return [(saturate(v[0] - dv[0], 18), saturate(v[1] - dv[1], 18)) for v, dv in zip(z, delta)]


def pulse(targets, enables, slot_map, w_one_side, L):
    owners = {}
    for s, (on, b) in enumerate(zip(enables, slot_map)):
        if on:
            owners[int(b) % 64] = (int(b), int(targets[s]))
    weights = [(b, math.isqrt(t)) for b, t in owners.values()]
    total = sum(wb for _, wb in weights)
    taps = 4 * L + 1
    if total == 0:
        return [0] * taps, [0] * taps
    V = [(b, (wb << 16) // total) for b, wb in weights]
    qr = []
    qi = []
    for u in range(128):
        sr = 0
        si = 0
        for b, v in V:
            ec, es = half_phasor((b * u) % 128)
            sr += v * ec
            si += v * es
        qr.append(round_half_up(sr, 16))
        qi.append(round_half_up(si, 16))
    pr = []
    pi = []
    for h in range(-2 * L, 2 * L + 1):
        weight = int(w_one_side[abs(h)])
        pr.append(round_half_up(weight * qr[h % 128], 16))
        pi.append(round_half_up(weight * qi[h % 128], 16))
    return pr, pi
