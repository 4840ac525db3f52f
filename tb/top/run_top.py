#!/usr/bin/env python3
"""Top-level testbench runner: vectors, build, run"""

import argparse
import fcntl
import glob
import hashlib
import json
import math
import os
import re
import shutil
import subprocess
import sys
import threading
import time

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
sys.path.insert(0, ROOT)
sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import config_spi  # noqa: E402
import gain_check  # noqa: E402

sys.path.insert(0, os.path.join(ROOT, "tb", "netlist"))
import netlist as netlist_build  # noqa: E402

BUILD = os.path.join(ROOT, "build", "tbtop")

# slots that this release can enable, as BUILD must read them
BUILD_SLOTS = 52
TICK_NS = 1.0e3 / 491.52
FRAME_TICKS = 320
LANES = 20

# simulator builds kept in build/tbtop/obj
KEEP_BUILDS = 4

# frames after a reset for which a realignment reference is written
REALIGN_FRAMES = 96

# The model code is compiled at -O1 and the Verilator runtime at -O2. Verilator's default of -Os
# took ten minutes to compile on a loaded machine and ran no faster.
VERILATOR_FLAGS = ["--binary", "--timing", "-O3", "-Wno-fatal", "-Wno-lint", "-Wno-style",
                   "--top-module", "tb_top", "-j", "4",
                   "-MAKEFLAGS", "OPT_FAST=-O1 OPT_SLOW=-O0 OPT_GLOBAL=-O2"]

# testbench settings of a case, overridden by the "testbench" key of its case.json
TB_DEFAULTS = {
    "wander_ns": 50.0,
    "wander_period_us": 80.0,
    "wander_phase_deg": 90.0,
    "wander_hold_frames": 0,
    "drift_ppm": 0.0,
    "lane_skew_ps": [0] + [((7 * lane) % 9 - 4) * 90 for lane in range(1, LANES)],
    "link_phase_ps": None,
    "restart_shift_ps": 777,
    "runt": True,
    "preroll_us": 16.0,
    "resets": [],
    "drift_start_frames": 0,
    "drift_stop_frames": None,
    "fifo_fault": None,
    "realign_frames": None,
    "lane_delay_taps": None,
    "divider_phase": None,
    "writes": [],
    "captures": [],
    "statistics": False,
    "gains_before_commit": [],
    "reads": [],
    "commit_in_outage": False,
    "drift_restart_frames": None,
    "error_reads": [],
    "error_end": None,
    "framing_losses_max": None,
    "alarm_from_ramp_up": False,
    "abort_check": False,
    "word_order_probe": False,
    "align_frames": None,
    "control_in_commit": False,
}

FIFO_FAULTS = ("underflow", "overflow")
LANE_DELAY = 0x0200
CONTROL = 0x0002

DOMAINS = {"link": 0, "datapath": 1, "dac": 2, "timebase": 3, "control": 4}
RECOVERY = {"link": "realign", "datapath": "ramp", "dac": "same", "timebase": "realign",
            "control": "realign"}
READ_AFTER = {"link": 0x0220, "dac": 0x0300, "timebase": 0x0307, "control": 0x0000}


def log(text):
    print(text, flush=True)


# RTL that the stand-in image uses
STUB_RTL = ["ifagg_pkg.sv", "ifagg_tables_pkg.sv", "io/clock_gen.sv", "ctl/cdc.sv",
            "ctl/spi_slave.sv", "ctl/regs.sv"]


def sources(rtl_folder, stub=False, netlist=False):
    top = os.path.join(ROOT, "tb", "top")
    if netlist:
        files = netlist_build.sources()
    elif stub:
        files = [os.path.join(rtl_folder, name) for name in STUB_RTL]
        files.append(os.path.join(top, "stub_top.sv"))
    else:
        rtl = sorted(glob.glob(os.path.join(rtl_folder, "**", "*.sv"), recursive=True))
        packages = [f for f in rtl if f.endswith("_pkg.sv")]
        files = packages + [f for f in rtl if f not in packages]
    files += sorted(glob.glob(os.path.join(ROOT, "tb", "ecp5", "*.sv")))
    files += [os.path.join(top, name) for name in ("spi_master.sv", "link_driver.sv",
                                                    "dac_capture.sv")]
    # the reset monitor probes the RTL's own hierarchy, which the netlist no longer has
    if not stub and not netlist:
        files.append(os.path.join(top, "reset_monitor.sv"))
    files.append(os.path.join(top, "tb_top.sv"))
    return files


def verilator_version():
    result = subprocess.run(["verilator", "--version"], capture_output=True, text=True, check=True)
    return result.stdout.strip()


def build(rtl_folder, stub=False, netlist=False):
    """Build the simulator, reusing a build of the same sources and flags."""
    files = sources(rtl_folder, stub, netlist)
    flags = VERILATOR_FLAGS + (netlist_build.include_flags() if netlist else [])
    sha = hashlib.sha256(verilator_version().encode())
    sha.update(" ".join(flags).encode())
    for path in files:
        sha.update(os.path.relpath(path, ROOT).encode())
        with open(path, "rb") as handle:
            sha.update(handle.read())
    key = sha.hexdigest()[:16]
    parent = os.path.join(BUILD, "obj")
    folder = os.path.join(parent, key)
    binary = os.path.join(folder, "tb_top")
    os.makedirs(parent, exist_ok=True)

    # one build per key at a time; runs started together wait for it
    with open(os.path.join(parent, key + ".lock"), "w") as lock:
        fcntl.flock(lock, fcntl.LOCK_EX)
        if os.path.exists(binary):
            # Touch the build, because the pruning below goes by its time and must not remove
            # a build that runs are still starting from, such as one side of the identity run.
            os.utime(folder)
            log(f"build: up to date ({os.path.relpath(folder, ROOT)})")
            return binary
        work = folder + f".tmp{os.getpid()}"
        log(f"build: verilating {len(files)} files into {os.path.relpath(folder, ROOT)}")
        started = time.time()
        shutil.rmtree(work, ignore_errors=True)
        os.makedirs(work)
        command = ["verilator"] + flags + ["--Mdir", work, "-o", "tb_top"] + files
        log_path = os.path.join(work, "build.log")
        with open(log_path, "w") as handle:
            result = subprocess.run(command, cwd=ROOT, stdout=handle, stderr=subprocess.STDOUT)
        if result.returncode != 0 or not os.path.exists(os.path.join(work, "tb_top")):
            with open(log_path, errors="replace") as handle:
                log("".join(handle.readlines()[-30:]))
            shutil.rmtree(work, ignore_errors=True)
            raise SystemExit(f"build failed, exit {result.returncode}")
        log(f"build: done in {time.time() - started:.0f} s")

        # keep the simulator and its log only
        for name in os.listdir(work):
            if name not in ("tb_top", "build.log"):
                path = os.path.join(work, name)
                shutil.rmtree(path) if os.path.isdir(path) else os.remove(path)
        os.rename(work, folder)

    # keep the builds used last
    builds = sorted((os.path.join(parent, name) for name in os.listdir(parent)
                     if os.path.isdir(os.path.join(parent, name)) and ".tmp" not in name),
                    key=os.path.getmtime, reverse=True)
    for old in builds[KEEP_BUILDS:]:
        shutil.rmtree(old, ignore_errors=True)
        if os.path.exists(old + ".lock"):
            os.remove(old + ".lock")
    return binary


def case_copy(name, short, tag=None):
    """The case folder to generate from; --short cuts the payload of a case without faults."""
    folder = name if os.path.isdir(name) else os.path.join(ROOT, "tests", "cases", name)
    if not os.path.exists(os.path.join(folder, "case.json")):
        raise SystemExit(f"no case {name} in tests/cases")
    with open(os.path.join(folder, "case.json")) as handle:
        case = json.load(handle)
    if not short:
        return folder, case
    if case.get("faults") or case.get("testbench", {}).get("resets") or case.get("commit"):
        log(f"{name}: --short keeps the full length of a case with faults, resets or a commit")
        return folder, case
    case["payload_frames"] = min(int(case.get("payload_frames", 16)), 6)
    # the copy keeps the case's own folder name, from which the vectors take the link phase
    copy = os.path.join(BUILD, "short", *([tag] if tag else []), os.path.basename(os.path.normpath(name)))
    os.makedirs(copy, exist_ok=True)
    with open(os.path.join(copy, "case.json"), "w") as handle:
        json.dump(case, handle, indent=1)
    log(f"{name}: --short cuts the payload to {case['payload_frames']} frames")
    return copy, case


def generate(case_folder, outdir):
    os.makedirs(outdir, exist_ok=True)
    result = subprocess.run([sys.executable, "-m", "model.stimulus", case_folder, outdir], cwd=ROOT)
    if result.returncode != 0:
        raise SystemExit("vector generation failed")
    with open(os.path.join(outdir, "meta.json")) as handle:
        meta = json.load(handle)
    with open(os.path.join(outdir, "config.json")) as handle:
        config = json.load(handle)
    return meta, config


def release_word_link(case_folder):
    """link.hex lines of the case's wire with 1101 in every frame, the word of release 2.1.
    Payload, faults, skews and clock stops are those of this tree's vectors."""
    import numpy as np
    from model import dsp, link, stimulus

    case = stimulus.load_case(case_folder)
    tables = dsp.default_tables()
    plan = stimulus.slot_plan(case, tables)

    # The transmitter takes each frame's word from align_words, so it is replaced for this one
    # build of the wire.
    pattern = link.align_words
    link.align_words = lambda first_frame, frames: np.tile(link.ALIGN_WORD, (frames, 1))
    try:
        _, wire = stimulus.build_segments(case, plan, tables)
    finally:
        link.align_words = pattern
    return wire.hex_lines()


def convert_link(outdir, meta, lines=None):
    """link.hex, or the given lines in its format, to one 84-bit word per cycle, bit 80 marking
    a stopped clock."""
    target = os.path.join(outdir, "link_tb.hex")
    if lines is None:
        with open(os.path.join(outdir, "link.hex")) as handle:
            lines = handle.readlines()
    count = 0
    with open(target, "w") as out:
        for line in lines:
            line = line.strip()
            if not line:
                continue
            if line == "-":
                out.write("1" + "0" * LANES + "\n")
            elif len(line) == LANES and all(c in "0123456789abcdefABCDEF" for c in line):
                out.write("0" + line + "\n")
            else:
                raise SystemExit(f"link.hex line {count + 1}: cannot parse {line!r}")
            count += 1
    if count != meta["link_cycles"]:
        raise SystemExit(f"link.hex holds {count} lines, meta.json says {meta['link_cycles']}")
    return target, count


def realign_references(case_folder, outdir, frames):
    """Reference of a segment for a datapath restarted at each listed (segment, frame, end
    frame), up to that end."""
    import numpy as np
    from model import dsp, link, stimulus
    from model.agc import SlotConfig

    case = stimulus.load_case(case_folder)
    tables = dsp.default_tables()
    plan = stimulus.slot_plan(case, tables)
    segments, wire = stimulus.build_segments(case, plan, tables)
    payload = np.concatenate([s["samples"] for s in segments])
    gains = stimulus.manual_gains(payload[np.any(payload != 0, axis=(1, 2))], plan["targets"],
                                  plan["enables"])
    config = stimulus.registers(case, plan, gains, tables)
    settings = stimulus.chain_settings(config)
    schedule = [(0, SlotConfig(plan["enables"], plan["slot_map"], plan["targets"]))]
    thresholds = (config["PC_THRESHOLD1"], config["PC_THRESHOLD2"])
    receiver = link.Receiver(wire).run()
    received = {}
    files = {}
    for segment, frame, end_frame in frames:
        if segment not in received:
            received[segment], _ = stimulus.received_input(segments[segment], segment,
                                                           receiver.frames)
        dac, _, _ = stimulus.reference_dac(received[segment], settings, schedule, thresholds,
                                           config["RAMP_STEP"], frame, 16)
        # the samples before the restart are zero and left out
        first = FRAME_TICKS * frame
        last = min(len(dac), FRAME_TICKS * end_frame)
        path = os.path.join(outdir, f"realign_s{segment}_f{frame}.hex")
        stimulus.write_hex(path, dac[first:last])
        files[segment, frame] = (first, last - first, path)
    return files


# capture trigger sources and taps as CAPTURE_CONTROL codes them
CAPTURE_SOURCES = {"register": 0, "trig_in": 2}
CAPTURE_TAPS = {"before": 0, "after": 1}
CAPTURE_ROWS = 8192
READ_US_PER_ROW = 3 * 2 * 4.0


def readback_plan(case_folder, outdir, meta, settings):
    """Plan lines of the captures and the statistics, with the model's taps and counts."""
    captures = settings["captures"]
    if not captures and not settings["statistics"]:
        return []
    from model import readback

    log("  capture taps and statistics from model/readback.py")
    references = readback.write_references(case_folder, outdir, progress=log)
    lines = []
    for key, (path, count) in sorted(references["taps"].items()):
        phase, tap = key.split()
        lines.append(f"capture_ref {phase} {CAPTURE_TAPS[tap]} {count} {path}")

    first_bit = meta["segments"][0]["first_bit_tick"]
    for item in captures:
        unknown = set(item) - {"tap", "trigger", "pretrigger", "arm_frame", "trigger_frame",
                               "read_rows", "tail_rows"}
        if unknown:
            raise SystemExit(f"unknown capture keys: {', '.join(sorted(unknown))}")
        head = CAPTURE_ROWS if item["read_rows"] == "all" else int(item["read_rows"])
        tail = int(item.get("tail_rows", 0))
        if not 0 < head + tail <= CAPTURE_ROWS:
            raise SystemExit("a capture reads 1 to 8192 rows")
        lines.append(f"capture {CAPTURE_TAPS[item['tap']]} {CAPTURE_SOURCES[item['trigger']]} "
                     f"{int(item['pretrigger'])} {first_bit + FRAME_TICKS * int(item['arm_frame'])} "
                     f"{first_bit + FRAME_TICKS * int(item['trigger_frame'])} {head} {tail}")

    if settings["statistics"]:
        clock_stops = sum(1 for e in meta["events"] if e["kind"] == "clock_restart")
        framing = sum(1 for e in meta["events"] if e["kind"] == "loss")
        for phase, counts in sorted(references["statistics"].items()):
            # the link clock stops at the end of the stream, which is one more clock loss
            expected = dict(counts, FRAMING_LOSSES=framing, CLOCK_LOSSES=clock_stops + 1)
            for name, value in expected.items():
                if name != "window_energy":
                    lines.append(f"statistics {phase} {name} {value}")
            lines += [f"energy_window {phase} {value}" for value in counts["window_energy"]]
        # CANCEL_ENERGY is sampled in mid-traffic only where no capture holds the SPI host
        if not captures:
            segment = meta["segments"][0]
            start = first_bit + FRAME_TICKS * (segment["preamble_frames"] + 16)
            end = first_bit + FRAME_TICKS * (segment["preamble_frames"] + segment["payload_frames"])
            lines.append(f"energy_sample {start} {end}")
    return lines


def write_plan(outdir, meta, config, settings, case_folder, link_path, link_cycles, build_slots):
    lines = []
    lines.append(f"link {link_path} {link_cycles} {meta['link_ticks']}")
    lines.append(f"build {build_slots}")
    spi_path = os.path.join(outdir, "spi.txt")
    spi_lines = config_spi.script(config)
    if settings["lane_delay_taps"] is not None:
        spi_lines[-1:-1] = lane_delay_writes(settings["lane_delay_taps"])
    if settings["gains_before_commit"]:
        spi_lines[-1:-1] = early_gain_writes(config, settings["gains_before_commit"])

    # leave CONTROL at its reset value until the commit writes the gain mode with it
    if settings["control_in_commit"]:
        spi_lines = [line for line in spi_lines if not line.startswith(f"w {CONTROL:04x} ")]
        lines.append("control_in_commit 1")
    with open(spi_path, "w") as handle:
        handle.write("\n".join(spi_lines) + "\n")
    lines.append(f"spi {spi_path}")
    if config.get("COMMIT"):
        commit_path = os.path.join(outdir, "commit_spi.txt")
        commit_lines = config_spi.commit_script(config)
        with open(commit_path, "w") as handle:
            handle.write("\n".join(commit_lines) + "\n")
        lines.append(f"commit {commit_path} {meta['commit']['write_tick']} "
                     f"{meta['commit']['request_period']}")
        log(f"  commit: {len(commit_lines) - 1} shadow writes from frame "
            f"{config['COMMIT']['write_frame']}, request at period "
            f"{meta['commit']['request_period']}")
    lines.append(f"latency {meta['latency_ticks']}")
    lines.append(f"ramp_samples {meta['ramp_up_samples']}")
    lines.append(f"block_length {int(config['BLOCK_LENGTH'])}")
    if meta.get("gain_reads"):
        lines += [f"gainslot {slot}" for slot in meta["gain_reads"]["slots"]]
        lines += [f"gainround {tick}" for tick in meta["gain_reads"]["rounds"]]

    phase_ps = settings["link_phase_ps"]
    if phase_ps is None:
        phase_ps = (int(meta.get("skews", [0])[0]) + 1237 * sum(ord(c) for c in meta["case"])) % 8138
    lines.append(f"link_phase {int(phase_ps)}")
    hold_tick = int(settings["wander_hold_frames"]) * FRAME_TICKS
    lines.append(f"wander {int(round(settings['wander_ns'] * 1000))} "
                 f"{int(round(settings['wander_period_us'] * 1000))} "
                 f"{int(round(math.radians(settings['wander_phase_deg']) * 1000))} {hold_tick}")
    lines.append(f"drift {int(round(float(settings['drift_ppm']) * 1000))}")
    if settings["drift_start_frames"] or settings["drift_stop_frames"] is not None:
        stop = settings["drift_stop_frames"]
        lines.append(f"drift_window {FRAME_TICKS * int(settings['drift_start_frames'])} "
                     f"{-1 if stop is None else FRAME_TICKS * int(stop)}")
    if settings["fifo_fault"] is not None:
        lines.append(f"fifo_fault {settings['fifo_fault']}")
    if settings["drift_restart_frames"] is not None:
        if settings["fifo_fault"] is None:
            raise SystemExit("drift_restart_frames needs a fifo_fault")
        lines.append(f"drift_restart {FRAME_TICKS * int(settings['drift_restart_frames'])}")
    if settings["divider_phase"] is not None:
        lines.append(f"divider_phase {int(settings['divider_phase'])}")
    for lane, skew in enumerate(settings["lane_skew_ps"]):
        lines.append(f"skew {lane} {int(skew)}")
    lines.append(f"restart_shift {int(settings['restart_shift_ps'])}")
    lines.append(f"runt {int(bool(settings['runt']))}")
    preroll = int(round(float(settings["preroll_us"]) * 1000 / TICK_NS)) // 4 * 4
    lines.append(f"preroll {preroll}")

    for segment in meta["segments"]:
        low, high = segment["align_frames"]

        # The phase file of an alignment on frames 0 to 5 is computed from that very frame, so
        # it holds there even when the ramp-up runs into the first live sample.
        if settings["align_frames"] is not None:
            low, high = (int(v) for v in settings["align_frames"])
            if not 0 <= low <= high <= 5:
                raise SystemExit("align_frames must lie within frames 0 to 5")
        lines.append(f"segment {segment['index']} {segment['first_bit_tick']} "
                     f"{segment['dac0_pin_tick']} {segment['dac_samples']} {low} {high}")
        for phase in range(6):
            lines.append(f"reference {segment['index']} {phase} "
                         f"{os.path.join(outdir, segment['files'][str(phase)])}")

    resets = settings["resets"]
    frames = []
    for index, segment in enumerate(meta["segments"]):
        # A DAC reset keeps the alignment, so each reference runs until 16 frames after the
        # next reset of the segment that realigns, or to the segment's end. A control reset
        # realigns only after the host's commit, on the frames that realign_frames gives.
        total = segment["frames"]
        starts = sorted((int(r["frame"]), r["domain"]) for r in resets
                        if RECOVERY[r["domain"]] != "same" and int(r.get("segment", 0)) == index)
        for number, (start, domain) in enumerate(starts):
            if domain == "control":
                continue
            end = starts[number + 1][0] + 16 if number + 1 < len(starts) else total + 16
            frames += [(index, frame, end)
                       for frame in range(start, min(start + REALIGN_FRAMES, total, end))]

    # realignments after a slot FIFO fault, at frames that the drift settings decide
    if settings["realign_frames"] is not None:
        total = meta["segments"][0]["frames"]
        ranges = settings["realign_frames"]
        if not isinstance(ranges[0], list):
            ranges = [ranges]
        for low, high in ranges:
            frames += [(0, frame, total + 16) for frame in range(int(low), min(int(high) + 1, total))]
    if frames:
        log(f"  realignment references for {len(frames)} frames")
        references = realign_references(case_folder, outdir, frames)
        for (segment, frame), (first, count, path) in references.items():
            lines.append(f"realign {segment} {frame} {first} {count} {path}")

    for check in meta["checks"]:
        lines.append(f"check {check['rule']} {check['from_tick']} {check['to_tick']} "
                     f"{check.get('segment', -1)}")
    for loss in meta["losses"]:
        declared = loss["declared_tick"] if loss["declared_tick"] is not None else -1
        lines.append(f"loss {loss['kind']} {loss['fault_tick']} {loss['zero_from_tick']} {declared}")

    manual_period = (meta.get("commit") or {}).get("manual_period")
    for item in settings["writes"]:
        unknown = set(item) - {"frame", "bit", "address", "data"}
        if unknown:
            raise SystemExit(f"unknown write keys: {', '.join(sorted(unknown))}")
        at_tick = meta["segments"][0]["first_bit_tick"] + FRAME_TICKS * int(item["frame"]) + \
            int(item.get("bit", 0))
        address, data = int(item["address"]), int(item["data"])

        # The change to manual gain mode is aimed at the commit's manual_period, and its frame
        # only says when the host starts to wait for it.
        if address == CONTROL and data & 0x2 and not config["MANUAL_GAIN"]:
            if manual_period is None:
                raise SystemExit("a CONTROL write to manual gain mode needs the commit's manual_period")
            log(f"  gain mode write from frame {item['frame']}, aimed at manual gain mode from "
                f"period {manual_period}")
            lines.append(f"mode_write {at_tick} {address:04x} {data:08x} {int(manual_period)}")
        else:
            lines.append(f"write {at_tick} {address:04x} {data:08x}")

    for item in settings["error_reads"]:
        unknown = set(item) - {"frame", "bit", "set", "clear"}
        if unknown:
            raise SystemExit(f"unknown error read keys: {', '.join(sorted(unknown))}")
        at_tick = meta["segments"][0]["first_bit_tick"] + FRAME_TICKS * int(item["frame"]) + \
            int(item.get("bit", 0))
        lines.append(f"error_read {at_tick} {bit_mask(item.get('set', [])):08x} "
                     f"{bit_mask(item.get('clear', [])):08x}")
    if settings["error_end"] is not None:
        item = settings["error_end"]
        lines.append(f"error_end {bit_mask(item.get('set', [])):08x} {bit_mask(item.get('clear', [])):08x}")
    if settings["framing_losses_max"] is not None:
        lines.append(f"framing_losses_max {int(settings['framing_losses_max'])}")
    if settings["alarm_from_ramp_up"]:
        lines.append("alarm_from_ramp_up 1")
    if settings["abort_check"]:
        near_read = settings["abort_check"] == "read_window"
        lines.append(f"abort_check {2 if near_read else 1}")
    if settings["word_order_probe"]:
        lines.append("word_order_probe 1")

    for item in settings["reads"]:
        unknown = set(item) - {"frame", "bit", "slot", "count"}
        if unknown:
            raise SystemExit(f"unknown read keys: {', '.join(sorted(unknown))}")
        slot = int(item["slot"])
        at_tick = meta["segments"][0]["first_bit_tick"] + FRAME_TICKS * int(item["frame"]) + \
            int(item.get("bit", 0))
        before = int(config["SLOT_GAIN"][slot])
        after = int(config.get("COMMIT", config)["SLOT_GAIN"][slot])
        if config["MANUAL_GAIN"] != 1:
            raise SystemExit("reads of SLOT_GAIN need manual gain mode, where the gains are known")
        lines.append(f"read_gain {at_tick} {0x0180 + slot:04x} {int(item['count'])} {before} {after}")

    first_slot = next((s for s, on in enumerate(config["SLOT_ENABLE"]) if on), 0)
    for item in resets:
        domain = item["domain"]
        segment = meta["segments"][int(item.get("segment", 0))]
        at_tick = segment["first_bit_tick"] + FRAME_TICKS * int(item["frame"]) + \
            int(item.get("bit", 0))
        hold_ticks = int(round(float(item.get("hold_us", 2.0)) * 1000 / TICK_NS))
        address = READ_AFTER.get(domain, 0x0180 + first_slot)
        lines.append(f"reset {DOMAINS[domain]} {at_tick} {hold_ticks} {address:04x} {RECOVERY[domain]}")
        number = resets.index(item)
        if item.get("commit"):
            lines.append(f"reset_commit {number}")
        if item.get("pin"):
            lines.append(f"reset_pin {number}")
        lines += reset_sequence(number, item)
    lines += readback_plan(case_folder, outdir, meta, settings)
    lines.append("end")

    path = os.path.join(outdir, "plan.txt")
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    with open(os.path.join(outdir, "lane_errors.txt"), "w") as handle:
        handle.write(" ".join(str(v) for v in lane_errors(meta, settings)) + "\n")
    return path, len(spi_lines)


def reset_sequence(number, item):
    """Plan lines of a RESET write with several bits, of the writes that release them in
    steps, of a reset without the read in reset or the ERROR read after it, and of the
    window after the dp_start hand-over in which the reset must take hold."""
    lines = []
    bit = 1 << DOMAINS[item["domain"]]
    value = int(item.get("value", bit))
    if item["domain"] == "control" and set(item) & {"value", "steps", "read_in_reset", "error_read",
                                                    "release_read", "after_dp_start_us",
                                                    "link_up_once"}:
        raise SystemExit("the control domain has no RESET bit, so its reset takes none of value, "
                         "steps, read_in_reset, error_read, release_read, after_dp_start_us and "
                         "link_up_once")
    if value != bit and (not value & bit or not 0 < value < 16):
        raise SystemExit(f"reset value 0x{value:x} must lie in 0x1 to 0xF and hold the bit of the "
                         f"{item['domain']} domain")
    if value != bit:
        lines.append(f"reset_write {number} {value}")
    for step, hold_us in item.get("steps", []):
        step = int(step)
        if not 0 < step < 16 or step & ~value:
            raise SystemExit(f"reset step 0x{step:x} must keep some of the bits of 0x{value:x} and add none")
        value = step
        lines.append(f"reset_step {number} {step} {int(round(float(hold_us) * 1000 / TICK_NS))}")
    accesses = [bool(item.get(key, True)) for key in ("read_in_reset", "error_read", "release_read")]
    if not all(accesses):
        lines.append(f"reset_accesses {number} " + " ".join(str(int(flag)) for flag in accesses))
    if "after_dp_start_us" in item:
        low, high = (int(round(float(v) * 1000)) for v in item["after_dp_start_us"])
        lines.append(f"reset_after_start {number} {low} {high}")

    # the link, or else the timebase, must be released by a step while another domain stays held
    if item.get("link_up_once"):
        values = [int(item.get("value", bit))] + [int(step) for step, _ in item.get("steps", [])]
        opener = 1 if values[0] & 1 else 8
        if not values[0] & 9 or all(v & opener for v in values):
            raise SystemExit("link_up_once needs a RESET value with the link or the timebase bit and "
                             "a step that releases it while another domain is held")
        lines.append(f"reset_link_once {number}")
    return lines


def bit_mask(bits):
    mask = 0
    for bit in bits:
        mask |= 1 << int(bit)
    return mask


def lane_errors(meta, settings):
    """The model's bad lane frames, counted from the start of the last link reset, which
    clears LANE_ERRORS. A case keeps its bad frames clear of its link resets."""
    starts = [meta["segments"][int(r.get("segment", 0))]["first_bit_tick"]
              + FRAME_TICKS * int(r["frame"]) + int(r.get("bit", 0))
              for r in settings["resets"] if r["domain"] == "link"]
    if not starts:
        return meta["lane_errors"]
    counts = [0] * LANES
    for item in meta["events"]:
        if item["kind"] == "bad_frame" and item["tick"] > max(starts):
            counts[item["lane"]] += 1
    return counts


def lane_delay_writes(taps):
    """LANE_DELAY writes of every lane, placed ahead of the commit."""
    if len(taps) != LANES or not all(0 <= int(tap) <= 127 for tap in taps):
        raise SystemExit(f"lane_delay_taps must list {LANES} taps of 0 to 127")
    return [f"w {LANE_DELAY + lane:04x} {int(tap):08x}" for lane, tap in enumerate(taps)]


def early_gain_writes(config, slots):
    """SLOT_GAIN writes of disabled slots with the gain that the mid-traffic commit gives them,
    placed ahead of the first commit. The gain of a disabled slot never reaches the output, so
    the model's reference holds, and the slot then shows at the pins from the first period in
    which the image enables it."""
    second = config.get("COMMIT")
    if second is None or config["MANUAL_GAIN"] != 1:
        raise SystemExit("gains_before_commit needs a mid-traffic commit in manual gain mode")
    lines = []
    for slot in slots:
        slot = int(slot)
        gain = int(second["SLOT_GAIN"][slot])
        if config["SLOT_ENABLE"][slot] or not second["SLOT_ENABLE"][slot] or gain == 0:
            raise SystemExit(f"gains_before_commit: slot {slot} must be disabled first, enabled by "
                             f"the commit and get a gain from it")
        lines.append(f"w {0x0180 + slot:04x} {gain:08x}")
    return lines


def longest_commit_us(block_length):
    """The testbench's commit limit, 700 + 1024 BL + 1024 periods, with room for the poll."""
    return (700 + 1024 * block_length + 1024) * 64 * TICK_NS / 1000 + 10


def time_limit_us(meta, writes, settings, block_length):
    link_us = meta["link_ticks"] * TICK_NS / 1000
    resets_us = sum(float(r.get("hold_us", 2.0)) + sum(float(h) for _, h in r.get("steps", [])) + 250
                    for r in settings["resets"])
    commit_us = longest_commit_us(block_length) if meta.get("commit") else 0
    capture_us = sum(250 + READ_US_PER_ROW * (CAPTURE_ROWS if c["read_rows"] == "all" else
                                              int(c["read_rows"]) + int(c.get("tail_rows", 0)))
                     for c in settings["captures"])
    return 100 + writes * 4 + longest_commit_us(block_length) + float(settings["preroll_us"]) + link_us + meta["latency_ticks"] * TICK_NS / 1000 + resets_us + commit_us + capture_us + 100


def run(binary, outdir, plan, limit_us, timeout, extra):
    log_path = os.path.join(outdir, "run.log")
    command = [binary, f"+plan={plan}", f"+lane_errors={os.path.join(outdir, 'lane_errors.txt')}",
               f"+time_limit_us={limit_us:.0f}"] + extra
    log(f"run: {' '.join(os.path.relpath(c, ROOT) if c.startswith(ROOT) else c for c in command)}")
    started = time.time()
    lines = []

    # copy the output as it comes, so a silent hang still meets the time-out
    def copy(stream, handle):
        for line in stream:
            handle.write(line)
            handle.flush()
            sys.stdout.write(line)
            sys.stdout.flush()
            lines.append(line.strip())

    with open(log_path, "w") as handle:
        process = subprocess.Popen(command, cwd=outdir, stdout=subprocess.PIPE,
                                   stderr=subprocess.STDOUT, text=True)
        reader = threading.Thread(target=copy, args=(process.stdout, handle))
        reader.start()
        try:
            process.wait(timeout=timeout)
        except subprocess.TimeoutExpired:
            process.kill()
            process.wait()
            reader.join()
            log(f"FAIL: time-out after {timeout} s")
            return False, time.time() - started
        reader.join()
    seconds = time.time() - started
    if process.returncode != 0:
        log(f"FAIL: simulator exit {process.returncode}")
        return False, seconds
    summary = [line for line in lines if re.fullmatch(r"\d+ passed, \d+ failed", line)]
    if len(summary) != 1:
        log(f"FAIL: {len(summary)} summary lines from the simulator, expected one")
        return False, seconds
    passed, failed = (int(v) for v in re.findall(r"\d+", summary[0]))
    return failed == 0 and passed > 0, seconds


def check_commit_in_outage(outdir):
    """A planned commit pending at a loss of every lane must switch before the link returns."""
    times = {"swap": None, "loss": None, "return": None}
    pattern = re.compile(r"\[([0-9.]+) us\] tick -?\d+: status\[1\] all lanes in frame ([01])")
    with open(os.path.join(outdir, "run.log")) as handle:
        for line in handle:
            found = re.search(r"planned CONTROL write at [0-9.]+ us swapped the pulse bank at ([0-9.]+) us",
                              line)
            if found:
                times["swap"] = float(found.group(1))
            found = pattern.search(line)
            if found and found.group(2) == "0" and times["loss"] is None and times["return"] is None:
                times["loss"] = float(found.group(1))
            elif found and found.group(2) == "1" and times["loss"] is not None and times["return"] is None:
                times["return"] = float(found.group(1))

    # every time must be found, or the check fails
    if None in times.values():
        log(f"FAIL: commit in the outage: missing from the log: "
            f"{', '.join(k for k, v in times.items() if v is None)}")
        return False
    inside = times["loss"] < times["swap"] < times["return"]
    log(f"{'pass' if inside else 'FAIL'}: commit in the outage: the pulse bank swapped at "
        f"{times['swap']:.3f} us, the lanes were lost at {times['loss']:.3f} us and back in frame at "
        f"{times['return']:.3f} us")
    return inside


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("case", help="case name in tests/cases, or a folder holding a case.json")
    parser.add_argument("--short", action="store_true", help="cut the payload for CI")
    parser.add_argument("--timeout", type=int, default=1800, help="wall-clock limit in seconds")
    parser.add_argument("--rtl", default=os.path.join(ROOT, "rtl"),
                        help="RTL folder to test, rtl/ by default (a copy with a planted bug, say)")
    parser.add_argument("--stub", action="store_true",
                        help="run against the behavioural stand-in of the image (tb/top/stub_top.sv)")
    parser.add_argument("--netlist", action="store_true",
                        help="run on the synthesized netlist of the image (tb/netlist/)")
    parser.add_argument("--plusarg", action="append", default=[],
                        help="extra simulator argument, such as +stub_flip=5000")
    parser.add_argument("--build", type=int, default=BUILD_SLOTS,
                        help=f"value that BUILD must read ({BUILD_SLOTS} in this release)")
    parser.add_argument("--dump-dac", action="store_true",
                        help="write every DAC sample with its tick to dac.txt in the output folder")
    parser.add_argument("--release-words", action="store_true",
                        help="send 1101 in every frame of link_tb.hex, as release 2.1 does, with "
                             "the references of this tree's link format")
    parser.add_argument("--tag", help="suffix of the output folder, so two runs of a case can go "
                                      "side by side")
    args = parser.parse_args()
    if args.tag is not None and not re.fullmatch(r"[A-Za-z0-9._-]+", args.tag):
        raise SystemExit("--tag takes letters, digits, dots, dashes and underscores only")

    started = time.time()
    case_folder, case = case_copy(args.case, args.short, args.tag)
    name = os.path.basename(os.path.normpath(args.case))
    settings = dict(TB_DEFAULTS)
    unknown = set(case.get("testbench", {})) - set(TB_DEFAULTS)
    if unknown:
        raise SystemExit(f"unknown testbench settings: {', '.join(sorted(unknown))}")
    settings.update(case.get("testbench", {}))
    if settings["fifo_fault"] not in (None,) + FIFO_FAULTS:
        raise SystemExit(f"fifo_fault must be one of {', '.join(FIFO_FAULTS)}")
    if settings["fifo_fault"] is not None and settings["realign_frames"] is None:
        raise SystemExit("a case with a slot FIFO fault needs realign_frames for its recovery")
    if any(r.get("domain") == "control" for r in settings["resets"]) and \
            settings["realign_frames"] is None:
        raise SystemExit("a case with a control reset needs realign_frames for its recovery")
    if settings["divider_phase"] not in (None, 0, 1):
        raise SystemExit("divider_phase must be 0 or 1")
    for item in settings["resets"]:
        if item.get("domain") not in DOMAINS:
            raise SystemExit(f"reset of unknown domain {item.get('domain')!r}")
        unknown = set(item) - {"domain", "segment", "frame", "bit", "hold_us", "commit", "pin",
                               "value", "steps", "read_in_reset", "error_read", "release_read",
                               "after_dp_start_us", "link_up_once"}
        if unknown:
            raise SystemExit(f"unknown reset keys: {', '.join(sorted(unknown))}")
        if item.get("pin") and item["domain"] != "control":
            raise SystemExit("only a control reset can drive rst_n")
    if settings["resets"] and case.get("commit"):
        raise SystemExit("a case with domain resets cannot also commit in mid-traffic, because the "
                         "realignment references hold one configuration")
    outdir = os.path.join(BUILD, name + ("-short" if args.short else "") + ("-stub" if args.stub else "")
                          + ("-netlist" if args.netlist else "") + (f"-{args.tag}" if args.tag else ""))
    dump_path = os.path.join(outdir, "dac.txt")
    for stale in (dump_path, os.path.join(outdir, "gain_reads.txt"), os.path.join(outdir, "pins.txt")):
        if os.path.exists(stale):
            os.remove(stale)
    log(f"{name}: vectors into {os.path.relpath(outdir, ROOT)}")
    meta, config = generate(case_folder, outdir)
    link_lines = None
    if args.release_words:
        log("  link_tb.hex: 1101 in every frame, as release 2.1 sends it")
        link_lines = release_word_link(case_folder)
    link_path, link_cycles = convert_link(outdir, meta, link_lines)
    plan, writes = write_plan(outdir, meta, config, settings, case_folder, link_path, link_cycles,
                              args.build)
    extra = list(args.plusarg)
    if args.dump_dac:
        extra.append(f"+dump_dac={dump_path}")
    if args.stub:
        if meta["losses"] or settings["resets"] or len(meta["segments"]) > 1 or meta.get("commit"):
            raise SystemExit("the stand-in image plays cases without faults, resets or a commit only")
        extra += [f"+stub_vectors={outdir}", f"+stub_samples={meta['segments'][0]['dac_samples']}"]
    if meta.get("gain_reads"):
        extra.append(f"+gain_reads={os.path.join(outdir, 'gain_reads.txt')}")
    if meta.get("expect"):
        extra.append(f"+dump_pins={os.path.join(outdir, 'pins.txt')}")
    if args.netlist and args.stub:
        raise SystemExit("--netlist and --stub exclude each other")
    binary = build(os.path.abspath(args.rtl), args.stub, args.netlist)
    limit_us = time_limit_us(meta, writes, settings, int(config["BLOCK_LENGTH"]))
    ok, seconds = run(binary, outdir, plan, limit_us, args.timeout, extra)

    if settings["commit_in_outage"]:
        ok = check_commit_in_outage(outdir) and ok

    # check the read-back after a failed run as well, so that a known miss still shows it
    if meta.get("gain_reads") or meta.get("expect"):
        ok = gain_check.run(meta, outdir, log) == 0 and ok
    log(f"{name}: {'pass' if ok else 'FAIL'}, simulation {seconds:.0f} s, "
        f"total {time.time() - started:.0f} s")
    return 0 if ok else 1


if __name__ == "__main__":
    sys.exit(main())
