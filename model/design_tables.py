# Filter, window and parameter tables
import argparse
import json
import os
import sys

import numpy as np

if __package__ in (None, ""):
    sys.path.insert(0, os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
    __package__ = "model"

from .dsp import pulse_build, trig_tables

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
COMPOSITE_RATE_MHZ = 245.76
SLOT_RATE_MHZ = 7.68
BIN_SPACING_MHZ = 3.84

# Carrier and band plan
OCCUPIED_MHZ = 3.6
HALFBAND_PASS_MHZ = 101.76
SLOT_SPREAD_DB = 30.0
ERROR_TARGET = 0.03

# Prototype
H_TAPS = 224
PROTOTYPE_STOP_WEIGHT = 100.0

# Halfband
K = 13
HALFBAND_DESIGN_DB = -74.0

# Pulse and stages
L = 96
WINDOW_BETA = 4.5
G = 2
T1 = 31000
T2 = 32000


# Prototype filter

def design_prototype(taps=H_TAPS, occupied_mhz=OCCUPIED_MHZ, stop_weight=PROTOTYPE_STOP_WEIGHT):
    pass_edge = occupied_mhz / 2 / COMPOSITE_RATE_MHZ
    stop_edge = (SLOT_RATE_MHZ - occupied_mhz / 2) / COMPOSITE_RATE_MHZ
    f = np.linspace(0, 0.5, 40001)
    half = np.arange(taps // 2)
    basis = 2 * np.cos(2 * np.pi * np.outer(f, (taps - 1) / 2 - half))

    # Weighted least squares on the pass and stop bands only
    weight = np.where(f <= pass_edge, 1.0, np.where(f >= stop_edge, stop_weight, 0.0))
    desired = np.where(f <= pass_edge, 32.0, 0.0)
    use = weight > 0
    root = np.sqrt(weight[use])
    coefficients = np.linalg.lstsq(basis[use] * root[:, None], desired[use] * root, rcond=None)[0]
    return np.concatenate([coefficients, coefficients[::-1]])


def quantise_prototype(h):
    scaled = h * (32 << 16) / h.sum()
    table = np.round(scaled).astype(np.int64)

    # Trim symmetric pairs so the DC gain is exactly 32
    residual = (32 << 16) - int(table.sum())
    half = len(table) // 2
    if abs(residual) // 2 > half:
        raise ValueError("prototype rounding is too far from a DC gain of 32")
    fraction = scaled[:half] - table[:half]
    order = np.argsort(-fraction if residual > 0 else fraction)
    for index in order[:abs(residual) // 2]:
        step = 1 if residual > 0 else -1
        table[index] += step
        table[len(table) - 1 - index] += step
    return table


def prototype_figures(h_table, occupied_mhz=OCCUPIED_MHZ):
    h = np.asarray(h_table, dtype=np.float64) / 2 ** 16
    n = np.arange(len(h))
    offset = np.linspace(-occupied_mhz / 2, occupied_mhz / 2, 2001)

    def power(frequency_mhz):
        phase = np.exp(-2j * np.pi * np.outer(frequency_mhz / COMPOSITE_RATE_MHZ, n))
        return np.abs(phase @ h) ** 2

    own = power(offset)
    images = np.array([power(offset + SLOT_RATE_MHZ * i).mean() / own.mean() for i in range(1, 17)])
    edge = power(np.array([0.0, occupied_mhz / 2, BIN_SPACING_MHZ / 2]))
    return {
        "passband_ripple_db": float(10 * np.log10(own.max() / own.min())),
        "gain_at_carrier_edge_db": float(10 * np.log10(edge[1] / edge[0])),
        "gain_at_slot_edge_db": float(10 * np.log10(edge[2] / edge[0])),
        "first_image_db": float(10 * np.log10(images[0])),
        "all_images_both_sides_db": float(10 * np.log10(2 * images.sum())),
    }


# Halfband odd phase

def _naf_digits(value):
    value = abs(int(value))
    digits = 0
    while value:
        if value & 1:
            value -= 2 - (value & 3)
            digits += 1
        value >>= 1
    return digits


def csd_digits(table):
    return [_naf_digits(value) for value in table]


_CSD_WEIGHT = None


def _nearest_with_digits(value, digits):
    global _CSD_WEIGHT
    if _CSD_WEIGHT is None:
        _CSD_WEIGHT = np.array([_naf_digits(n) for n in range((1 << 17) + 1)])
    candidates = np.nonzero(_CSD_WEIGHT <= digits)[0]
    magnitude = abs(value)
    index = np.searchsorted(candidates, magnitude)
    options = [candidates[j] for j in (index - 1, index) if 0 <= j < len(candidates)]
    best = min(options, key=lambda candidate: abs(candidate - magnitude))
    return int(np.sign(value) * best)


def _halfband_grid():
    return np.linspace(0, HALFBAND_PASS_MHZ / COMPOSITE_RATE_MHZ, 3000)


def _minimax(basis, target, iterations):
    weight = np.ones(basis.shape[0])
    for _ in range(iterations):
        root = np.sqrt(weight)
        solution = np.linalg.lstsq(basis * root[:, None], target * root, rcond=None)[0]
        error = np.abs(basis @ solution - target)
        weight = weight * error
        weight /= weight.sum()
    return solution, float(np.abs(basis @ solution - target).max())


def design_halfband(K=K, design_db=HALFBAND_DESIGN_DB):
    f = _halfband_grid()
    basis = 2 * np.cos(2 * np.pi * np.outer(f, np.arange(K) + 0.5))
    ideal, _ = _minimax(basis, np.ones(len(f)), 150)

    # Fix the largest coefficients first, each to the fewest CSD digits that still
    # lets the free ones meet the design rejection
    fixed = {}
    free = list(range(K))
    current = ideal.copy()
    for j in np.argsort(-np.abs(ideal)):
        free.remove(j)
        for digits in range(1, 10):
            candidate = _nearest_with_digits(current[j] * 2 ** 17, digits)
            trial = dict(fixed)
            trial[j] = candidate
            contribution = sum(basis[:, i] * trial[i] / 2 ** 17 for i in trial)
            if free:
                _, error = _minimax(basis[:, free], 1 - contribution, 60)
            else:
                error = float(np.abs(contribution - 1).max())
            if 20 * np.log10(error / 2) <= design_db:
                break
        fixed[j] = candidate
        if free:
            contribution = sum(basis[:, i] * fixed[i] / 2 ** 17 for i in fixed)
            current[free], _ = _minimax(basis[:, free], 1 - contribution, 150)

    half = np.array([fixed[i] for i in range(K)], dtype=np.int64)
    return np.concatenate([half[::-1], half])


def halfband_figures(hb_table):
    hb = np.asarray(hb_table, dtype=np.float64) / 2 ** 17
    K = len(hb) // 2
    f_mhz = np.linspace(0, HALFBAND_PASS_MHZ, 3001)
    offset = np.arange(2 * K) - K + 0.5
    response = np.cos(2 * np.pi * np.outer(f_mhz / COMPOSITE_RATE_MHZ, offset)) @ hb
    mirror = np.abs(1 - response) / np.abs(1 + response)
    edge_26 = np.abs(f_mhz - 26 * BIN_SPACING_MHZ) <= OCCUPIED_MHZ / 2
    edge_25 = np.abs(f_mhz - 25 * BIN_SPACING_MHZ) <= OCCUPIED_MHZ / 2
    digits = csd_digits(hb_table[K:])
    return {
        "mirror_rejection_worst_db": float(-20 * np.log10(mirror.max())),
        "mirror_rejection_bin_minus26_db": float(-10 * np.log10(np.mean(mirror[edge_26] ** 2))),
        "mirror_rejection_bin_25_db": float(-10 * np.log10(np.mean(mirror[edge_25] ** 2))),
        "coefficient_sum": int(np.sum(hb_table)),
        "csd_digits": digits,
        "csd_digits_total": int(sum(digits)),
    }


def required_mirror_rejection_db():
    share = ERROR_TARGET / np.sqrt(10)
    return SLOT_SPREAD_DB - 20 * np.log10(share)


# Pulse window

def design_window(L=L, beta=WINDOW_BETA):
    h = np.arange(2 * L + 1)
    shape = np.i0(beta * np.sqrt(1 - (h / (2 * L)) ** 2)) / np.i0(beta)
    return np.round(65536 * shape).astype(np.int64)


def pulse_spread(L=L, beta=WINDOW_BETA, slots=48, occupied_mhz=OCCUPIED_MHZ):
    """Largest per-slot cancellation error for a 30 dB plan, over that of equal slots.

    The composite power is held fixed. Two plans are checked: levels spread evenly in dB
    in bin order, and alternate bins at 0 dB and -30 dB, which puts every weak slot
    between two strong ones. A pulse confined to its own slots scores about 1.36 on both.
    """
    w = design_window(L, beta)
    bins = np.arange(slots) - slots // 2
    frequency = np.arange(-2 ** 15, 2 ** 15) / 2 ** 16
    masks = [np.abs(frequency - b / 64) <= occupied_mhz / 2 / COMPOSITE_RATE_MHZ for b in bins]

    def per_slot(levels_db):
        targets = np.round(1e7 * 10 ** (np.asarray(levels_db) / 10)).astype(np.int64)
        pr, pi = pulse_build(targets, np.ones(slots, dtype=bool), bins, w, L)
        spectrum = np.abs(np.fft.fftshift(np.fft.fft((pr[0::2] + 1j * pi[0::2]) / 65536, 2 ** 16))) ** 2
        return np.array([spectrum[mask].sum() / target for mask, target in zip(masks, targets)]) * targets.sum()

    equal = per_slot(np.zeros(slots)).mean()
    even_spread = per_slot(np.linspace(0, -SLOT_SPREAD_DB, slots))
    alternate = per_slot(np.where(np.arange(slots) % 2 == 0, 0.0, -SLOT_SPREAD_DB))
    return {
        "spread_in_order_max": float(np.sqrt(even_spread.max() / equal)),
        "alternate_max": float(np.sqrt(alternate.max() / equal)),
        "window_energy": float(np.sum((w[0::2] / 65536.0) ** 2) * 2 - 1),
    }


# Output files

def build(K=K, L=L, beta=WINDOW_BETA, G=G, T1=T1, T2=T2):
    h_float = design_prototype()
    h = quantise_prototype(h_float)
    hb = design_halfband(K)
    w = design_window(L, beta)
    trig = trig_tables()
    tables = {
        "title": "Generated by model/design_tables.py, do not edit",
        "K": K,
        "L": L,
        "G": G,
        "H_TAPS": H_TAPS,
        "T1": T1,
        "T2": T2,
        "window_beta": beta,
        "occupied_mhz": OCCUPIED_MHZ,
        "h": h.tolist(),
        "hb": hb.tolist(),
        "w": w.tolist(),
        "w_index": "w[abs(h)] for h = -2L .. 2L",
        "W_cos": trig["W_cos"].tolist(),
        "W_sin": trig["W_sin"].tolist(),
        "Ec": trig["Ec"].tolist(),
        "Es": trig["Es"].tolist(),
        "figures": {
            "prototype": prototype_figures(h),
            "halfband": halfband_figures(hb),
            "required_mirror_rejection_db": float(required_mirror_rejection_db()),
            "pulse_48": pulse_spread(L, beta, 48),
            "pulse_52": pulse_spread(L, beta, 52),
        },
    }
    return tables


def _sv_table(name, function, values, width=18):
    # Icarus takes no array parameters, so each table is one flat vector with element 0
    # in the low bits, read through a constant function
    items = []
    for value in reversed(values):
        items.append(f"-{width}'sd{-value}" if value < 0 else f"{width}'sd{value}")
    lines = ["    " + ", ".join(items[start:start + 8]) for start in range(0, len(items), 8)]
    body = ",\n".join(lines)
    return (f"  localparam logic [{len(values)}*{width}-1:0] {name} = {{\n{body}\n  }};\n\n"
            f"  function automatic logic signed [{width - 1}:0] {function}(input int i);\n"
            f"    return $signed({name}[{width}*i +: {width}]);\n"
            f"  endfunction\n")


def sv_text(tables):
    text = ["// Generated by model/design_tables.py from the numbers in model/tables.json, do not edit",
            "package ifagg_tables_pkg;",
            "",
            f"  localparam int K = {tables['K']};",
            f"  localparam int L = {tables['L']};",
            f"  localparam int G = {tables['G']};",
            f"  localparam int H_TAPS = {tables['H_TAPS']};",
            "  localparam int HB_TAPS = 2 * K;",
            "  localparam int WIN_TAPS = 2 * L + 1;",
            f"  localparam logic [16:0] T1_DEFAULT = 17'd{tables['T1']};",
            f"  localparam logic [16:0] T2_DEFAULT = 17'd{tables['T2']};",
            "",
            "  // Prototype h[0..H_TAPS-1], scaled by 2**16",
            _sv_table("H_TABLE", "h_tap", tables["h"]),
            "  // Halfband odd phase hb[0..HB_TAPS-1], scaled by 2**17",
            _sv_table("HB_TABLE", "hb_tap", tables["hb"]),
            "  // Pulse window w[|h|] for h = -2L .. 2L, scaled by 2**16",
            _sv_table("WIN_TABLE", "win_tap", tables["w"]),
            "  // IFFT twiddles W[i], scaled by 2**16",
            _sv_table("TW_COS_TABLE", "tw_cos", tables["W_cos"]),
            _sv_table("TW_SIN_TABLE", "tw_sin", tables["W_sin"]),
            "  // Pulse builder phasors Ec[i] and Es[i], scaled by 2**16",
            _sv_table("EC_TABLE", "ec_tap", tables["Ec"]),
            _sv_table("ES_TABLE", "es_tap", tables["Es"]),
            "endpackage",
            ""]
    return "\n".join(text)


TABLE_KEYS = ("K", "L", "G", "H_TAPS", "T1", "T2", "h", "hb", "w", "W_cos", "W_sin", "Ec", "Es")


def check(tables, json_path, sv_path):
    """Compare freshly built tables with the files on disk, and return the differences."""
    problems = []
    try:
        with open(json_path) as handle:
            stored = json.load(handle)
        with open(sv_path) as handle:
            stored_sv = handle.read()
    except OSError as error:
        return [f"cannot read: {error}"]
    for key in TABLE_KEYS:
        if stored.get(key) != tables[key]:
            problems.append(f"{json_path}: {key} differs from the design")
    if stored_sv != sv_text(tables):
        problems.append(f"{sv_path}: differs from the design")
    return problems


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--json", default=os.path.join(ROOT, "model", "tables.json"))
    parser.add_argument("--sv", default=os.path.join(ROOT, "rtl", "ifagg_tables_pkg.sv"))
    parser.add_argument("--check", action="store_true", help="compare with the files instead of writing")
    args = parser.parse_args()

    print("designing prototype, halfband and window")
    tables = build()
    if args.check:
        problems = check(tables, args.json, args.sv)
        for problem in problems:
            print(f"  FAIL  {problem}")
        print("generated tables match the design" if not problems else f"{len(problems)} differences")
        return 1 if problems else 0

    with open(args.json, "w") as handle:
        json.dump(tables, handle, indent=1)
        handle.write("\n")
    with open(args.sv, "w") as handle:
        handle.write(sv_text(tables))

    figures = tables["figures"]
    print(f"K={tables['K']} L={tables['L']} G={tables['G']} T1={tables['T1']} T2={tables['T2']}")
    for group in ("prototype", "halfband", "pulse_48", "pulse_52"):
        for key, value in figures[group].items():
            print(f"  {group} {key}: {value}")
    print(f"  required mirror rejection: {figures['required_mirror_rejection_db']:.1f} dB")
    print(f"wrote {args.json} and {args.sv}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
