# Gain settling, hot carrier and loss timing runs
import os

for _variable in ("OMP_NUM_THREADS", "OPENBLAS_NUM_THREADS", "MKL_NUM_THREADS"):
    os.environ.setdefault(_variable, "1")

import argparse
import json
import math
import multiprocessing
import subprocess
import sys
import time

import numpy as np

if __package__ in (None, ""):
    sys.path.insert(0, os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
    __package__ = "model"

from . import dsp, link, measure, stimulus
from .agc import DEFAULT_BL, DEFAULTS, SlotConfig, block_periods
from .chain import Chain

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
SLOTS = 52
PERIODS_PER_MS = 7680
SETTLE_DB = 0.5
SETTLE_PERIODS = PERIODS_PER_MS
ERROR_TARGET = 0.03
CLIP_TARGET = 1e-6
G_MIN = DEFAULTS["g_min"]
G_MAX = DEFAULTS["g_max"]


# Plan, carriers and settings

def slot_plan(seed=48, slots=48):
    case = dict(stimulus.CASE_DEFAULTS)
    case.update(seed=seed, slots=slots)
    return stimulus.slot_plan(case, dsp.default_tables())


def unit_carriers(periods, slots, seed, occupied_mhz):
    """Band-limited complex Gaussian carriers of unit power, shape (periods, slots)."""
    rng = np.random.default_rng(seed)
    frequency = np.fft.fftfreq(periods, 1.0 / 7.68)
    keep = np.abs(frequency) <= occupied_mhz / 2
    result = np.empty((periods, slots), dtype=np.complex128)
    for s in range(slots):
        spectrum = rng.standard_normal(periods) + 1j * rng.standard_normal(periods)
        spectrum[~keep] = 0
        signal = np.fft.ifft(spectrum)
        result[:, s] = signal / math.sqrt(np.mean(np.abs(signal) ** 2))
    return result


def input_rms(dbfs):
    """Per-component rms for an input level in dB relative to 2048."""
    return 2048 * 10 ** (np.asarray(dbfs, dtype=np.float64) / 20)


class Source:
    """Slot samples from unit carriers scaled per slot by a level profile in dBFS."""

    def __init__(self, carriers, levels):
        self.carriers = carriers
        self.levels = levels

    def level_at(self, first, count):
        return self.levels(first, count)

    def __call__(self, first, count):
        amplitude = input_rms(self.levels(first, count)) * math.sqrt(2)
        signal = self.carriers[first: first + count] * amplitude
        samples = np.zeros((count, SLOTS, 2), dtype=np.int64)
        slots = signal.shape[1]
        samples[:, :slots, 0] = np.clip(np.round(signal.real), -2047, 2047)
        samples[:, :slots, 1] = np.clip(np.round(signal.imag), -2047, 2047)
        return samples


def agc_range_dbfs(targets, g_min, g_max):
    """Input levels at which the ideal gain reaches g_max (low end) and g_min (high end)."""
    targets = np.asarray(targets, dtype=np.float64)

    def level(gain):
        return 10 * np.log10(targets * 65536 / gain ** 2 / 2) - 20 * np.log10(2048)
    return level(g_max), level(g_min)


def inside_range(levels, targets, g_min, g_max, margin_db=3.0):
    low, high = agc_range_dbfs(targets, g_min, g_max)
    return np.clip(levels, low + margin_db, high - margin_db)


def step_levels(base, steps):
    """Level profile: base levels (slots,) and steps [(period, slot, new level)]."""
    base = np.asarray(base, dtype=np.float64)
    steps = sorted(steps)

    def levels(first, count):
        result = np.broadcast_to(base, (count, len(base))).copy()
        periods = first + np.arange(count)
        for period, slot, level in steps:
            result[periods >= period, slot] = level
        return result
    return levels


def feedback_budget(targets, enables, slot_map, error=ERROR_TARGET, tables=None):
    """fb_budget for which E_w at the budget gives the error target in every slot."""
    tables = tables or dsp.default_tables()
    pr, pi = dsp.pulse_build(targets, enables, slot_map, tables["w"], tables["L"])
    energy = (np.sum(pr.astype(np.float64) ** 2) + np.sum(pi.astype(np.float64) ** 2)) / 2 / 2 ** 32
    total = float(np.sum(np.asarray(targets)[np.asarray(enables, dtype=bool)]))
    window = error ** 2 * 64 * 32 * total / energy
    return int(window // 65536), energy


def agc_settings(plan, **overrides):
    budget, _ = feedback_budget(plan["targets"], plan["enables"], plan["slot_map"])
    settings = dict(DEFAULTS)
    settings.update(fb_enable=True, fb_budget=budget, manual=False)
    settings.update(overrides)
    return settings


def chain_parameters(settings, tables):
    """Settings and table values that a run record quotes."""
    result = {k: (v.tolist() if isinstance(v, np.ndarray) else v) for k, v in settings.items()}
    result.update(T1=tables["T1"], T2=tables["T2"], L=tables["L"], G=tables["G"])
    return result


def describe(settings, tables):
    return (f"  block {settings['block_length']} periods, g_min {settings['g_min']}, "
            f"fb_budget {settings['fb_budget']}, thresholds {tables['T1']} and {tables['T2']}, "
            f"L {tables['L']}, G {tables['G']}")


def block_option(args):
    text = "" if args.bl == DEFAULT_BL else f" --bl {args.bl}"
    text += "" if args.slots == 48 else f" --slots {args.slots}"
    return text + (f" --tables {args.tables}" if args.tables else "")


def git_commit():
    try:
        head = subprocess.run(["git", "rev-parse", "--short", "HEAD"], cwd=ROOT, capture_output=True,
                              text=True, check=True).stdout.strip()
        dirty = subprocess.run(["git", "status", "--porcelain", "model"], cwd=ROOT, capture_output=True,
                               text=True, check=True).stdout.strip()
        return head + (" with uncommitted model files" if dirty else "")
    except (OSError, subprocess.CalledProcessError):
        return "unknown"


# Observers

class GainRecorder:
    """Effective gain and output power of every enabled slot, per period."""

    def __init__(self, periods, slots):
        self.gain = np.zeros((periods, slots), dtype=np.int64)
        self.power = np.zeros((periods, slots), dtype=np.float32)
        self.slots = slots

    def __call__(self, chain, segments):
        first, xi, xq, gains = segments["x"]
        count = xi.shape[0]
        self.gain[first: first + count] = gains[:, : self.slots]
        self.power[first: first + count] = (xi[:, : self.slots].astype(np.float64) ** 2
                                            + xq[:, : self.slots].astype(np.float64) ** 2)


class BlockBandPower:
    """Band powers from contiguous rectangular blocks, so every sample has the same weight.

    The cancellation error comes in bursts while a hot slot is released, and a tapered,
    overlapped window would weight a burst by where it falls in the block.
    """

    def __init__(self, bands_mhz, nfft, rate_mhz=measure.DAC_RATE_MHZ):
        frequency = np.fft.rfftfreq(nfft, 1.0 / rate_mhz)
        self.masks = [(frequency >= low) & (frequency <= high) for low, high in bands_mhz]
        self.nfft = nfft
        self.power = np.zeros(len(bands_mhz))
        self.blocks = 0

    def add(self, signal):
        for start in range(0, len(signal) - self.nfft + 1, self.nfft):
            spectrum = np.abs(np.fft.rfft(signal[start:start + self.nfft])) ** 2
            self.power += [spectrum[mask].sum() for mask in self.masks]
            self.blocks += 1


class ErrorMeter:
    """Cancellation error per slot band from the DAC-rate signal with and without the stages."""

    def __init__(self, bins, occupied_mhz, start, nfft=65536):
        bands = [measure.slot_if_band(b, occupied_mhz) for b in bins]
        self.error = BlockBandPower(bands, nfft)
        self.signal = BlockBandPower(bands, nfft)
        self.nfft = nfft
        self.next = start
        self.buffers = {"y": [0, np.zeros(0, dtype=np.int64)], "y0": [0, np.zeros(0, dtype=np.int64)]}
        self.clips = {"even": 0, "odd": 0, "total": 0}
        self.start = start
        self.samples = 0
        self.square = 0.0
        self.counted = 0

    def __call__(self, chain, segments):
        dac_first, dac = segments["dac"]
        skip = max(0, self.start - dac_first)
        if skip < len(dac):
            counted = dsp.clip_counts(dac[skip:], dac_first + skip)
            for key in counted:
                self.clips[key] += counted[key]
            self.samples += len(dac) - skip
        for name in ("y", "y0"):
            first, values = segments[name]
            held = self.buffers[name]
            if len(held[1]) == 0:
                held[0] = first
            held[1] = np.concatenate([held[1], values])
        self.drain(False)

    def drain(self, final=True):
        ends = [first + len(values) for first, values in self.buffers.values()]
        length = min(ends) - self.next
        if not final:
            length = (length // self.nfft) * self.nfft
        if length < self.nfft:
            return
        parts = {}
        for name, held in self.buffers.items():
            offset = self.next - held[0]
            parts[name] = held[1][offset: offset + length].astype(np.float64)
            held[1] = held[1][offset + length:]
            held[0] = self.next + length
        self.error.add(parts["y"] - parts["y0"])
        self.signal.add(parts["y0"])
        self.square += float(np.sum(parts["y0"] ** 2))
        self.counted += length
        self.next += length

    def ratios(self):
        return measure.error_ratio(self.error.power, self.signal.power)


# Settling run

def settling_errors(recorder, plan, levels, carriers_power, first, last):
    """Gain error in dB against the ideal gain for the input in force, per period and slot."""
    slots = plan["slots"]
    targets = plan["targets"][:slots].astype(np.float64)
    periods = np.arange(first, last)
    power = 2 * input_rms(levels(first, last - first)) ** 2 * carriers_power[None, :]
    gain = recorder.gain[first:last].astype(np.float64)
    with np.errstate(divide="ignore"):
        return 10 * np.log10(gain ** 2 * power / (65536 * targets[None, :])), periods


def run_settling(args):
    started = time.time()
    tables = dsp.default_tables()
    plan = slot_plan(args.seed, args.slots)
    slots = plan["slots"]
    targets = plan["targets"][:slots]
    rng = np.random.default_rng(args.seed + 7)

    # levels: stepped slot at the median target, strongest slot for the +20 dB step
    order = np.argsort(targets)
    stepped = int(order[slots // 2])
    strongest = int(order[-1])
    base = inside_range(rng.uniform(-40.0, -15.0, slots), targets, G_MIN, G_MAX)
    low = float(args.low_dbfs)
    high = float(args.high_dbfs)
    base[stepped] = low
    base[strongest] = -32.0
    block = block_periods(args.bl)
    step_up = 5 * block + 1
    step_down = step_up + 8 * block
    step_hot = step_down + 8 * block
    periods = step_hot + 8 * block
    steps = [(step_up, stepped, high), (step_down, stepped, low), (step_hot, strongest, -12.0)]
    levels = step_levels(base, steps)

    print(f"settling: {periods} periods ({periods / PERIODS_PER_MS:.2f} ms), stepped slot {stepped} "
          f"(target {targets[stepped]}), strongest slot {strongest} (target {targets[strongest]})",
          flush=True)
    carriers = unit_carriers(periods, slots, args.seed + 11, tables["occupied_mhz"])
    source = Source(carriers, levels)
    settings = agc_settings(plan, block_length=block)
    print(describe(settings, tables), flush=True)
    schedule = [(0, SlotConfig(plan["enables"], plan["slot_map"], plan["targets"]))]
    chain = Chain(settings, schedule, keep=())
    recorder = GainRecorder(periods, slots)
    chain.observers.append(recorder)

    report_every = 8 * block
    for stop in range(report_every, periods + report_every, report_every):
        chain.run(source, min(stop, periods))
        print(f"  period {chain.period}: {chain.agc.backoff_events()} backoff events, "
              f"{time.time() - started:.0f} s", flush=True)

    # gain error against the ideal gain for the quantised input power of each stationary piece
    power_of = np.ones(slots)
    command = "python3 -m model.runs_sys settling" + block_option(args)
    result = {"command": command, "commit": git_commit(),
              "periods": periods, "stepped": stepped, "strongest": strongest,
              "levels": {"low_dbfs": low, "high_dbfs": high, "base_dbfs": base.tolist()},
              "settings": chain_parameters(settings, tables),
              "steps": []}
    bounds = [3 * block + 1024] + [s[0] for s in steps] + [periods]
    for index in range(len(bounds) - 1):
        first, last = bounds[index], bounds[index + 1]
        samples = source(first, last - first)[:, :slots]
        measured = np.mean(samples[..., 0].astype(np.float64) ** 2 + samples[..., 1] ** 2, axis=0)
        nominal = 2 * input_rms(levels(first, 1)[0]) ** 2
        power_of = measured / nominal
        error, span = settling_errors(recorder, plan, levels, power_of, first, last)
        bad = np.abs(error) > SETTLE_DB
        settle = np.zeros(slots, dtype=np.int64)
        for s in range(slots):
            hits = np.flatnonzero(bad[:, s])
            settle[s] = 0 if hits.size == 0 else int(hits[-1]) + 1
        tail = error[SETTLE_PERIODS:] if last - first > SETTLE_PERIODS else error[-1:]

        # output power per AGC block against the target, as a second measure
        settled_blocks = []
        for b0 in range(-(-(first + SETTLE_PERIODS) // block) * block, last - block + 1, block):
            p = recorder.power[b0: b0 + block].mean(axis=0)
            settled_blocks.append(10 * np.log10(p / targets))
        settled_blocks = np.array(settled_blocks)
        label = ["start", "step up", "step down", "strongest +20 dB"][index]
        entry = {
            "label": label, "first": first, "last": last,
            "settle_periods_max": int(settle.max()),
            "settle_ms_max": float(settle.max() / PERIODS_PER_MS),
            "slot_of_max": int(settle.argmax()),
            "settle_periods": settle.tolist(),
            "gain_error_after_1ms_max_db": float(np.abs(tail).max()),
            "block_power_error_after_1ms_max_db": float(np.abs(settled_blocks).max()) if settled_blocks.size else None,
            "block_power_error_after_1ms_rms_db": float(np.sqrt(np.mean(settled_blocks ** 2))) if settled_blocks.size else None,
        }
        result["steps"].append(entry)
        print(f"  {label}: longest settling {entry['settle_ms_max']:.3f} ms (slot {entry['slot_of_max']}), "
              f"gain error after 1 ms at most {entry['gain_error_after_1ms_max_db']:.3f} dB, "
              f"block power error after 1 ms at most {entry['block_power_error_after_1ms_max_db']} dB",
              flush=True)

    gains = recorder.gain
    result["gain_range_used"] = [int(gains[3 * block + 1024:].min()), int(gains[3 * block + 1024:].max())]
    result["backoff_log"] = [{k: (int(v) if not isinstance(v, list) else v) for k, v in e.items()}
                             for e in chain.agc.backoff_log]
    result["backoff_events"] = chain.agc.backoff_events()
    result["windows_over_budget"] = sum(1 for w in chain.agc.window_log if w["over"])
    result["clips"] = chain.clips
    result["seconds"] = time.time() - started
    print(f"  backoff events {result['backoff_events']}, windows over budget {result['windows_over_budget']}, "
          f"gains used {result['gain_range_used']}, {result['seconds']:.0f} s", flush=True)
    return result


# Steady and hot carrier runs

def run_steady(args, hot=False):
    started = time.time()
    tables = dsp.default_tables()
    plan = slot_plan(args.seed, args.slots)
    slots = plan["slots"]
    targets = plan["targets"][:slots].astype(np.float64)
    rng = np.random.default_rng(args.seed + 5)
    periods = int(round(args.ms * PERIODS_PER_MS))
    overrides = {"block_length": block_periods(args.bl)}
    label = "steady"
    base = inside_range(rng.uniform(-40.0, -15.0, slots), targets, G_MIN, G_MAX)
    hot_slot = None
    if hot:
        label = "hot"
        g_min = int(args.g_min)
        overrides["g_min"] = g_min

        # hot slot: output at the level of the whole composite, 20 dB above its target,
        # with the input at -12 dBFS and the gain clamped at g_min
        hot_output = float(np.sum(targets))
        wanted = hot_output / 100
        if args.hot_slot is not None:
            hot_slot = int(args.hot_slot)
        else:
            hot_slot = int(np.argmin(np.abs(np.log(targets / wanted))))
        input_power = targets[hot_slot] * 100 * 65536 / g_min ** 2
        base[hot_slot] = 10 * np.log10(input_power / 2) - 20 * np.log10(2048)

        # every other slot sits inside the AGC range, its gain about 3 dB above g_min
        for s in range(slots):
            if s == hot_slot:
                continue
            ceiling = 10 * np.log10(targets[s] * 65536 / (1.41 * g_min) ** 2 / 2) - 20 * np.log10(2048)
            base[s] = min(base[s], ceiling)
    levels = step_levels(base, [])

    print(f"{label}: {periods} periods ({args.ms} ms)" +
          (f", hot slot {hot_slot} at {base[hot_slot]:.1f} dBFS, g_min {overrides['g_min']}"
           if hot else ""), flush=True)
    carriers = unit_carriers(periods, slots, args.seed + 13, tables["occupied_mhz"])
    source = Source(carriers, levels)
    settings = agc_settings(plan, **overrides)
    schedule = [(0, SlotConfig(plan["enables"], plan["slot_map"], plan["targets"]))]
    chain = Chain(settings, schedule, keep=(), reference_output=True)
    block = settings["block_length"]
    print(describe(settings, tables), flush=True)
    start = (3 * block + 1024 + 16) * 64
    meter = ErrorMeter(plan["slot_map"][:slots], tables["occupied_mhz"], start)
    recorder = GainRecorder(periods, slots)
    chain.observers += [recorder, meter]

    report_every = PERIODS_PER_MS * 2
    for stop in range(report_every, periods + report_every, report_every):
        chain.run(source, min(stop, periods))
        print(f"  {chain.period / PERIODS_PER_MS:.1f} ms: backoff events {chain.agc.backoff_events()}, "
              f"clips {meter.clips['total']}, {time.time() - started:.0f} s", flush=True)
    meter.drain()

    ratios = meter.ratios()
    others = [s for s in range(slots) if s != hot_slot]
    clip_rate, clip_bound = measure.rate_with_bound(meter.clips["total"], meter.samples)
    backed = np.zeros(periods, dtype=bool)
    shift = settings["backoff_shift"]
    first_gain = 2 * block + 1024
    if hot:
        g = recorder.gain[first_gain:, hot_slot]
        backed = g < settings["g_min"]
    peaks = chain.peak_counts
    result = {
        "command": f"python3 -m model.runs_sys {label} --ms {args.ms:g}" + block_option(args) + (
            f" --g-min {overrides['g_min']}" if hot else ""),
        "slots": slots,
        "commit": git_commit(),
        "periods": periods,
        "settings": chain_parameters(settings, tables),
        "hot_slot": hot_slot,
        "hot_input_dbfs": None if hot_slot is None else float(base[hot_slot]),
        "dac_samples_counted": meter.samples,
        "y_rms_dbfs": float(10 * np.log10(meter.square / max(meter.counted, 1) / 32767 ** 2)),
        "clips": meter.clips,
        "clip_rate": clip_rate,
        "clip_rate_bound95": clip_bound,
        "error_max_others": float(np.max(ratios[others])),
        "error_slot_of_max": int(others[int(np.argmax(ratios[others]))]),
        "error_hot_slot": None if hot_slot is None else float(ratios[hot_slot]),
        "error_per_slot": ratios.tolist(),
        "backoff_events": chain.agc.backoff_events(),
        "backed_off_fraction_hot": float(np.mean(backed)) if hot else None,
        "windows_over_budget": sum(1 for w in chain.agc.window_log if w["over"]),
        "windows": len(chain.agc.window_log),
        "peaks": peaks[:, 0].tolist(),
        "overflow": peaks[:, 1].tolist(),
        "seconds": time.time() - started,
    }
    if not hot:
        # one gain per update interval, against the ideal gain for the measured input power
        samples = source(0, periods)[:, :slots]
        measured = np.mean(samples[..., 0].astype(np.float64) ** 2 + samples[..., 1] ** 2, axis=0)
        nominal = 2 * input_rms(base) ** 2
        settle_error, _ = settling_errors(recorder, plan, levels, measured / nominal, first_gain, periods)
        per_update = settle_error[::block]
        result["gain_error_max_db"] = float(np.max(np.abs(per_update)))
        result["gain_error_sigma_db"] = float(np.std(per_update))
        result["gain_error_mean_db"] = float(np.mean(per_update))
        result["gain_updates"] = int(per_update.size)
        result["gain_updates_over_0p5db"] = int(np.count_nonzero(np.abs(per_update) > SETTLE_DB))
    print(f"  clips {meter.clips['total']} in {meter.samples} samples (rate {clip_rate:.2e}, bound {clip_bound:.2e}), "
          f"worst other-slot error {result['error_max_others'] * 100:.2f}% (slot {result['error_slot_of_max']}), "
          f"backoff events {result['backoff_events']}, {result['seconds']:.0f} s", flush=True)
    return result


# Loss timing

def run_loss(args):
    """Loss declaration ticks after the first bit of the failing frame, for the worst cases."""
    rng = np.random.default_rng(args.seed)
    frames = 40
    samples = rng.integers(-2047, 2048, (frames * 5, SLOTS, 2))
    samples[:40] = 0
    stream = link.transmit(samples)
    fail_frame = 20
    results = {}

    def declared(wire, frame_start):
        receiver = link.Receiver(wire).run()
        loss = [e for e in receiver.events if e["kind"] == "loss" and e["tick"] >= frame_start]
        return (loss[0]["tick"] - frame_start, loss[0]["reason"]) if loss else (None, None)

    # one lane stuck just after its alignment word
    for value in (0, 1):
        wire = link.Wire(stream.shape[1])
        wire.place(stream, 0, [0] * link.LANES, 0)
        wire.stuck(7, fail_frame * link.FRAME_BITS + 4, value=value)
        results[f"one lane stuck at {value}"] = declared(wire, fail_frame * link.FRAME_BITS)

    # one lane with random garbage: the checks pass by chance now and then
    ticks = []
    for trial in range(args.trials):
        wire = link.Wire(stream.shape[1])
        wire.place(stream, 0, [0] * link.LANES, 0)
        wire.stuck(7, fail_frame * link.FRAME_BITS + 4, value="random", seed=trial)
        ticks.append(declared(wire, fail_frame * link.FRAME_BITS)[0])
    ticks = np.array([t if t is not None else -1 for t in ticks])
    values, counts = np.unique(ticks, return_counts=True)
    results["one lane random"] = {int(v): int(c) for v, c in zip(values, counts)}

    # all lanes stuck just after the alignment word
    wire = link.Wire(stream.shape[1])
    wire.place(stream, 0, [0] * link.LANES, 0)
    for lane in range(link.LANES):
        wire.stuck(lane, fail_frame * link.FRAME_BITS + 4, value=0)
    results["all lanes stuck"] = declared(wire, fail_frame * link.FRAME_BITS)

    # clock stopped at every cycle of a frame
    worst = 0
    for offset in range(0, link.FRAME_BITS, link.TICKS_PER_CYCLE):
        wire = link.Wire(stream.shape[1])
        wire.place(stream, 0, [0] * link.LANES, 0)
        stop = fail_frame * link.FRAME_BITS + offset
        wire.stop_clock(stop, stop + 2000)
        tick, reason = declared(wire, stop)
        worst = max(worst, tick)
    results["clock stop, after the stop"] = worst
    for key, value in results.items():
        print(f"  {key}: {value}", flush=True)
    return {"command": "python3 -m model.runs_sys loss", "commit": git_commit(),
            "results": {k: v for k, v in results.items()}, "trials": args.trials}


def main():
    parser = argparse.ArgumentParser(description="system runs of the bit-exact model")
    parser.add_argument("run", choices=["settling", "steady", "hot", "loss"])
    parser.add_argument("--seed", type=int, default=48)
    parser.add_argument("--ms", type=float, default=30.0)
    parser.add_argument("--low-dbfs", type=float, default=-60.0)
    parser.add_argument("--high-dbfs", type=float, default=-12.0)
    parser.add_argument("--g-min", type=int, default=4096)
    parser.add_argument("--hot-slot", type=int, default=None)
    parser.add_argument("--bl", type=int, default=DEFAULT_BL, choices=range(1, 5),
                        help="BLOCK_LENGTH register, the AGC block is 1024 BL periods")
    parser.add_argument("--trials", type=int, default=2000)
    parser.add_argument("--slots", type=int, default=48, choices=(48, 52))
    parser.add_argument("--tables", help="read this tables file instead of model/tables.json")
    parser.add_argument("--out", default=None, help="write the figures as JSON")
    args = parser.parse_args()
    if args.tables:
        dsp._default_tables = dsp.load_tables(args.tables)

    if args.run == "settling":
        result = run_settling(args)
    elif args.run == "steady":
        result = run_steady(args)
    elif args.run == "hot":
        result = run_steady(args, hot=True)
    else:
        result = run_loss(args)
    if args.out:
        os.makedirs(os.path.dirname(os.path.abspath(args.out)), exist_ok=True)
        with open(args.out, "w") as handle:
            json.dump(result, handle, indent=1, default=stimulus._json_default)
            handle.write("\n")


if __name__ == "__main__":
    main()
