# Testbench vectors from a case description
import argparse
import json
import math
import os
import sys
import time

import numpy as np

if __package__ in (None, ""):
    sys.path.insert(0, os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
    __package__ = "model"

from . import dsp, link
from .agc import BUILD_PERIODS, DEFAULT_BL, DEFAULTS, SlotConfig, block_periods
from .chain import Chain

SLOTS = 52
FULL_SCALE = 32767
INPUT_SCALE = 2048
IMPULSE_CENTRE_DAC = 223
DAC_PER_PERIOD = 64
DAC_PER_FRAME = 320
RAMP_DOWN_TICKS = 128
LOSS_DEADLINE_TICKS = 983
PHASES = 6

CASE_DEFAULTS = {
    "seed": 1,
    "slots": 48,
    "bins": None,
    "spread_db": 30.0,
    "composite_dbfs": -12.0,
    "input_dbfs": [-27.0, -12.0],
    "preamble_frames": 12,
    "payload_frames": 16,
    "tail_frames": 4,
    "gain_mode": "manual",
    "start_tick": 0,
    "skews": [0] * link.LANES,
    "faults": [],
    "registers": {},
    "commit": None,
    "disabled": [],
    "steps": [],
    "input_dbfs_slots": {},
    "constant_slots": {},
    "tone_slots": {},
    "gain_reads": False,
}
GAIN_MODES = ("manual", "automatic")

CONTROL = 0x0002

REGISTER_DEFAULTS = {
    "BLOCK_LENGTH": DEFAULT_BL,
    "GAIN_MIN": DEFAULTS["g_min"],
    "GAIN_MAX": DEFAULTS["g_max"],
    "FB_BUDGET": DEFAULTS["fb_budget"],
    "FB_MARGIN": DEFAULTS["margin"],
    "FB_BACKOFF_SHIFT": DEFAULTS["backoff_shift"],
    "FB_ENABLE": 0,
    "LATENCY_TARGET": 2300,
    "RAMP_STEP": 512,
}


# Slot plan and carriers

def load_case(folder):
    with open(os.path.join(folder, "case.json")) as handle:
        raw = json.load(handle)
    case = dict(CASE_DEFAULTS)
    case.update(raw)
    case["name"] = os.path.basename(os.path.normpath(folder))
    return case


def slot_plan(case, tables):
    slots = int(case["slots"])
    rng = np.random.default_rng(case["seed"])
    bins = case["bins"] if case["bins"] is not None else list(range(-(slots // 2), slots - slots // 2))
    if len(bins) != slots or any(b < -26 or b > 25 for b in bins):
        raise ValueError("bins must list one bin in -26 to 25 per slot")

    # target powers spread evenly in dB, composite rms from the case
    levels = np.linspace(0.0, -float(case["spread_db"]), slots)[rng.permutation(slots)]
    share = 10 ** (levels / 10)
    y_rms = FULL_SCALE * 10 ** (case["composite_dbfs"] / 20)
    targets = np.round(2 * y_rms ** 2 * share / share.sum()).astype(np.int64)
    if np.any(targets >= 1 << 31):
        raise ValueError(f"a target of {int(targets.max())} does not fit SLOT_TARGET; lower "
                         "composite_dbfs or spread_db, or use more slots")

    low, high = case["input_dbfs"]
    input_dbfs = rng.uniform(low, high, slots)
    for key, level in case["input_dbfs_slots"].items():
        input_dbfs[int(key)] = float(level)

    enables = np.zeros(SLOTS, dtype=bool)
    slot_map = np.zeros(SLOTS, dtype=np.int64)
    target_words = np.zeros(SLOTS, dtype=np.int64)
    enables[:slots] = True
    for slot in case["disabled"]:
        if not 0 <= int(slot) < slots:
            raise ValueError(f"disabled slot {slot} carries no carrier")
        enables[int(slot)] = False
    slot_map[:slots] = bins
    target_words[:slots] = targets
    return {"enables": enables, "slot_map": slot_map, "targets": target_words,
            "input_dbfs": input_dbfs, "levels_db": levels, "slots": slots}


def carriers(periods, input_dbfs, seed, occupied_mhz, steps=()):
    """Band-limited complex Gaussian slot samples, shape (periods, 52, 2).

    steps lists (first period, slot, dB): the slot's level changes by dB from that period on.
    """
    rng = np.random.default_rng(seed)
    slots = len(input_dbfs)
    result = np.zeros((periods, SLOTS, 2), dtype=np.int64)
    if periods == 0:
        return result
    frequency = np.fft.fftfreq(periods, 1.0 / 7.68)
    keep = np.abs(frequency) <= occupied_mhz / 2
    for s in range(slots):
        spectrum = rng.standard_normal(periods) + 1j * rng.standard_normal(periods)
        spectrum[~keep] = 0
        signal = np.fft.ifft(spectrum)
        rms = INPUT_SCALE * 10 ** (input_dbfs[s] / 20)
        signal *= rms * math.sqrt(2) / math.sqrt(np.mean(np.abs(signal) ** 2))
        for first, slot, change in steps:
            if slot == s:
                signal[max(0, first):] *= 10 ** (change / 20)
        result[:, s, 0] = np.clip(np.round(signal.real), -2047, 2047)
        result[:, s, 1] = np.clip(np.round(signal.imag), -2047, 2047)
    return result


def manual_gains(samples, targets, enables):
    power = np.mean(samples[..., 0].astype(np.float64) ** 2 + samples[..., 1] ** 2, axis=0)
    gains = np.zeros(SLOTS, dtype=np.int64)
    on = enables & (power > 0)
    gains[on] = np.round(256 * np.sqrt(targets[on] / power[on])).astype(np.int64)
    return np.clip(gains, 0, 131071)


def commit_plan(case, plan, gains, payload):
    """Second configuration of a mid-traffic commit: new targets, bins, thresholds and manual
    gains."""
    commit = case["commit"]
    if commit is None:
        return None
    if case["faults"]:
        raise ValueError("a case with a commit cannot have faults")
    manual = case["gain_mode"] == "manual"
    unknown = set(commit) - {"write_frame", "request_period", "targets_db", "bins", "thresholds",
                             "enable", "disable", "align_frame", "manual_period"}
    if unknown:
        raise ValueError(f"unknown commit keys: {', '.join(sorted(unknown))}")
    slots = plan["slots"]
    enables = plan["enables"].copy()
    slot_map = plan["slot_map"].copy()
    targets = plan["targets"].copy()

    # apply the changes of the case
    for slot in commit.get("enable", []):
        if not 0 <= int(slot) < slots:
            raise ValueError(f"commit: slot {slot} carries no carrier")
        enables[int(slot)] = True
    for slot in commit.get("disable", []):
        enables[int(slot)] = False
    for key, change in commit.get("targets_db", {}).items():
        slot = int(key)
        if not 0 <= slot < slots:
            raise ValueError(f"commit: slot {slot} carries no carrier")
        targets[slot] = int(round(int(targets[slot]) * 10 ** (float(change) / 10)))
        if not 0 < targets[slot] < 1 << 31:
            raise ValueError(f"commit: target {targets[slot]} of slot {slot} does not fit SLOT_TARGET")
    for key, value in commit.get("bins", {}).items():
        slot = int(key)
        if not 0 <= slot < slots or not -26 <= int(value) <= 25:
            raise ValueError(f"commit: slot {slot} or bin {value} out of range")
        slot_map[slot] = int(value)
    thresholds = commit.get("thresholds")
    if thresholds is not None:
        thresholds = tuple(int(t) for t in thresholds)
        if len(thresholds) != 2 or not all(0 < t < 1 << 17 for t in thresholds):
            raise ValueError("commit: thresholds must be two values of 1 to 131071")
    mapped = slot_map[enables].tolist()
    if len(set(mapped)) != len(mapped):
        raise ValueError("commit: two enabled slots share a bin")

    # manual gains from the new targets, the same rule as the first configuration
    if manual:
        new_gains = manual_gains(payload, targets, enables)
        unchanged = (targets == plan["targets"]) & (enables == plan["enables"])
        if np.any(new_gains[unchanged] != gains[unchanged]):
            raise RuntimeError("commit: the gain of a slot with an unchanged target moved")
    else:
        new_gains = None
    manual_period = commit.get("manual_period")
    return {"write_frame": int(commit["write_frame"]),
            "request_period": int(commit["request_period"]),
            "align_frame": int(commit.get("align_frame", 0)),
            "manual_period": None if manual_period is None else int(manual_period),
            "enables": enables, "slot_map": slot_map, "targets": targets, "gains": new_gains,
            "thresholds": thresholds}


def commit_list(commit, align_frame):
    """Commit of the chain model, requested in datapath periods from align_frame."""
    if commit is None:
        return []
    request = commit["request_period"] - link.PERIODS_PER_FRAME * align_frame
    if request <= 0:
        raise ValueError(f"commit requested at period {commit['request_period']}, before the "
                         f"datapath starts at frame {align_frame}")
    return [(request, SlotConfig(commit["enables"], commit["slot_map"], commit["targets"],
                                 gains=commit["gains"], thresholds=commit["thresholds"]))]


def mode_change(case, config, commit):
    """Segment period from which a CONTROL write of the testbench has put the datapath in
    manual gain mode, or None.

    The testbench places its writes by link tick and waits for the SPI host, which the commit's
    CONTROL polls keep busy, so the period cannot follow from the write. The commit gives it as
    manual_period, counted like request_period: the period after the first period end at or
    after the cycle in which the mode reaches the commit control.
    """
    writes = [item for item in case.get("testbench", {}).get("writes", [])
              if int(item["address"]) == CONTROL]
    period = None if commit is None else commit["manual_period"]

    # A write that keeps bits 1 to 3 is a commit request or a rewrite, which the model does not
    # follow, so the case must keep such a commit away from the pins.
    kept = (0x2 if config["MANUAL_GAIN"] else 0) | (0x4 if config["FB_ENABLE"] else 0) | 0x8
    writes = [item for item in writes if int(item["data"]) & 0xE != kept]
    if not writes:
        if period is not None:
            raise ValueError("commit: manual_period needs a CONTROL write among the testbench writes")
        return None

    # check that the write changes nothing but the gain mode
    if len(writes) > 1:
        raise ValueError("the model takes one CONTROL write in mid-traffic")
    data = int(writes[0]["data"])
    if config["MANUAL_GAIN"] or not data & 0x2:
        raise ValueError("the model takes a CONTROL write from automatic to manual gain mode only")
    if data & 0x1 or not data & 0x8 or bool(data & 0x4) != bool(config["FB_ENABLE"]):
        raise ValueError(f"CONTROL write 0x{data:x}: the model changes the gain mode only, so the "
                         "write must keep the feedback and link enables and request no commit")
    if period is None:
        raise ValueError("a CONTROL write selects manual gain mode, and the commit must give the "
                         "period from which the datapath takes it as manual_period")
    if period <= link.PERIODS_PER_FRAME * int(writes[0]["frame"]):
        raise ValueError(f"commit: manual_period {period} lies before the CONTROL write")
    return period


def mode_settings(settings, period, align_frame):
    """Chain settings with the change to manual gain mode counted from align_frame."""
    if period is None:
        return settings
    return dict(settings, manual_from=period - link.PERIODS_PER_FRAME * align_frame)


def input_steps(case, segment):
    """Level steps of segment 0 as (payload period, slot, dB); later segments take the restart's
    input_db offsets over the whole payload."""
    steps = []
    if segment["index"] == 0:
        for step in case["steps"]:
            first = (int(step["frame"]) - segment["preamble_frames"]) * link.PERIODS_PER_FRAME
            steps.append((first, int(step["slot"]), float(step["db"])))
    for key, change in segment.get("input_db", {}).items():
        steps.append((0, int(key), float(change)))
    return steps


# Link timeline

def build_segments(case, plan, tables):
    """Transmitted segments and the wire with faults, skews and clock stops."""
    skews = np.asarray(case["skews"], dtype=np.int64)
    start = int(case["start_tick"])
    frames = case["preamble_frames"] + case["payload_frames"] + case["tail_frames"]
    segments = [{"start": start, "frames": frames, "seed": case["seed"], "index": 0,
                 "first_frame": 0}]
    stops = []
    stuck = []
    flips = []

    for fault in case["faults"]:
        kind = fault["kind"]
        base = segments[0]["start"] + link.FRAME_BITS * int(fault["frame"]) + int(fault.get("bit", 4))
        if kind == "crc_error":
            lane = int(fault["lane"])
            flips.append((lane, base + int(skews[lane])))
        elif kind == "lane_loss":
            lane = int(fault["lane"])
            stuck.append((lane, base + int(skews[lane]), fault.get("value", 1)))
        elif kind == "all_lane_loss":
            for lane in range(link.LANES):
                stuck.append((lane, base + int(skews[lane]), fault.get("value", 0)))
        elif kind == "clock_loss":
            stop = base - base % link.TICKS_PER_CYCLE
            length = math.ceil(fault["duration_us"] * 491.52 / link.TICKS_PER_CYCLE) * link.TICKS_PER_CYCLE
            stops.append((stop, stop + length))
        else:
            raise ValueError(f"unknown fault kind {kind}")

        # a later segment after a restore or a clock restart
        # The transmitter runs on through a restore, so its frame count continues. After a clock
        # stop it starts again from frame 0.
        restart = fault.get("restart")
        if restart:
            if kind == "clock_loss":
                begin = stops[-1][1] + int(restart.get("phase_bits", 0))
                first_frame = 0
            else:
                first_frame = int(restart["frame"])
                begin = segments[0]["start"] + link.FRAME_BITS * first_frame
            segments.append({"start": begin,
                             "frames": restart["preamble_frames"] + restart["payload_frames"]
                             + case["tail_frames"],
                             "preamble_frames": restart["preamble_frames"],
                             "payload_frames": restart["payload_frames"],
                             "input_db": restart.get("input_db", {}),
                             "seed": case["seed"] + 1000 * len(segments),
                             "index": len(segments), "first_frame": first_frame})
    segments[0]["preamble_frames"] = case["preamble_frames"]
    segments[0]["payload_frames"] = case["payload_frames"]

    # end every segment where the next one or a clock stop begins
    for index, segment in enumerate(segments):
        end = segment["start"] + segment["frames"] * link.FRAME_BITS
        limits = [s["start"] for s in segments[index + 1:]] + [stop for stop, _ in stops
                                                                  if stop > segment["start"]]
        segment["end"] = min([end] + limits)

    # payload samples
    for segment in segments:
        periods = segment["frames"] * link.PERIODS_PER_FRAME
        payload = carriers(segment["payload_frames"] * link.PERIODS_PER_FRAME, plan["input_dbfs"],
                           segment["seed"], tables["occupied_mhz"], input_steps(case, segment))
        for key, value in case["constant_slots"].items():
            if not 0 <= int(key) < SLOTS or len(value) != 2 or \
                    not all(-2048 <= int(v) <= 2047 for v in value):
                raise ValueError(f"constant slot {key}: a slot of 0 to 51 and 12-bit I and Q")
            payload[:, int(key)] = [int(v) for v in value]
        for key, (amplitude, cycles) in case["tone_slots"].items():
            if not 0 <= int(key) < SLOTS or not 0 < float(amplitude) <= 2047:
                raise ValueError(f"tone slot {key}: a slot of 0 to 51 and an amplitude up to 2047")
            angle = 2 * np.pi * float(cycles) * np.arange(payload.shape[0])
            payload[:, int(key), 0] = np.round(float(amplitude) * np.cos(angle))
            payload[:, int(key), 1] = np.round(float(amplitude) * np.sin(angle))
        samples = np.zeros((periods, SLOTS, 2), dtype=np.int64)
        first = segment["preamble_frames"] * link.PERIODS_PER_FRAME
        samples[first: first + payload.shape[0]] = payload
        segment["samples"] = samples

    # wire
    # end the wire where the earliest lane ends, so no lane sees a missing alignment word
    ticks = max(s["end"] for s in segments) + int(skews.min())
    ticks -= ticks % link.TICKS_PER_CYCLE
    wire = link.Wire(ticks)
    for index, segment in enumerate(segments):
        stream = link.transmit(segment["samples"], segment["first_frame"])
        stream = stream[:, : max(0, segment["end"] - segment["start"])]
        wire.place(stream, segment["start"], skews, index)
    for lane, tick, value in stuck:
        limit = next((s["start"] + int(skews[lane]) for s in segments[1:] if s["start"] > tick), None)
        wire.stuck(lane, tick, limit, value, seed=case["seed"] + lane)
    for lane, tick in flips:
        wire.flip(lane, tick)
    for stop, restart in stops:
        wire.stop_clock(stop, restart)
    return segments, wire


# Reference output

def lost_periods(segment, events):
    """Periods of a segment from the first loss that the receiver declares after its start,
    or from its end if the loss comes later."""
    periods = segment["frames"] * link.PERIODS_PER_FRAME
    lost = np.zeros(periods, dtype=bool)
    ticks = [e["tick"] for e in events if e["kind"] == "loss" and e["tick"] >= segment["start"]]
    if ticks:
        tick = min(ticks[0], segment["end"])
        lost[max(0, (tick - segment["start"]) // DAC_PER_PERIOD):] = True
    return lost


def received_input(segment, index, frames):
    """Slot samples as the receiver releases them: bad lane frames and lost frames are zero."""
    samples = np.zeros_like(segment["samples"])
    bad = np.zeros(samples.shape[0], dtype=bool)
    for frame in frames:
        if frame["source"] is None or frame["source"][0] != index:
            continue
        f = frame["source"][1]
        rows = slice(f * link.PERIODS_PER_FRAME, (f + 1) * link.PERIODS_PER_FRAME)
        samples[rows] = frame["samples"]
        if frame["bad"].any():
            bad[rows] = True
    return samples, bad


def reference_dac(samples, settings, schedule, thresholds, ramp_step, align_frame, flush,
                  commits=(), lost=None, keep=("dac", "y"), bad=None, agc_state=None):
    """DAC codes indexed from the segment's period 0 with the datapath started at align_frame.

    lost marks the segment's periods after a loss of the link, which the power detectors skip.
    agc_state holds the gain controller's state carried over from an earlier segment.
    """
    first = align_frame * link.PERIODS_PER_FRAME
    periods = samples.shape[0] - first
    padded = np.concatenate([samples[first:], np.zeros((flush, SLOTS, 2), dtype=np.int64)])
    if lost is not None:
        lost = np.concatenate([lost[first:], np.ones(flush, dtype=bool)])
    if bad is not None:
        bad = np.concatenate([bad[first:], np.zeros(flush, dtype=bool)])
    chain = Chain(settings, schedule, thresholds=thresholds, ramp_step=ramp_step,
                  keep=tuple(keep), commits=commits, agc_state=agc_state)
    chain.run(padded, periods + flush, bad=bad, lost=lost)
    dac = chain.collected("dac")[: periods * DAC_PER_PERIOD]
    y = chain.collected("y")[: periods * DAC_PER_PERIOD]
    lead = np.zeros(first * DAC_PER_PERIOD, dtype=np.int64)
    return np.concatenate([lead, dac]), np.concatenate([lead, y]), chain


def write_hex(path, values):
    with open(path, "w") as handle:
        handle.write("\n".join(f"{int(v) & 0xFFFF:04x}" for v in values))
        handle.write("\n")


def registers(case, plan, gains, tables):
    values = dict(REGISTER_DEFAULTS)
    values["PC_THRESHOLD1"] = int(tables["T1"])
    values["PC_THRESHOLD2"] = int(tables["T2"])
    values.update(case["registers"])
    manual = case["gain_mode"] == "manual"
    return {
        "title": f"Generated by model/stimulus.py from tests/cases/{case['name']}/case.json, do not edit",
        "MANUAL_GAIN": int(manual),
        "FB_ENABLE": int(values["FB_ENABLE"]),
        "BLOCK_LENGTH": int(values["BLOCK_LENGTH"]),
        "GAIN_MIN": int(values["GAIN_MIN"]),
        "GAIN_MAX": int(values["GAIN_MAX"]),
        "FB_BUDGET": int(values["FB_BUDGET"]),
        "FB_MARGIN": int(values["FB_MARGIN"]),
        "FB_BACKOFF_SHIFT": int(values["FB_BACKOFF_SHIFT"]),
        "PC_THRESHOLD1": int(values["PC_THRESHOLD1"]),
        "PC_THRESHOLD2": int(values["PC_THRESHOLD2"]),
        "LATENCY_TARGET": int(values["LATENCY_TARGET"]),
        "RAMP_STEP": int(values["RAMP_STEP"]),
        "SLOT_ENABLE": [int(v) for v in plan["enables"]],
        "SLOT_BIN": [int(v) for v in plan["slot_map"]],
        "SLOT_TARGET": [int(v) for v in plan["targets"]],
        "SLOT_GAIN": [int(v) for v in gains] if manual else [0] * SLOTS,
    }


def chain_settings(config):
    return {
        "block_length": block_periods(config["BLOCK_LENGTH"]),
        "g_min": config["GAIN_MIN"],
        "g_max": config["GAIN_MAX"],
        "margin": config["FB_MARGIN"],
        "backoff_shift": config["FB_BACKOFF_SHIFT"],
        "fb_enable": bool(config["FB_ENABLE"]),
        "fb_budget": config["FB_BUDGET"],
        "manual": bool(config["MANUAL_GAIN"]),
        "gains": np.array(config["SLOT_GAIN"], dtype=np.int64),
    }


def generate(folder, outdir, progress=print):
    started = time.time()
    tables = dsp.default_tables()
    case = load_case(folder)
    os.makedirs(outdir, exist_ok=True)
    progress(f"{case['name']}: building the slot plan and the link")

    if case["gain_mode"] not in GAIN_MODES:
        raise ValueError(f"gain_mode must be one of {', '.join(GAIN_MODES)}")
    automatic = case["gain_mode"] == "automatic"
    plan = slot_plan(case, tables)
    segments, wire = build_segments(case, plan, tables)
    payload = np.concatenate([s["samples"] for s in segments])
    gains = manual_gains(payload[np.any(payload != 0, axis=(1, 2))], plan["targets"], plan["enables"])
    config = registers(case, plan, gains, tables)
    settings = chain_settings(config)
    schedule = [(0, SlotConfig(plan["enables"], plan["slot_map"], plan["targets"]))]
    thresholds = (config["PC_THRESHOLD1"], config["PC_THRESHOLD2"])
    latency = config["LATENCY_TARGET"]
    commit = commit_plan(case, plan, gains, payload[np.any(payload != 0, axis=(1, 2))])
    manual_period = mode_change(case, config, commit)
    if commit is not None:
        config["COMMIT"] = {
            "write_frame": commit["write_frame"],
            "request_period": commit["request_period"],
            "SLOT_ENABLE": [int(v) for v in commit["enables"]],
            "SLOT_BIN": [int(v) for v in commit["slot_map"]],
            "SLOT_TARGET": [int(v) for v in commit["targets"]],
            "SLOT_GAIN": config["SLOT_GAIN"] if commit["gains"] is None
            else [int(v) for v in commit["gains"]],
        }
        for stage, name in enumerate(("PC_THRESHOLD1", "PC_THRESHOLD2")):
            config["COMMIT"][name] = config[name] if commit["thresholds"] is None else \
                commit["thresholds"][stage]

    # link file
    lines = wire.hex_lines()
    with open(os.path.join(outdir, "link.hex"), "w") as handle:
        handle.write("\n".join(lines) + "\n")
    progress(f"  link.hex: {len(lines)} cycles, {len(segments)} segment(s), "
             f"{sum(1 for line in lines if line == '-')} cycles with the clock stopped")

    # receiver reference
    receiver = link.Receiver(wire).run()
    events = receiver.events
    losses = [e for e in events if e["kind"] == "loss"]
    progress(f"  receiver: {len(receiver.frames)} frames released, {len(losses)} loss event(s), "
             f"lane errors {receiver.lane_errors.tolist()}")

    # reference DAC codes per segment and datapath phase
    ramp_step = config["RAMP_STEP"]
    ramp_samples = -(-65536 // ramp_step)
    flush = 16
    meta_segments = []
    held_backoff = None
    for index, segment in enumerate(segments):
        samples, bad = received_input(segment, index, receiver.frames)
        t0 = segment["start"] + int(case["skews"][0])
        files = {}
        references = {}
        timelines = {}
        # In automatic gain mode the blocks count from the alignment, so the power detectors
        # are told where the link was lost and which frames were bad.
        extra = {}
        if automatic:
            extra = {"lost": lost_periods(segment, events), "bad": bad,
                     "keep": ("dac", "y", "gain_state")}
            if held_backoff is not None:
                extra["agc_state"] = {"backoff": held_backoff}
        for phase in range(PHASES):
            align = (5 * phase) % PHASES
            name = "dac.hex" if (index, phase) == (0, 0) else f"dac_s{index}_p{phase}.hex"
            dac, y, chain = reference_dac(samples,
                                          mode_settings(settings, manual_period, align)
                                          if index == 0 else settings,
                                          schedule, thresholds, ramp_step, align,
                                          flush, commit_list(commit, align) if index == 0 else (),
                                          **extra)
            write_hex(os.path.join(outdir, name), dac)
            files[str(phase)] = name
            references[phase] = (dac, y, chain)
            if automatic:
                timelines[str(phase)] = [[int(p), g.tolist(), b.astype(int).tolist()]
                                         for p, g, b in chain.records["gain_state"]]
            progress(f"  segment {index} phase {phase}: {name}, {len(dac)} samples, "
                     f"clips {chain.clips['total']}, overflow {chain.peak_counts[:, 1].tolist()}")

        # Backoffs hold through a loss into the next segment. Its gains start at zero, which is
        # the mute until each slot's first update, and SLOT_GAIN reads back the held gain then.
        if automatic:
            held = {tuple(references[phase][2].agc.held_state()[2].tolist()) for phase in references}
            if len(held) > 1:
                raise ValueError(f"segment {index}: the backoffs held at its end differ between "
                                 "alignment phases, so the next segment has no single reference")
            held_backoff = np.array(held.pop(), dtype=bool)

        # alignment frames for which the files hold: the ramp ends before the first live sample
        y0 = references[0][1]
        live = np.flatnonzero(y0)
        first_live = int(live[0]) if live.size else len(y0)
        last_align = (first_live - ramp_samples) // DAC_PER_FRAME
        if automatic:
            # The blocks count from the alignment frame, so only the six frames whose file was
            # started there have an exact reference.
            last_align = min(last_align, PHASES - 1)
        peaks = references[0][2].peak_counts
        meta_segments.append({
            "index": index,
            "first_bit_tick": t0,
            "frames": segment["frames"],
            "preamble_frames": segment["preamble_frames"],
            "payload_frames": segment["payload_frames"],
            "dac_samples": len(y0),
            "dac0_pin_tick": t0 + latency - IMPULSE_CENTRE_DAC,
            "first_live_dac": first_live,
            "align_frames": [0, int(min(last_align, segment["preamble_frames"]))],
            "files": files,
            "clips": references[0][2].clips,
            "peaks": peaks[:, 0].tolist(),
            "overflow": peaks[:, 1].tolist(),
            "bad_periods": int(bad.sum()),
            "gain_changes": timelines,
        })

    # checks over DAC pin ticks
    checks, loss_meta = loss_checks(case, segments, wire, receiver, meta_segments, latency)
    commit_meta = None
    if commit is not None:
        align = commit["align_frame"]
        commit_meta = commit_effect(commit, segments[0], receiver,
                                    mode_settings(settings, manual_period, align), schedule,
                                    thresholds, ramp_step, flush, references[(5 * align) % PHASES],
                                    len(tables["hb"]), align)
        commit_meta["write_tick"] = meta_segments[0]["first_bit_tick"] + \
            DAC_PER_FRAME * commit["write_frame"]
        late = commit_meta["late_changed_samples"]
        progress(f"  commit requested at period {commit['request_period']}, in force from period "
                 f"{commit_meta['effective_period']}: it changes {commit_meta['changed_samples']} "
                 f"DAC samples from sample {commit_meta['first_changed_dac']}, and a commit one "
                 + ("period later is not modelled" if late is None
                    else f"period later would change {late} of them"))
        if manual_period is not None:
            progress(f"  manual gain mode from period {manual_period}, with the commit pending")

    gain_reads = None
    if case["gain_reads"]:
        if not automatic:
            raise ValueError("gain read-back is planned for automatic gain mode only")
        gain_reads = read_rounds(case, plan, commit, segments, meta_segments, loss_meta, events,
                                 int(settings["block_length"]))
        progress(f"  gain read-back: {len(gain_reads['rounds'])} rounds of "
                 f"{len(gain_reads['slots'])} slots")

    meta = {
        "title": f"Generated by model/stimulus.py from tests/cases/{case['name']}/case.json, do not edit",
        "case": case["name"],
        "link_cycles": len(lines),
        "link_ticks": wire.ticks,
        "skews": [int(v) for v in case["skews"]],
        "reference_lane": 0,
        "latency_ticks": latency,
        "impulse_centre_dac": IMPULSE_CENTRE_DAC,
        "ramp_up_samples": ramp_samples,
        "segments": meta_segments,
        "losses": loss_meta,
        "events": [e for e in events if e["kind"] in ("link_in_frame", "bad_frame", "loss",
                                                      "clock_restart")],
        "lane_errors": receiver.lane_errors.tolist(),
        "checks": checks,
        "commit": commit_meta,
        "slot_gains": config["SLOT_GAIN"],
        "gain_mode": case["gain_mode"],
        "gain_reads": gain_reads,
        "expect": case.get("expect", {}),
        "input_dbfs": [round(float(v), 3) for v in plan["input_dbfs"]],
    }
    with open(os.path.join(outdir, "config.json"), "w") as handle:
        json.dump(config, handle, indent=1)
        handle.write("\n")
    with open(os.path.join(outdir, "meta.json"), "w") as handle:
        json.dump(meta, handle, indent=1, default=_json_default)
        handle.write("\n")
    progress(f"  wrote {outdir} in {time.time() - started:.1f} s")
    return meta


def commit_effect(commit, segment, receiver, settings, schedule, thresholds, ramp_step, flush,
                  reference, halfband_taps, align=0):
    """Where the commit shows in the reference of an alignment on frame align, in segment
    periods, and how a commit one period later would differ."""
    reference, _, chain = reference
    samples, _ = received_input(segment, 0, receiver.frames)
    plain, _, plain_chain = reference_dac(samples, settings, schedule, thresholds, ramp_step,
                                          align, flush)
    # A request one period later can fall on the cycle that decides the ramp-up, where the
    # model has no single answer, so the comparison is left out then.
    late = dict(commit, request_period=commit["request_period"] + 1)
    try:
        shifted, _, _ = reference_dac(samples, settings, schedule, thresholds, ramp_step, align,
                                      flush, commit_list(late, align))
        late_changed = int(np.count_nonzero(shifted != reference))
    except ValueError:
        late_changed = None
    changed = np.flatnonzero(plain != reference)
    lead = link.PERIODS_PER_FRAME * align
    effective = chain.schedule[-1][0] + lead
    if not changed.size:
        raise RuntimeError("the commit changes no DAC sample")

    # A commit still pending when the output chain decides the ramp-up holds the ramp until it
    # takes effect, so the output differs from the ramp-up start of the run without it.
    earliest = effective
    ramp_open = plain_chain.first_update if plain_chain.first_update is not None else 0
    ramp_open += lead
    if not settings["manual"] and chain.ramp_hold + lead > ramp_open:
        earliest = min(effective, ramp_open)
    # An odd DAC sample takes the halfband over K composite samples on either side, so a change
    # can show up to 2K DAC samples before the period that holds it.
    if changed[0] < DAC_PER_PERIOD * earliest - halfband_taps:
        raise RuntimeError(f"the reference changes at DAC sample {changed[0]}, before the commit")
    return {"request_period": commit["request_period"],
            "manual_period": commit["manual_period"],
            "effective_period": int(effective),
            "align_frame": align,
            "ramp_start_period": int(max(chain.ramp_hold, chain.first_update or 0) + lead)
            if not settings["manual"] else 0,
            "effective_dac": DAC_PER_PERIOD * effective,
            "first_changed_dac": int(changed[0]),
            "changed_samples": int(changed.size),
            "late_changed_samples": late_changed,
            "periods_after": int(len(reference) // DAC_PER_PERIOD - effective)}


# The datapath takes a slot period about 20 periods after its first bit reaches the pins, and
# it starts period 0 on one of frames 0 to 5. A round this far after an update of the phase 0
# file therefore starts after the update for every alignment.
READ_DELAY_PERIODS = 5 * PHASES + 64


def read_rounds(case, plan, commit, segments, meta_segments, losses, events, block_length):
    """Ticks at which the testbench reads SLOT_GAIN of the listed slots: once before the first
    update, after every update of the phase 0 file, and after a loss of the link."""
    slots = set(np.flatnonzero(plan["enables"]).tolist())
    if commit is not None:
        slots |= set(np.flatnonzero(commit["enables"]).tolist())
    rounds = []
    for segment, meta_segment in zip(segments, meta_segments):
        base = meta_segment["first_bit_tick"]
        changes = meta_segment["gain_changes"]["0"]
        updates = [period for (period, gains, _), (_, previous, _) in zip(changes[1:], changes)
                   if gains != previous]
        last = segment["frames"] * link.PERIODS_PER_FRAME
        periods = [block_length // 2] + [u + READ_DELAY_PERIODS for u in updates]
        rounds += [base + DAC_PER_PERIOD * p for p in periods if p < last]
    for loss in losses:
        rounds.append(loss["fault_tick"] + DAC_PER_PERIOD * READ_DELAY_PERIODS)
    return {"slots": sorted(slots), "rounds": sorted(set(int(r) for r in rounds))}


def _json_default(value):
    if isinstance(value, (np.integer,)):
        return int(value)
    if isinstance(value, np.ndarray):
        return value.tolist()
    raise TypeError(type(value))


def loss_checks(case, segments, wire, receiver, meta_segments, latency):
    """DAC pin-tick intervals and the rule each must meet."""
    losses = []
    for fault in case["faults"]:
        if fault["kind"] == "crc_error":
            continue
        skews = case["skews"]
        base = segments[0]["start"] + link.FRAME_BITS * int(fault["frame"]) + int(fault.get("bit", 4))
        if fault["kind"] == "lane_loss":
            fault_tick = base + int(skews[int(fault["lane"])])
        elif fault["kind"] == "all_lane_loss":
            fault_tick = base + min(int(v) for v in skews)
        else:
            fault_tick = next(f["tick"] for f in wire.faults if f["kind"] == "clock_stop")
        declared = next((e for e in receiver.events if e["kind"] == "loss" and e["tick"] >= fault_tick),
                        None)
        frame_first_bit = segments[0]["start"] + link.FRAME_BITS * int(fault["frame"])
        losses.append({
            "kind": fault["kind"],
            "fault_tick": int(fault_tick),
            "frame_first_bit_tick": int(frame_first_bit),
            "declared_tick": None if declared is None else declared["tick"],
            "declared_after_frame_start": None if declared is None else declared["tick"] - frame_first_bit,
            "reason": None if declared is None else declared["reason"],
            "zero_from_tick": int(fault_tick + LOSS_DEADLINE_TICKS),
        })

    checks = []
    first = meta_segments[0]
    end0 = first["dac0_pin_tick"] + first["dac_samples"]
    if not losses:
        checks.append({"from_tick": first["dac0_pin_tick"], "to_tick": end0, "rule": "exact",
                       "segment": 0})
        return checks, losses
    loss = losses[0]
    checks.append({"from_tick": first["dac0_pin_tick"], "to_tick": loss["fault_tick"],
                   "rule": "exact", "segment": 0})
    checks.append({"from_tick": loss["fault_tick"], "to_tick": loss["zero_from_tick"],
                   "rule": "envelope", "segment": 0})
    if len(meta_segments) > 1:
        second = meta_segments[1]
        checks.append({"from_tick": loss["zero_from_tick"], "to_tick": second["dac0_pin_tick"],
                       "rule": "zero"})
        checks.append({"from_tick": second["dac0_pin_tick"],
                       "to_tick": second["dac0_pin_tick"] + second["dac_samples"],
                       "rule": "exact", "segment": 1})
    else:
        checks.append({"from_tick": loss["zero_from_tick"], "to_tick": wire.ticks + latency,
                       "rule": "zero"})
    return checks, losses


def main():
    parser = argparse.ArgumentParser(description="write testbench vectors for one case")
    parser.add_argument("case", help="folder holding case.json")
    parser.add_argument("outdir")
    args = parser.parse_args()
    generate(args.case, args.outdir, progress=lambda text: print(text, flush=True))


if __name__ == "__main__":
    main()
