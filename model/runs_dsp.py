# Clipping, cancellation error and mirror rejection runs
import os

for _variable in ("OMP_NUM_THREADS", "OPENBLAS_NUM_THREADS", "MKL_NUM_THREADS"):
    os.environ.setdefault(_variable, "1")

import argparse
import datetime
import multiprocessing
import subprocess
import sys
import time

import numpy as np

if __package__ in (None, ""):
    sys.path.insert(0, os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
    __package__ = "model"

from . import design_tables, dsp, measure

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
BIN_SPACING_MHZ = 3.84
FULL_SCALE = 32767
COMPOSITE_RMS_DBFS = -12.0
INPUT_RMS_DBFS = -15.0
SPREAD_DB = 30.0
PERMUTATION_SEED = 20240611
EDGE_FRAMES = 64
NEAR_FULL_SCALE = (30000, 31000, 32000, 32767)


# Test signal

def band_plan(slots):
    bins = np.arange(slots, dtype=np.int64) - slots // 2
    levels_db = np.linspace(0.0, -SPREAD_DB, slots)
    order = np.random.default_rng(PERMUTATION_SEED + slots).permutation(slots)
    return bins, levels_db[order]


def slot_targets(levels_db, composite_dbfs=COMPOSITE_RMS_DBFS):
    y_rms = FULL_SCALE * 10 ** (composite_dbfs / 20)

    # The real DAC power is half the complex composite power
    share = 10 ** (np.asarray(levels_db) / 10)
    return np.round(2 * y_rms ** 2 * share / share.sum()).astype(np.int64)


def slot_gains(targets, input_rms=None):
    if input_rms is None:
        input_rms = 2048 * 10 ** (INPUT_RMS_DBFS / 20)
    input_power = 2 * input_rms ** 2
    return np.round(256 * np.sqrt(targets / input_power)).astype(np.int64)


def carriers(slots, frames, seed, occupied_mhz, input_rms=None):
    """Band-limited complex Gaussian slot samples, 12-bit I and Q, shape (frames, slots)."""
    if input_rms is None:
        input_rms = 2048 * 10 ** (INPUT_RMS_DBFS / 20)
    rng = np.random.default_rng(seed)
    frequency = np.fft.fftfreq(frames, 1.0 / 7.68)
    keep = np.abs(frequency) <= occupied_mhz / 2
    spectrum = rng.standard_normal((slots, frames)) + 1j * rng.standard_normal((slots, frames))
    spectrum[:, ~keep] = 0
    signal = np.fft.ifft(spectrum, axis=1)
    signal *= input_rms * np.sqrt(2) / np.sqrt(np.mean(np.abs(signal) ** 2, axis=1, keepdims=True))
    i = np.clip(np.round(signal.real), -2048, 2047).astype(np.int64).T
    q = np.clip(np.round(signal.imag), -2048, 2047).astype(np.int64).T
    return i, q


def composite(i, q, gains, bins, enables=None, chunk=8192):
    slots = len(bins)
    if enables is None:
        enables = np.ones(slots, dtype=bool)
    xi, xq = dsp.gain_apply(i, q, gains[None, :])
    tables = dsp.default_tables()
    zi_parts, zq_parts = [], []
    history = None
    for start in range(0, xi.shape[0], chunk):
        frames = dsp.frame_assemble((xi[start:start + chunk], xq[start:start + chunk]), enables, bins, start)
        x = dsp.ifft64(frames)
        zi, zq = dsp.polyphase(x, tables["h"], history)
        history = (x[0][-6:], x[1][-6:])
        zi_parts.append(zi)
        zq_parts.append(zq)
    return np.concatenate(zi_parts), np.concatenate(zq_parts)


# Chain segment

def segment_tables(job):
    tables = dsp.default_tables()
    if job.get("window"):
        L, beta = job["window"]
        tables = dict(tables, L=L, w=design_tables.design_window(L, beta))
    return tables


def run_segment(job):
    slots = job["slots"]
    frames = job["frames"]
    occupied = job.get("occupied_mhz", design_tables.OCCUPIED_MHZ)
    tables = segment_tables(job)
    hb = tables["hb"]
    bins, levels_db = band_plan(slots)
    targets = slot_targets(levels_db, job.get("level_db", COMPOSITE_RMS_DBFS))
    gains = slot_gains(targets)
    i, q = carriers(slots, frames, job["seed"], occupied)
    zi, zq = composite(i, q, gains, bins)
    y0 = dsp.upconvert(zi, zq, hb)
    dac0 = dsp.ramp(y0, 65536)

    # Count only the settled middle of the segment
    first = EDGE_FRAMES * 64
    last = (frames - EDGE_FRAMES) * 64
    window = slice(first, last)
    result = {
        "samples": last - first,
        "clips_off": dsp.clip_counts(dac0[window], first),
        "y_power": float(np.mean(y0[window].astype(np.float64) ** 2)),
    }
    bands = [measure.slot_if_band(b, occupied) for b in bins]

    # Plant a known share of chosen slots' own composite instead of cancelling
    if job.get("inject"):
        planted_i = zi.copy()
        planted_q = zq.copy()
        for slot, percent in job["inject"].items():
            alone = np.zeros(slots, dtype=np.int64)
            alone[slot] = gains[slot]
            si, sq = composite(i, q, alone, bins)
            planted_i += (si * percent + 50) // 100
            planted_q += (sq * percent + 50) // 100
        y = dsp.upconvert(planted_i, planted_q, hb)
        error = measure.BandPower(bands)
        error.add((y - y0)[window])
        signal = measure.BandPower(bands)
        signal.add(y0[window])
        result.update(error_power=error.power, signal_power=signal.power)
        return result

    pulse = dsp.pulse_build(targets, np.ones(slots, dtype=bool), bins, tables["w"], tables["L"])
    chain = dsp.composite_to_dac((zi, zq), tables, job["thresholds"], pulse, G=job["G"])
    y = chain["y"]
    magnitude = np.abs(y[window])
    result.update(
        clips=dsp.clip_counts(chain["dac"][window], first),
        peak_abs_y=int(magnitude.max()),
        above={level: int(np.count_nonzero(magnitude >= level)) for level in NEAR_FULL_SCALE},
    )
    for stage in (1, 2):
        peaks = chain[f"peaks{stage}"]
        inside = (peaks["m"] >= first) & (peaks["m"] < last)
        result[f"peaks{stage}"] = int(np.count_nonzero(inside))
        result[f"overflow{stage}"] = int(np.count_nonzero(inside & (peaks["generator"] < 0)))

    if job.get("measure_error"):
        error = measure.BandPower(bands)
        error.add((y - y0)[window])
        signal = measure.BandPower(bands)
        signal.add(y0[window])
        result.update(error_power=error.power, signal_power=signal.power)
    return result


def run_segments(job, segments, processes, label):
    jobs = [dict(job, seed=job["seed"] + index) for index in range(segments)]
    results = []
    with multiprocessing.Pool(processes) as pool:
        for index, result in enumerate(pool.imap(run_segment, jobs)):
            clips = result.get("clips", {}).get("total", "-")
            if (index + 1) % 8 == 0 or index + 1 == segments:
                print(f"  {label}: segment {index + 1}/{segments}, clips so far in this one {clips}", flush=True)
            results.append(result)

    total = {"samples": sum(r["samples"] for r in results), "segments": segments}
    total["y_rms_dbfs"] = 10 * np.log10(np.mean([r["y_power"] for r in results]) / FULL_SCALE ** 2)
    for key in ("clips", "clips_off"):
        if key in results[0]:
            total[key] = {part: sum(r[key][part] for r in results) for part in ("even", "odd", "total")}
    for key in ("peaks1", "peaks2", "overflow1", "overflow2"):
        if key in results[0]:
            total[key] = sum(r[key] for r in results)
    if "above" in results[0]:
        total["peak_abs_y"] = max(r["peak_abs_y"] for r in results)
        total["above"] = {level: sum(r["above"][level] for r in results) for level in NEAR_FULL_SCALE}
    if "error_power" in results[0]:
        total["error_power"] = sum(r["error_power"] for r in results)
        total["signal_power"] = sum(r["signal_power"] for r in results)
    return total


# Records

def commit_text():
    try:
        head = subprocess.run(["git", "-C", ROOT, "rev-parse", "--short", "HEAD"], capture_output=True,
                              text=True, check=True).stdout.strip()
        dirty = subprocess.run(["git", "-C", ROOT, "status", "--porcelain", "model"], capture_output=True,
                               text=True, check=True).stdout.strip()
    except (OSError, subprocess.CalledProcessError):
        return "unknown (git not available)"
    return f"{head}, model/ with uncommitted changes" if dirty else head


def record_header(title, command, seconds):
    tables = dsp.default_tables()
    return [f"# {title}", "",
            f"Command: `{command}`  ",
            f"Commit: {commit_text()}  ",
            f"Run on: {datetime.datetime.now(datetime.timezone.utc).strftime('%Y-%m-%d %H:%M UTC')}, "
            f"wall time {seconds:.0f} s on up to 6 processes  ",
            f"Tables: K = {tables['K']}, L = {tables['L']}, G = {tables['G']}, T1 = {tables['T1']}, "
            f"T2 = {tables['T2']}, window beta {tables['window_beta']}", ""]


def signal_text(frames, segments):
    return (f"Each slot carries an independent complex Gaussian carrier, brick-wall limited to "
            f"{design_tables.OCCUPIED_MHZ} MHz at 7.68 MS/s and quantised to 12 bits at "
            f"{INPUT_RMS_DBFS:.0f} dBFS rms. Slot powers are spread evenly in dB over {SPREAD_DB:.0f} dB "
            f"and placed on the bins by a fixed permutation (seed {PERMUTATION_SEED} plus the slot count). "
            f"Gains are set from the slot targets so that the real signal y before the ramp is "
            f"{COMPOSITE_RMS_DBFS:.0f} dBFS rms, and the ramp gain is 65536 throughout. The run is "
            f"{segments} independent segments of {frames} periods, each started from zero state, and the "
            f"first and last {EDGE_FRAMES} periods of every segment are not counted.")


def write_record(path, lines):
    os.makedirs(os.path.dirname(path), exist_ok=True)
    with open(path, "w") as handle:
        handle.write("\n".join(lines).rstrip() + "\n")
    print(f"wrote {path}")


def bound_text(count, samples):
    rate, upper = measure.rate_with_bound(count, samples)
    return rate, upper, f"{rate:.2e}", f"{upper:.2e}" + (" (zero counts)" if count == 0 else "")


# Clipping run

def run_clipping(args):
    tables = dsp.default_tables()
    thresholds = (args.t1 or tables["T1"], args.t2 or tables["T2"])
    G = args.generators or tables["G"]
    started = time.time()
    totals = {}
    for slots in (48, 52):
        job = {"slots": slots, "frames": args.frames, "seed": 1_000_000 + 10_000 * slots,
               "thresholds": thresholds, "G": G}
        totals[slots] = run_segments(job, args.segments, args.processes, f"clipping {slots} slots")
    seconds = time.time() - started

    missed = []
    rows = ["| Slots | Cancellation | DAC samples | Full scale, even | Full scale, odd | Rate | 95% upper bound |",
            "|---|---|---|---|---|---|---|"]
    for slots, total in totals.items():
        for label, key in (("on", "clips"), ("off", "clips_off")):
            count = total[key]["total"]
            rate, upper, rate_text, upper_text = bound_text(count, total["samples"])
            rows.append(f"| {slots} | {label} | {total['samples']:,} | {total[key]['even']} | "
                        f"{total[key]['odd']} | {rate_text} | {upper_text} |")
            if key == "clips" and not (rate < 1e-6 and upper < 1e-6):
                missed.append(f"{slots} slots: rate {rate_text}, bound {upper_text}")

    stage_rows = ["| Slots | Stage | Peaks | Overflow | Overflow share | Peaks per 1e6 DAC samples |",
                  "|---|---|---|---|---|---|"]
    for slots, total in totals.items():
        for stage in (1, 2):
            peaks = total[f"peaks{stage}"]
            overflow = total[f"overflow{stage}"]
            share = overflow / peaks if peaks else 0.0
            stage_rows.append(f"| {slots} | {stage} | {peaks} | {overflow} | {share:.2%} | "
                              f"{1e6 * peaks / total['samples']:.0f} |")

    level_rows = ["| Slots | y rms (dBFS) | Largest abs(y) | abs(y) >= 30000 | >= 31000 | >= 32000 | >= 32767 |",
                  "|---|---|---|---|---|---|---|"]
    for slots, total in totals.items():
        above = total["above"]
        level_rows.append(f"| {slots} | {total['y_rms_dbfs']:.2f} | {total['peak_abs_y']} | "
                          + " | ".join(str(above[level]) for level in NEAR_FULL_SCALE) + " |")

    verdict = ("Both slot counts meet the target: rate below 1e-6 and its exact 95% Poisson upper bound "
               "below 1e-6." if not missed else "Target missed: " + "; ".join(missed) + ".")
    lines = record_header("Model clipping run", args.command, seconds) + [
        "The bit-exact model runs the composite through both cancellation stages and the output "
        f"interpolator, with thresholds {thresholds[0]} and {thresholds[1]} and {G} generators per stage, "
        "and counts DAC codes at -32768 or 32767. The same composite without cancellation is counted "
        "for contrast.", "",
        signal_text(args.frames, args.segments), "",
        "## Full-scale samples", ""] + rows + ["", verdict, "",
        "## Peaks and generator overflow", ""] + stage_rows + ["",
        "## Output level", "",
        "The largest magnitude of y after both stages, and how many samples come near full scale:", ""] + level_rows + [""]
    if totals[48]["clips"]["total"] or totals[52]["clips"]["total"]:
        lines += ["Full-scale samples that remain with cancellation come from clusters of peaks closer "
                  "together than one pulse span, in which both stages run out of generators. The "
                  "specification compares two and three generators per stage (DSP tables and "
                  "parameters, Generators and thresholds).", ""]
    lines += ["Not covered by this run: the AGC (gains are set directly from the targets), the gain "
              "feedback, the output ramp, configuration changes and slot plans other than this "
              "permutation.", ""]
    write_record(args.record or os.path.join(ROOT, "runs", "model-clipping.md"), lines)
    return 1 if missed else 0


# Cancellation error run

def run_error(args):
    tables = dsp.default_tables()
    thresholds = (args.t1 or tables["T1"], args.t2 or tables["T2"])
    G = args.generators or tables["G"]
    started = time.time()
    totals = {}
    floors = {}
    for slots in (48, 52):
        job = {"slots": slots, "frames": args.frames, "seed": 2_000_000 + 10_000 * slots,
               "thresholds": thresholds, "G": G, "measure_error": True}
        totals[slots] = run_segments(job, args.segments, args.processes, f"error {slots} slots")

        # Plant a 3% error on the strongest slot to read the measurement floor
        _, levels_db = band_plan(slots)
        strongest = int(np.argmax(levels_db))
        floor_job = dict(job, seed=3_000_000 + 10_000 * slots, inject={strongest: 3})
        floors[slots] = (strongest, run_segments(floor_job, max(6, args.segments // 8), args.processes,
                                                 f"floor {slots} slots"))
    seconds = time.time() - started

    missed = []
    summary = ["| Slots | Largest error | Slot (bin, level) | Smallest error | Rms over slots |",
               "|---|---|---|---|---|"]
    listings = []
    for slots, total in totals.items():
        bins, levels_db = band_plan(slots)
        ratio = measure.error_ratio(total["error_power"], total["signal_power"])
        worst = int(np.argmax(ratio))
        summary.append(f"| {slots} | {100 * ratio.max():.2f}% | {bins[worst]}, {levels_db[worst]:.1f} dB | "
                       f"{100 * ratio.min():.2f}% | {100 * np.sqrt(np.mean(ratio ** 2)):.2f}% |")
        if ratio.max() > 0.03:
            missed.append(f"{slots} slots: {100 * ratio.max():.2f}% at bin {bins[worst]}")
        order = np.argsort(bins)
        entries = [f"{bins[s]:>3} {levels_db[s]:6.1f} dB {100 * ratio[s]:5.2f}%" for s in order]
        listings += [f"{slots} slots (bin, level, error):", "", "```"]
        listings += ["   ".join(entries[k:k + 4]) for k in range(0, len(entries), 4)]
        listings += ["```", ""]

    floor_rows = ["| Slots | Planted on (bin, level) | Planted | Read on that slot | Largest reading elsewhere | Where |",
                  "|---|---|---|---|---|---|"]
    for slots, (strongest, total) in floors.items():
        bins, levels_db = band_plan(slots)
        ratio = measure.error_ratio(total["error_power"], total["signal_power"])
        others = np.delete(np.arange(slots), strongest)
        leak = others[np.argmax(ratio[others])]
        floor_rows.append(f"| {slots} | {bins[strongest]}, {levels_db[strongest]:.1f} dB | 3% | "
                          f"{100 * ratio[strongest]:.3f}% | {100 * ratio[leak]:.4f}% | bin {bins[leak]}, "
                          f"{levels_db[leak]:.1f} dB |")

    verdict = ("Every slot is within the 3% target at 48 and at 52 slots." if not missed
               else "Target missed: " + "; ".join(missed) + ".")
    lines = record_header("Model cancellation error run", args.command, seconds) + [
        "For each slot, the error is the rms of y with cancellation minus y without cancellation, "
        "taken over the slot's own band, divided by the rms of y without cancellation over the same "
        "band. The band is the slot's occupied bandwidth at its IF. Band powers come from Welch "
        "averages of 65536-point Blackman-Harris transforms with half overlap, summed over all "
        "segments. Both signals are y before the ramp, so the clipping of the uncancelled signal at "
        "the DAC does not enter the figure.", "",
        signal_text(args.frames, args.segments), "",
        "## Per-slot error", ""] + summary + ["", verdict, ""] + listings + [
        "## Measurement floor", "",
        "The floor is read by planting a known error where the cancellation acts. The composite of the "
        "strongest slot alone, scaled by 3% and rounded, is added to the full composite, and the same "
        "measurement is applied to the difference of the two outputs. The planted slot must read 3%, "
        "and every other slot reads only what leaks into its band, relative to its own power.", ""] + floor_rows + ["",
        "Not covered by this run: the AGC, the gain feedback, the ramp and configuration changes. "
        "Errors that the filterbank and the halfband cause themselves are common to both outputs and "
        "do not appear in this figure. They are bounded in the specification (DSP tables and "
        "parameters).", ""]
    write_record(args.record or os.path.join(ROOT, "runs", "model-cancellation-error.md"), lines)
    return 1 if missed else 0


# Mirror rejection run

def run_mirror(args):
    tables = dsp.default_tables()
    hb = tables["hb"]
    occupied = design_tables.OCCUPIED_MHZ
    required = design_tables.required_mirror_rejection_db()
    started = time.time()
    bins = np.arange(52, dtype=np.int64) - 26
    target = slot_targets(np.zeros(1))[0]
    gain = slot_gains(np.array([target]))[0]
    rows = ["| Carrier bin | Mirror bin | Measured rejection | From the hb response | Floor (empty band) | Required |",
            "|---|---|---|---|---|---|"]
    missed = []
    for carrier_bin, seed in ((-26, 41), (25, 42)):
        print(f"  mirror: carrier on bin {carrier_bin}", flush=True)
        i = np.zeros((args.frames, 52), dtype=np.int64)
        q = np.zeros((args.frames, 52), dtype=np.int64)
        slot = int(np.nonzero(bins == carrier_bin)[0][0])
        ci, cq = carriers(1, args.frames, seed, occupied)
        i[:, slot] = ci[:, 0]
        q[:, slot] = cq[:, 0]
        gains = np.zeros(52, dtype=np.int64)
        gains[slot] = gain
        enables = np.zeros(52, dtype=bool)
        enables[slot] = True
        zi, zq = composite(i, q, gains, bins, enables)
        y = dsp.upconvert(zi, zq, hb)[EDGE_FRAMES * 64:(args.frames - EDGE_FRAMES) * 64]

        # Read the carrier, its mirror and an empty band of the same width
        mirror_bin = -carrier_bin
        # Images of the carrier fall on bins of its own parity, so read the floor on the other
        empty_bin = 9 if carrier_bin % 2 == 0 else 10
        meter = measure.BandPower([measure.slot_if_band(b, occupied) for b in (carrier_bin, mirror_bin, empty_bin)])
        meter.add(y)
        measured = 10 * np.log10(meter.power[0] / meter.power[1])
        floor = 10 * np.log10(meter.power[0] / meter.power[2])
        offsets = np.linspace(-occupied / 2, occupied / 2, 801)
        response = measure.halfband_mirror_response(hb, BIN_SPACING_MHZ * carrier_bin + offsets)
        analytic = -10 * np.log10(np.mean(response ** 2))
        rows.append(f"| {carrier_bin} | {mirror_bin} | {measured:.1f} dB | {analytic:.1f} dB | "
                    f"{floor:.1f} dB | {required:.1f} dB |")
        if measured < required:
            missed.append(f"bin {carrier_bin}: {measured:.1f} dB")
    seconds = time.time() - started

    figures = design_tables.halfband_figures(hb)
    verdict = (f"Both band-edge slots meet the required {required:.1f} dB." if not missed
               else "Target missed: " + "; ".join(missed) + ".")
    lines = record_header("Model halfband mirror rejection run", args.command, seconds) + [
        f"One slot is enabled at a band edge of the 52-slot plan and carries a {occupied} MHz Gaussian "
        f"carrier at the full composite level ({COMPOSITE_RMS_DBFS:.0f} dBFS rms of y). The bit-exact "
        "composite goes through the output interpolator and upconverter without cancellation. The "
        "mirror of composite frequency f lands at the IF of -f, so the carrier on bin b puts its "
        "mirror on bin -b. Rejection is the carrier band power over the mirror band power, both over "
        f"the occupied {occupied} MHz. The floor is the same ratio taken against an empty band.", "",
        f"Each carrier is {args.frames} periods long, and the first and last {EDGE_FRAMES} periods are "
        "not counted.", "",
        ] + rows + ["", verdict, "",
        f"The worst point of the hb response over the whole passband (0 to 101.76 MHz) is "
        f"{figures['mirror_rejection_worst_db']:.1f} dB. The {tables['K']} coefficients of one side have "
        f"{figures['csd_digits']} nonzero CSD digits ({figures['csd_digits_total']} in all), and the table "
        f"sums to {figures['coefficient_sum']}.", "",
        "Only the two band-edge bins are measured here. The rest of the band rests on the response "
        "figure above.", ""]
    write_record(args.record or os.path.join(ROOT, "runs", "model-mirror-rejection.md"), lines)
    return 1 if missed else 0


# Parameter study

STUDY = (
    # G, T1, T2, y rms in dBFS, window (L, beta) when not the tables' own
    (2, 31000, 32000, -12.0, None),
    (2, 31000, 32000, -11.5, None),
    (2, 31000, 32000, -11.0, None),
    (3, 31000, 32000, -11.5, None),
    (3, 31000, 32000, -11.0, None),
    (1, 31000, 32000, -12.0, None),
    (2, 28000, 31500, -11.5, None),
    (2, 29500, 31500, -11.5, None),
    (2, 31500, 31500, -11.5, None),
    (2, 31000, 32000, -11.5, (80, 4.5)),
    (2, 31000, 32000, -11.5, (127, 4.5)),
)


def run_study(args):
    started = time.time()
    rows = ["| G | T1 | T2 | y rms (dBFS) | L | Clips | Rate | Stage 1 overflow | Stage 2 peaks | Stage 2 overflow | Largest error |",
            "|---|---|---|---|---|---|---|---|---|---|---|"]
    for G, t1, t2, level, window in STUDY:
        job = {"slots": 48, "frames": args.frames, "seed": 4_000_000, "thresholds": (t1, t2), "G": G,
               "level_db": level, "window": window, "measure_error": True}
        total = run_segments(job, args.segments, args.processes, f"study G={G} T=({t1},{t2}) {level} dBFS")
        ratio = measure.error_ratio(total["error_power"], total["signal_power"])
        L = window[0] if window else dsp.default_tables()["L"]
        rate = total["clips"]["total"] / total["samples"]
        row = (f"| {G} | {t1} | {t2} | {level:.1f} | {L} | {total['clips']['total']} | {rate:.1e} | "
               f"{total['overflow1'] / total['peaks1']:.1%} | {total['peaks2']} | {total['overflow2']} | "
               f"{100 * ratio.max():.2f}% |")
        print(row, flush=True)
        rows.append(row)
    print(f"study: {total['samples']:,} DAC samples per row, {(time.time() - started) / 60:.1f} min")
    print("\n".join(rows))
    return 0


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("run", choices=("clipping", "error", "mirror", "study", "all"))
    parser.add_argument("--segments", type=int)
    parser.add_argument("--frames", type=int, default=20000)
    parser.add_argument("--processes", type=int, default=6)
    parser.add_argument("--t1", type=int)
    parser.add_argument("--t2", type=int)
    parser.add_argument("--generators", type=int)
    parser.add_argument("--record", help="write the record here instead of runs/")
    parser.add_argument("--tables", help="read this tables file instead of model/tables.json")
    args = parser.parse_args()
    args.command = "python3 model/runs_dsp.py " + " ".join(sys.argv[1:])
    if args.tables:
        dsp._default_tables = dsp.load_tables(args.tables)

    defaults = {"clipping": 96, "error": 48, "study": 96, "mirror": 1}
    status = 0
    for run in (("clipping", "error", "mirror") if args.run == "all" else (args.run,)):
        print(f"run {run}", flush=True)
        segments = args.segments
        args.segments = segments or defaults[run]
        status |= {"clipping": run_clipping, "error": run_error, "mirror": run_mirror, "study": run_study}[run](args)
        args.segments = segments
    print("targets met" if status == 0 else "target missed")
    return status


if __name__ == "__main__":
    sys.exit(main())
