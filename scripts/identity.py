#!/usr/bin/env python3
"""Bit identity of the DAC output with release 2.1"""

import argparse
import json
import os
import re
import shutil
import subprocess
import sys
import threading
import time
from concurrent.futures import ThreadPoolExecutor, as_completed

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
sys.path.insert(0, os.path.join(ROOT, "tb", "top"))
import run_top  # noqa: E402

WORK = os.path.join(ROOT, "build", "identity")
RUNNER = os.path.join(ROOT, "tb", "top", "run_top.py")
CASES = os.path.join(ROOT, "tests", "cases")

RELEASE_COMMIT = "2594f8d4444adc4644233f6be55b4fbd26b87c4e"
RELEASE_TAG = RELEASE_COMMIT[:7]
RELEASE_SLOTS = 52
RELEASE_TREE = os.path.join(ROOT, "build", f"release-{RELEASE_TAG}")

SLOT_CONFIG = 0x0100
DUMP_LINE = re.compile(r"(-?\d+) ([0-9a-f]{4}) (\d+)")
END_LINE = re.compile(r"end (\d+)")

# The planted change inverts bit 0 of the sample on wire lane 0 of the DAC transmitter in a
# single clk_dac cycle, 700 cycles after the first non-zero sample from the DAC FIFO. In the
# smoke case that lands about 2,800 samples into the live output, past the 2,048 samples of
# the latency measurement.
PLANT_FILE = "out/dac_tx.sv"
PLANT_ANCHOR = "  // rotate by 0 to 3 samples: wire lane i carries stream sample 4k + i - rotation\n"
PLANT_BLOCK = """\
  // planted difference: one sample of wire lane 0 with bit 0 inverted
  localparam logic [15:0] PLANTED_CYCLE = 16'd700;
  logic        planted_live = 1'b0;
  logic [15:0] planted_cycles = '0;

  always_ff @(posedge clk_dac) begin
    if (fifo_dac[0] != 0) planted_live <= 1'b1;
    if (planted_live && planted_cycles != 16'hFFFF) planted_cycles <= planted_cycles + 16'd1;
  end

"""
PLANT_LINES = [
    ("          dac_sample[i] <= fifo_dac[i - int'(rotation_local)];\n",
     "          dac_sample[i] <= fifo_dac[i - int'(rotation_local)] "
     "^ 16'(i == 0 && planted_cycles == PLANTED_CYCLE);\n"),
    ("          dac_sample[i] <= previous[i + 4 - int'(rotation_local)];\n",
     "          dac_sample[i] <= previous[i + 4 - int'(rotation_local)] "
     "^ 16'(i == 0 && planted_cycles == PLANTED_CYCLE);\n"),
]

print_lock = threading.Lock()


def say(text):
    with print_lock:
        print(text, flush=True)


def git(*args, cwd=ROOT):
    return subprocess.run(["git"] + list(args), cwd=cwd, capture_output=True, text=True)


# release commit and worktree

def release_commit():
    """The release commit, which a clone of this repository always holds."""
    if git("cat-file", "-e", RELEASE_COMMIT + "^{commit}").returncode != 0:
        raise SystemExit(f"FAIL: commit {RELEASE_COMMIT} is not in this clone")
    say(f"release: commit {RELEASE_COMMIT}")
    return RELEASE_COMMIT


def release_tree(commit):
    """A worktree of the release commit in build/, reused when it is clean and at that commit."""
    if os.path.isdir(RELEASE_TREE):
        top = git("rev-parse", "--show-toplevel", cwd=RELEASE_TREE)
        head = git("rev-parse", "HEAD", cwd=RELEASE_TREE)
        status = git("status", "--porcelain", cwd=RELEASE_TREE)
        if (top.returncode == 0 and os.path.realpath(top.stdout.strip()) == os.path.realpath(RELEASE_TREE)
                and head.stdout.strip() == commit and status.returncode == 0 and not status.stdout.strip()):
            say(f"release: reusing the worktree {os.path.relpath(RELEASE_TREE, ROOT)}")
            return RELEASE_TREE
        say(f"release: {os.path.relpath(RELEASE_TREE, ROOT)} is not a clean worktree of "
            f"{commit[:7]}, making it again")
        git("worktree", "remove", "--force", RELEASE_TREE)
        shutil.rmtree(RELEASE_TREE, ignore_errors=True)
    git("worktree", "prune")
    added = git("worktree", "add", "--detach", RELEASE_TREE, commit)
    if added.returncode != 0:
        raise SystemExit(f"FAIL: git worktree add: {added.stderr.strip()}")
    say(f"release: worktree of {commit[:7]} in {os.path.relpath(RELEASE_TREE, ROOT)}")
    return RELEASE_TREE


def planted_copy(rtl, folder):
    """A copy of an RTL folder with the planted change in the DAC transmitter."""
    shutil.rmtree(folder, ignore_errors=True)
    shutil.copytree(rtl, folder)
    path = os.path.join(folder, PLANT_FILE)
    with open(path) as handle:
        text = handle.read()
    for original, _ in [(PLANT_ANCHOR, None)] + PLANT_LINES:
        if text.count(original) != 1:
            raise SystemExit(f"FAIL: planted change: {original.strip()!r} found "
                             f"{text.count(original)} times in {PLANT_FILE}")
    text = text.replace(PLANT_ANCHOR, PLANT_BLOCK + PLANT_ANCHOR)
    for original, planted in PLANT_LINES:
        text = text.replace(original, planted)
    with open(path, "w") as handle:
        handle.write(text)
    say(f"planted: bit 0 of one DAC sample inverted in {os.path.relpath(path, ROOT)}")
    return folder


# cases

# Cases that fail on this tree, listed as known misses, and are not compared
KNOWN_MISSES = {
    "lap_mask_after_abort": "a known miss of this tree (design review row 78)",
    "midperiod_start": "a known miss of this tree (design review row 88)",
    "mode_switch_dac_reset": "a known miss of this tree (design review row 103)",
    "reset_datapath_stale_pulse": "a known miss of this tree (design review row 110)",
}

# Cases in which release 2.1 is wrong and this tree is not. Each must differ or stop early on
# the release side, with the release run failing its own checks and this tree's run passing.
KNOWN_DIFFERENCES = {
    "agc_block0_error": ("release 2.1 opens the ramp at N_b + 1024 when block 0 gave no update, so "
                         "the first gained period reaches the pins at full gain (design review "
                         "row 91)"),
    "control_commit_manual": ("release 2.1 takes a commit written with manual gain mode in one "
                              "CONTROL write as a commit of no gains, so every gain reads 0 "
                              "(design review row 92)"),
    "board_reset": ("release 2.1 holds the last DAC sample and claims lock on the status pins "
                    "while rst_n is low (design review row 96)"),
}
for _case in ("reset_link_dac_link_last", "reset_link_dac_dac_last", "reset_datapath_dac",
              "reset_datapath_dac_dac_last"):
    KNOWN_DIFFERENCES[_case] = ("release 2.1 keeps a DAC restart request across the end of the "
                                "alignment and sends zeros after the realignment (design review "
                                "row 90)")
for _case in ("constant_slot", "constant_slot_disabled", "tone_slot_skew"):
    KNOWN_DIFFERENCES[_case] = ("release 2.1 takes an alignment word repeated in a slot's payload "
                                "in every hunt and never brings the link up, or brings it up "
                                "shifted (design review row 93)")
for _case in ("reset_link_dac_dac_held", "reset_timebase_dac_dac_held"):
    KNOWN_DIFFERENCES[_case] = ("release 2.1 ends every alignment made while the DAC domain is held "
                                "in reset with an alignment error and takes the link down again "
                                "at each link-up until the DAC release (design review row 111)")
STATIC_WORD_TAKEN = ("release 2.1 takes the 1101 that the static slot puts at one bit of every "
                     "frame of its lane, where the CRC passes too, so after the reset its link "
                     "stays up for at most a frame at a time and the output does not return "
                     "(design review row 94)")
KNOWN_DIFFERENCES["static_lane0_link_reset"] = STATIC_WORD_TAKEN
KNOWN_DIFFERENCES["static_lane5_link_reset"] = STATIC_WORD_TAKEN
KNOWN_DIFFERENCES["static_lane0_first_commit"] = (
    "release 2.1 holds the last DAC sample while rst_n is low (design review row 96), and after "
    "the board reset it takes the 1101 of the static slot on lane 0, so its link is lost about "
    "a frame after each link-up and the output does not return (design review row 94)")

# Cases whose DAC output moves with a change of this release that both trees make correctly
# against their own model. Each must differ, with both runs passing their own checks.
LANE_LOST_EARLIER = ("a lane frame that fails both its CRC and the next alignment word is loss "
                     "of framing here, so the lane stuck at one is lost with its first frame and "
                     "the ramp closes 320 ticks earlier (design review row 19)")
ACCEPTED_DIFFERENCES = {
    "lane_loss": LANE_LOST_EARLIER,
    "lane_loss52": LANE_LOST_EARLIER,
    "reset_control": ("a board reset forced at the supervisor clears the DAC pins and stops DCI at "
                      "once, so the 9 samples that release 2.1 sends until the next clk_ctl edge "
                      "are gone (design review row 96)"),
}

# Relinks at other ticks, because a hunting lane takes a candidate only where the word a frame
# back is the word before it in the pattern and hunts on from the bit after a failed word
# (design review rows 109 and 113). The ticks are those at which
# all lanes are in frame again, release 2.1's first. The datapath numbers its periods from the
# alignment, so where the two alignments lie an odd number of frames apart the odd-bin sign
# differs (design review row 20) and the outputs differ up to the next realignment.
RELINKS = {
    "abort_after_dp_start": ("11,255 and 10,935 after the datapath reset, frames 35 and 34, so "
                             "the output differs from its first live sample, 43,494 ticks after "
                             "release 2.1's relink, once the datapath's own commit has switched"),
    "drift_overflow": "216,742 and 215,454 after the loss, frames 687 and 683",
    "drift_underflow": "53,614 and 52,334 after the loss, frames 166 and 162",
    "fifo_overflow_error": "216,742 and 215,454 after the loss, frames 687 and 683",
    "lane_delay_midtraffic": ("22,436 and 20,508 after the timebase reset and 38,804 and "
                              "37,196 after the link reset"),
    "latency_sweep": ("(15,095, 13,815), (29,495, 28,535), (43,895, 42,935), (58,615, "
                      "57,655), (73,015, 72,055) and (89,335, 87,735) after the six timebase "
                      "resets"),
    "reset_commit": "20,511 and 19,551 after the datapath reset, frames 64 and 61",
    "reset_datapath": "16,991 and 16,671 after the datapath reset, frames 53 and 52",
    "reset_control": "119,758 and 117,838 after the board reset, frames 374 and 368",
    "reset_link_after_dp_start": ("21,143 after both link resets on release 2.1, and 14,111 "
                                  "after the first and 19,551 after the second on this tree"),
    "reset_second_segment": ("15,390 and 13,798 after the timebase reset, 27,238 on both at "
                             "the start of the second segment, and 44,542 and 43,910 after its "
                             "link reset"),
    "reset_timebase_after_dp_start": ("21,143 after the link and timebase resets on release "
                                      "2.1, and 14,111 after the link reset and 18,591 after "
                                      "the timebase reset on this tree"),
    "resets": ("16,349 and 15,069 after the link reset and 32,381 and 30,453 after the "
               "timebase reset"),
    "seq_error_rearm": ("53,294 and 52,334 after the first loss, frames 165 and 162, and "
                        "114,526 and 114,206 after the second, frames 355 and 354"),
    "tone_slot_sign": ("(15,079, 15,079), (31,095, 31,423), (47,743, 48,375) and (64,351, "
                       "64,671) after the four link resets"),
}
for _case, _ticks in RELINKS.items():
    _reason = (f"the hunt takes a candidate only where the word a frame back is the word before "
               f"it in the pattern and hunts on from the bit after a failed word, so release "
               f"2.1's link and this tree's come up again at ticks {_ticks} (design review rows "
               f"109 and 113)")
    ACCEPTED_DIFFERENCES[_case] = (f"{ACCEPTED_DIFFERENCES[_case]}, and {_reason}"
                                   if _case in ACCEPTED_DIFFERENCES else _reason)

# Checks that a release 2.1 run fails while its DAC output stays that of this tree or differs as
# accepted, each a fault fixed here or a check that this tree's testbench times for this tree.
# A release run whose failed checks all match one of these counts as passing the rest; any other
# failed check of the release side fails the comparison. An entry with a third field holds for
# those cases only, and it is taken before the others.
RELEASE_CHECK_FAILURES = [
    (re.compile(r"^commit in the outage"),
     "a commit that has passed its block end waits through a whole loss (design review row 54)"),
    (re.compile(r"^no read start taken after an abort"),
     "the read start window is taken after an abort (design review row 71)"),
    (re.compile(r"^ERROR reads 0x10 at the end: bits 0x50 must be set"),
     "ERROR[6] does not rise again after its write-back (design review row 75)"),
    (re.compile(r"^(ERROR reads 0x0 at the end: bits 0x80 must be set|fault bits of ERROR 0x0: "
                r"bits 7, 5 and 4 read 000, the FIFO probes give 100)"),
     "a slot FIFO overflow sets no ERROR bit (design review row 76)"),
    (re.compile(r"^ERROR reads 0x40 at the end: bits 0x0 must be set and bits 0xf0 clear"),
     "a link or timebase RESET just after the dp_start hand-over sets ERROR[6] (design review "
     "row 97)"),
    (re.compile(r"^status\[3\] alarm as the interface says"),
     "the alarm pin misses a loss during the first ramp-up or a slot FIFO overflow, or follows "
     "an ERROR[6] set by a RESET (design review rows 76, 77 and 97)"),
    (re.compile(r"^(link|timebase) reset took hold 0\.100 us to 0\.400 us after the dp_start "
                r"hand-over$"),
     "the second RESET is timed 0.3 us after this tree's second dp_start hand-over, while "
     "release 2.1 is still hunting after the first reset, so there it takes hold 26.9 us after "
     "the only hand-over before it (design review row 109)",
     {"reset_link_after_dp_start", "reset_timebase_after_dp_start"}),
    (re.compile(r"^LANE_ERRORS of every lane equal the model's bad frame counts \(1 differ\)$"),
     "the random word after frame 20 of lane 7 reads 0010, the pattern's word here, so frame 20 "
     "is bad for release 2.1, which expects 1101, and frame 21 declares the loss as a second bad "
     "frame in a row in the line of this tree's loss, with LANE_ERRORS[7] at 2 against the "
     "model's 1 (design review row 19)",
     {"lane_random_chance_pass"}),
]


def release_failures(log_path, case):
    """Failed check lines of a release run that none of RELEASE_CHECK_FAILURES explains,
    and the reasons of those it does explain."""
    text = open(log_path, errors="replace").read()
    failed = re.findall(r"^\s*FAIL: (.*)$", text, re.M)
    entries = sorted((entry for entry in RELEASE_CHECK_FAILURES
                      if len(entry) == 2 or case in entry[2]), key=len, reverse=True)
    unexplained, reasons = [], set()
    for line in failed:
        matches = [entry[1] for entry in entries if entry[0].search(line)]
        if matches:
            reasons.add(matches[0])
        else:
            unexplained.append(line)
    return failed, unexplained, sorted(reasons)


def top_level_cases():
    """Case folders that run_top.py runs; the place and route cases name their own top."""
    names = []
    for name in sorted(os.listdir(CASES)):
        path = os.path.join(CASES, name, "case.json")
        if os.path.exists(path) and "top" not in json.load(open(path)):
            names.append(name)
    return names


def slots_above(case, first):
    """Slots at or above first that the case enables, in its configuration, commit or writes."""
    slots = int(case.get("slots", 48))
    high = {s for s in range(first, slots) if s not in {int(d) for d in case.get("disabled", [])}}
    high |= {int(s) for s in (case.get("commit") or {}).get("enable", []) if int(s) >= first}
    for write in case.get("testbench", {}).get("writes", []):
        slot = int(write["address"]) - SLOT_CONFIG
        if first <= slot < 64 and int(write["data"]) >> 31 & 1:
            high.add(slot)
    return sorted(high)


def expected_seconds(case):
    """Rough length of a case, so that the longest start first."""
    frames = sum(int(case.get(k, 0)) for k in ("preamble_frames", "payload_frames", "tail_frames"))
    rows = 0
    for capture in case.get("testbench", {}).get("captures", []):
        rows += 8192 if capture["read_rows"] == "all" else int(capture["read_rows"])
    return frames * 0.65e-6 + rows * run_top.READ_US_PER_ROW * 1e-6


def select(names, tree):
    """Cases to compare, and the others with the reason each is not run."""
    chosen, skipped = [], []
    for name in names:
        path = os.path.join(CASES, name, "case.json")
        if not os.path.exists(path):
            raise SystemExit(f"FAIL: no case {name} in tests/cases")
        case = json.load(open(path))
        if "top" in case:
            raise SystemExit(f"FAIL: {name} is a place and route case")
        high = slots_above(case, RELEASE_SLOTS)
        if name in KNOWN_MISSES:
            skipped.append((name, KNOWN_MISSES[name]))
        elif high:
            skipped.append((name, f"enables {'slots' if len(high) > 1 else 'slot'} "
                                  f"{', '.join(str(s) for s in high)}, which {RELEASE_TAG} cannot "
                                  f"enable"))
        else:
            chosen.append((name, expected_seconds(case)))
    chosen.sort(key=lambda item: -item[1])
    return [name for name, _ in chosen], skipped


# runs

def own_testbench(name, tree):
    """The release tree itself when it holds this case unchanged, so that its run is judged
    against its own model and testbench; otherwise this tree."""
    if tree is None:
        return ROOT
    ours = os.path.join(CASES, name)
    theirs = os.path.join(tree, "tests", "cases", name)
    if not os.path.isdir(theirs) or sorted(os.listdir(ours)) != sorted(os.listdir(theirs)):
        return ROOT
    for item in os.listdir(ours):
        first, second = os.path.join(ours, item), os.path.join(theirs, item)
        if not (os.path.isfile(first) and os.path.isfile(second)):
            return ROOT
        if open(first, "rb").read() != open(second, "rb").read():
            return ROOT
    return tree


def run_case(name, side, rtl, build_slots, timeout, root=ROOT, release_words=False):
    """One run of run_top.py of the tree at root with a DAC dump; returns its outcome.
    release_words sends 1101 in every frame of this tree's link vectors."""
    outdir = os.path.join(root, "build", "tbtop", f"{name}-{side}")
    dump = os.path.join(outdir, "dac.txt")
    if os.path.exists(dump):
        os.remove(dump)
    log_path = os.path.join(WORK, f"{name}-{side}.log")
    command = [sys.executable, os.path.join(root, "tb", "top", "run_top.py"), name, "--rtl", rtl,
               "--build", str(build_slots), "--tag", side, "--dump-dac", "--timeout", str(timeout)]
    bench = "its own testbench and model" if root != ROOT else "this tree's testbench and model"
    if release_words:
        command.append("--release-words")
        bench += ", 1101 in every frame"
    say(f"[start] {name} {side}: rtl {os.path.relpath(rtl, ROOT)}, BUILD {build_slots}, {bench}")
    started = time.time()
    with open(log_path, "w") as handle:
        try:
            # run_top.py holds its own wall-clock limit; this one only catches a hang around it
            result = subprocess.run(command, cwd=root, stdout=handle, stderr=subprocess.STDOUT,
                                    timeout=timeout + 3600)
            code = result.returncode
        except subprocess.TimeoutExpired:
            code = None
    seconds = time.time() - started
    with open(log_path, errors="replace") as handle:
        text = handle.read()
    if code is None:
        verdict = "FAIL (runner time-out)"
    elif re.search(r"^FAIL: time-out after", text, re.M):
        verdict = "FAIL (time-out)"
    elif code == 0:
        verdict = "pass"
    else:
        summary = re.findall(r"^(\d+) passed, (\d+) failed$", text, re.M)
        verdict = f"FAIL ({summary[-1][1]} checks failed)" if summary else f"FAIL (exit {code})"
    say(f"[done] {name} {side}: {verdict}, {seconds:.0f} s, log {os.path.relpath(log_path, ROOT)}")
    return {"verdict": verdict, "seconds": seconds, "dump": dump, "outdir": outdir, "log": log_path,
            "own": root != ROOT}


class DumpError(Exception):
    pass


def read_dump(path):
    """Runs of (first tick, value, length) and the sample count of the closing line."""
    if not os.path.exists(path):
        raise DumpError(f"no dump {os.path.relpath(path, ROOT)}")
    runs, count, total = [], None, 0
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            line = line.strip()
            match = DUMP_LINE.fullmatch(line)
            if match and count is None:
                length = int(match.group(3))
                if length < 1:
                    raise DumpError(f"{os.path.relpath(path, ROOT)} line {number}: empty run")
                runs.append((int(match.group(1)), int(match.group(2), 16), length))
                total += length
                continue
            end = END_LINE.fullmatch(line)
            if end and count is None:
                count = int(end.group(1))
                continue
            raise DumpError(f"{os.path.relpath(path, ROOT)} line {number}: cannot parse {line!r}")
    if count is None:
        raise DumpError(f"{os.path.relpath(path, ROOT)} has no closing line, the run did not finish")
    if count != total:
        raise DumpError(f"{os.path.relpath(path, ROOT)} closes with {count} samples, its runs hold {total}")
    if total == 0:
        raise DumpError(f"{os.path.relpath(path, ROOT)} holds no sample")
    return runs, total


def compare_dumps(first_path, second_path, limit=1):
    """Walk both dumps sample by sample. Returns the equal samples before the first difference,
    up to limit differences (index, tick and value on each side) and both sample counts."""
    first, first_count = read_dump(first_path)
    second, second_count = read_dump(second_path)
    differences = []
    equal = 0
    index = 0
    i = j = 0
    offset_i = offset_j = 0
    while i < len(first) and j < len(second) and len(differences) < limit:
        tick_i, value_i, length_i = first[i]
        tick_j, value_j, length_j = second[j]
        if value_i == value_j and tick_i + offset_i == tick_j + offset_j:
            step = min(length_i - offset_i, length_j - offset_j)
            if not differences:
                equal += step
        else:
            step = 1
            differences.append((index, tick_i + offset_i, value_i, tick_j + offset_j, value_j))
        index += step
        offset_i += step
        offset_j += step
        if offset_i == length_i:
            i, offset_i = i + 1, 0
        if offset_j == length_j:
            j, offset_j = j + 1, 0
    return equal, differences, first_count, second_count


# stimuli

# Release 2.1 sends 1101 in every frame, and this tree's alignment pattern sends 0010 in some
RELEASE_WORD = "1101"
PATTERN_WORD = "0010"
LINK_LINE = re.compile(r"[01][0-9a-f]{%d}" % run_top.LANES)


def normalized(outdir, name):
    """A stimulus file of a run as text, with its own folder and the BUILD value taken out."""
    path = os.path.join(outdir, name)
    if not os.path.exists(path):
        return None
    text = open(path).read().replace(outdir, "<out>")
    if name == "plan.txt":
        # Drop the model's declared tick of each loss, which the testbench only prints, so
        # that a receiver rule changed since the release still compares the same stimuli. The
        # ramp length is a window of this tree's testbench, which older testbenches lack.
        lines = [" ".join(line.split()[:4]) if line.startswith("loss ") else line
                 for line in text.splitlines()
                 if not line.startswith(("build ", "ramp_samples "))]
        text = "\n".join(lines)
    return text


def frame_starts(meta):
    """First tick of every transmitted frame of each lane, from a run's meta.json."""
    skews = [int(skew) for skew in meta["skews"]]
    starts = [set() for _ in skews]
    for segment in meta["segments"]:
        start = int(segment["first_bit_tick"]) - skews[meta.get("reference_lane", 0)]
        length = run_top.FRAME_TICKS * int(segment["frames"])
        for lane, skew in enumerate(skews):
            starts[lane].update(range(start + skew, start + skew + length, run_top.FRAME_TICKS))
    return starts


def lane_bits(line, lane):
    """The four ticks of a lane in one link_tb.hex line, "." where the clock is stopped."""
    if line[0] == "1":
        return "...."
    return format(int(line[run_top.LANES - lane], 16), "04b")


def link_word(lines, lane, tick):
    """The four bits of a lane from a tick on, "." for a tick with no bit sent."""
    bits = ""
    for at in range(tick, tick + 4):
        cycle = at // 4
        bits += lane_bits(lines[cycle], lane)[at % 4] if 0 <= cycle < len(lines) else "."
    return bits


def link_difference(first, second, starts, sides):
    """Compare two link_tb.hex files given as lists of lines. They may differ only in alignment
    words at the lane's frame starts that the first side sends as 1101 and the second as 0010.
    Returns the first other difference or None, and the number of words that differ."""
    for side, lines in zip(sides, (first, second)):
        for cycle, line in enumerate(lines):
            if not LINK_LINE.fullmatch(line):
                return f"{side}: link_tb.hex line {cycle + 1}: cannot parse {line!r}", 0
    if len(first) != len(second):
        return (f"the link vectors hold {len(first)} cycles on {sides[0]} and {len(second)} on "
                f"{sides[1]}"), 0
    for cycle, (line_a, line_b) in enumerate(zip(first, second)):
        if line_a[0] != line_b[0]:
            stopped = sides[0] if line_a[0] == "1" else sides[1]
            return f"cycle {cycle} (tick {4 * cycle}): the link clock stops on {stopped} only", 0

    words = set()
    for cycle, (line_a, line_b) in enumerate(zip(first, second)):
        if line_a == line_b:
            continue
        for lane in range(run_top.LANES):
            bits_a, bits_b = lane_bits(line_a, lane), lane_bits(line_b, lane)
            for offset in range(4):
                if bits_a[offset] == bits_b[offset]:
                    continue
                tick = 4 * cycle + offset
                start = next((tick - i for i in range(4) if tick - i in starts[lane]), None)
                if start is None:
                    return (f"lane {lane}, tick {tick}: a bit outside the alignment words "
                            f"differs ({sides[0]} {bits_a[offset]}, {sides[1]} "
                            f"{bits_b[offset]})"), len(words)
                if (lane, start) in words:
                    continue

                # every tick sent must hold 1101 on the first side and 0010 on the second
                word_a, word_b = link_word(first, lane, start), link_word(second, lane, start)
                sent = [i for i in range(4) if word_a[i] != "."]
                if any(word_a[i] != RELEASE_WORD[i] or word_b[i] != PATTERN_WORD[i] for i in sent):
                    return (f"lane {lane}, tick {start}: alignment word {word_a} on {sides[0]} "
                            f"and {word_b} on {sides[1]}, where only {RELEASE_WORD} against "
                            f"{PATTERN_WORD} may differ"), len(words)
                words.add((lane, start))
    return None, len(words)


def stimuli_difference(first, second, sides):
    """The first difference between what two runs played, from their output folders, or None,
    and the number of alignment words that differ as link_difference allows."""
    for name in ("spi.txt", "plan.txt"):
        texts = [normalized(outdir, name) for outdir in (first, second)]
        for side, text in zip(sides, texts):
            if text is None:
                return f"{side} wrote no {name}", 0

        # This tree's testbench may write realignment references for more frames after a reset,
        # because its hunt can take longer. They are references, not stimuli, so the second
        # side may hold realign lines that the first lacks, and never the other way round.
        if name == "plan.txt":
            kept = set(texts[0].splitlines())
            texts[1] = "\n".join(line for line in texts[1].splitlines()
                                 if not line.startswith("realign ") or line in kept)
        if texts[0] != texts[1]:
            lines = [text.splitlines() + ["(end)"] for text in texts]
            line_a, line_b = next((a, b) for a, b in zip(*lines) if a != b)
            return f"{name} differs: {line_a!r} on {sides[0]}, {line_b!r} on {sides[1]}", 0

    starts = []
    for side, outdir in zip(sides, (first, second)):
        path = os.path.join(outdir, "meta.json")
        if not os.path.exists(path):
            return f"{side} wrote no meta.json", 0
        starts.append(frame_starts(json.load(open(path))))
    if len(starts[0]) != len(starts[1]):
        return (f"meta.json lists {len(starts[0])} lanes on {sides[0]} and {len(starts[1])} on "
                f"{sides[1]}"), 0
    for lane, (starts_a, starts_b) in enumerate(zip(*starts)):
        if starts_a != starts_b:
            tick = min(starts_a ^ starts_b)
            return (f"lane {lane}: a frame starts at tick {tick} on "
                    f"{sides[0] if tick in starts_a else sides[1]} only"), 0

    lines = []
    for side, outdir in zip(sides, (first, second)):
        path = os.path.join(outdir, "link_tb.hex")
        if not os.path.exists(path):
            return f"{side} wrote no link_tb.hex", 0
        lines.append(open(path).read().lower().split())
    return link_difference(lines[0], lines[1], starts[0], sides)


def judge(name, runs, limit=1):
    """Compare the dumps of a case's two runs; returns a record for the table."""
    (side_a, a), (side_b, b) = runs
    record = {"case": name, "runs": runs, "equal": 0, "differences": [], "status": "incomplete"}
    difference, words = stimuli_difference(a["outdir"], b["outdir"], (side_a, side_b))
    if difference:
        record["reason"] = f"the two runs did not play the same stimuli: {difference}"
        return record
    if words:
        say(f"[stimuli] {name}: the same stimuli but for {words} alignment words, "
            f"{RELEASE_WORD} on {side_a} and {PATTERN_WORD} on {side_b}")
    try:
        equal, differences, count_a, count_b = compare_dumps(a["dump"], b["dump"], limit)
    except DumpError as error:
        record["reason"] = str(error)
        return record
    record["equal"] = equal
    record["differences"] = differences
    if differences:
        index, tick_a, value_a, tick_b, value_b = differences[0]
        record["status"] = "differing"
        record["reason"] = (f"sample {index}: {side_a} tick {tick_a} value {value_a:04x}, "
                            f"{side_b} tick {tick_b} value {value_b:04x}")
    elif count_a != count_b:
        record["status"] = "differing"
        record["reason"] = f"{count_a} samples from {side_a}, {count_b} from {side_b}"
    else:
        record["status"] = "identical"
        record["reason"] = f"{equal} samples"
    return record


def run_pairs(names, sides, jobs, timeout, limit=1, tree=None):
    """Run both sides of every case side by side and judge each case as its pair ends. The
    release side runs on the release tree's own testbench wherever that holds the case, and
    otherwise on this tree's with the alignment word of release 2.1 in every frame."""
    records = {}
    with ThreadPoolExecutor(max_workers=jobs) as pool:
        pairs = {}
        for name in names:
            root = own_testbench(name, tree)
            release_words = tree is not None and root == ROOT
            pairs[name] = [(side, pool.submit(run_case, name, side, rtl, slots, timeout,
                                              root if index == 0 else ROOT,
                                              release_words and index == 0))
                           for index, (side, rtl, slots) in enumerate(sides)]
        owner = {future: name for name, pair in pairs.items() for _, future in pair}
        for future in as_completed(owner):
            name = owner[future]
            if name in records or not all(f.done() for _, f in pairs[name]):
                continue
            record = judge(name, [(side, f.result()) for side, f in pairs[name]], limit)
            say(f"[compare] {name}: {record['status']}, {record['reason']}")
            records[name] = record
    return [records[name] for name in names]


def table(records, skipped, sides, commit, release):
    side_a, side_b = sides[0][0], sides[1][0]
    lines = [f"Identity runs at commit {commit} against {release[:7]}, written by scripts/identity.py", "",
             f"| Case | Result | Identical samples | {side_a} | {side_b} | Wall (s) |",
             "|---|---|---|---|---|---|"]
    for r in records:
        runs = dict(r["runs"])
        result = r["status"] if r["status"] == "identical" else f"{r['status']}: {r['reason']}"
        wall = max(runs[side_a]["seconds"], runs[side_b]["seconds"])
        bench = "" if runs[side_a].get("own") else " (this tree's testbench)"
        lines.append(f"| {r['case']} | {result} | {r['equal']} | {runs[side_a]['verdict']}{bench} | "
                     f"{runs[side_b]['verdict']} | {wall:.0f} |")
    for name, reason in skipped:
        lines.append(f"| {name} | not run: {reason} | | | | |")
    return lines


# planted difference

def planted_verdict(record):
    """The planted run must differ from this tree's in one sample only, bit 0, on the tick at
    which its own testbench reports the single mismatch against the model."""
    runs = dict(record["runs"])
    problems = []
    if record["status"] != "differing" or not record["differences"]:
        return [f"no difference found ({record['status']}: {record['reason']})"]
    index, tick, value, planted_tick, planted_value = record["differences"][0]
    if planted_tick != tick or value ^ planted_value != 1:
        problems.append(f"the first difference is not bit 0 of one sample: tick {tick} value "
                        f"{value:04x} against tick {planted_tick} value {planted_value:04x}")
    if len(record["differences"]) > 1:
        later = record["differences"][1]
        problems.append(f"a second difference at sample {later[0]} (tick {later[1]})")
    if runs["head"]["verdict"] != "pass":
        problems.append(f"the run of this tree's RTL failed: {runs['head']['verdict']}")
    text = open(runs["planted"]["log"], errors="replace").read()
    mismatches = re.findall(r"^\s+tick (\d+): exact, expected ([0-9a-f]{4}), got ([0-9a-f]{4})$", text, re.M)
    counts = [int(c) for c in re.findall(r"samples compared, (\d+) mismatches", text)]
    if mismatches != [(str(tick), f"{value:04x}", f"{planted_value:04x}")] or sum(counts) != 1:
        problems.append(f"the planted run's testbench reports {sum(counts)} mismatches "
                        f"{mismatches[:3]}, expected one at tick {tick}")
    return problems


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("cases", nargs="*", help="cases to compare (every top-level case by default)")
    parser.add_argument("--jobs", type=int, default=4, help="runs side by side")
    parser.add_argument("--timeout", type=int, default=7200, help="wall-clock limit of each run in s")
    parser.add_argument("--planted", action="store_true",
                        help="compare this tree's RTL with a copy carrying a planted difference, on smoke")
    parser.add_argument("--plant-release", action="store_true",
                        help="put the planted difference into the release side")
    args = parser.parse_args()
    if args.jobs < 1:
        raise SystemExit("--jobs must be at least 1")
    os.makedirs(WORK, exist_ok=True)
    started = time.time()
    commit = git("rev-parse", "--short", "HEAD").stdout.strip()
    rtl = os.path.join(ROOT, "rtl")

    if args.planted:
        names = args.cases or ["smoke"]
        planted = planted_copy(rtl, os.path.join(WORK, "planted", "rtl"))
        sides = [("head", rtl, run_top.BUILD_SLOTS), ("planted", planted, run_top.BUILD_SLOTS)]
        chosen, skipped = select(names, None)
        failed = 0
        for record in run_pairs(chosen, sides, args.jobs, args.timeout, limit=2):
            problems = planted_verdict(record)
            if problems:
                failed += 1
                for problem in problems:
                    say(f"FAIL: {record['case']}: {problem}")
            else:
                index, tick, value, _, planted_value = record["differences"][0]
                say(f"pass: {record['case']}: the planted difference is found at sample {index}, "
                    f"tick {tick} ({value:04x} against {planted_value:04x}), where the planted "
                    f"run's testbench reports its one mismatch")
        say(f"planted: {len(chosen) - failed} of {len(chosen)} cases found at the expected sample "
            f"in {time.time() - started:.0f} s")
        return 1 if failed or not chosen else 0

    release = release_commit()
    tree = release_tree(release)
    release_rtl = os.path.join(tree, "rtl")
    if args.plant_release:
        release_rtl = planted_copy(release_rtl, os.path.join(WORK, "release-planted", "rtl"))
    sides = [(RELEASE_TAG, release_rtl, RELEASE_SLOTS), ("head", rtl, run_top.BUILD_SLOTS)]
    chosen, skipped = select(args.cases or top_level_cases(), tree)
    for name, reason in skipped:
        say(f"not run: {name}, {reason}")
    if not skipped:
        say("not run: none, every top-level case keeps slots 48 to 51 off")
    say(f"identity: {len(chosen)} cases, {args.jobs} runs at a time")
    records = run_pairs(chosen, sides, args.jobs, args.timeout, tree=tree)

    for r in records:
        if r["case"] in KNOWN_DIFFERENCES:
            verdicts = [run["verdict"] for _, run in r["runs"]]
            if (r["status"] in ("differing", "incomplete") and verdicts[0].startswith("FAIL")
                    and verdicts[1] == "pass"):
                say(f"known difference: {r['case']}: {KNOWN_DIFFERENCES[r['case']]}; "
                    f"{r['reason']}, {RELEASE_TAG} fails against the model and this tree passes")
                r["status"] = "known difference"
            else:
                say(f"FAIL: {r['case']}: expected a difference with {RELEASE_TAG} failing and this "
                    f"tree passing, got {r['status']} with runs {', '.join(verdicts)}")
                r["reason"] = f"expected a known difference, got {r['status']}"
                r["status"] = "differing"

    # release runs whose failed checks RELEASE_CHECK_FAILURES explains
    explained = 0
    for r in records:
        runs = dict(r["runs"])
        run = runs[RELEASE_TAG]
        if r["status"] not in ("identical", "differing") or not run["verdict"].startswith("FAIL ("):
            continue
        if r["status"] == "differing" and r["case"] not in ACCEPTED_DIFFERENCES:
            continue
        if not run["verdict"].endswith("checks failed)"):
            continue
        failed, unexplained, reasons = release_failures(run["log"], r["case"])
        if failed and not unexplained:
            run["verdict"] = f"pass but for explained checks ({len(failed)} checks)"
            run["explained"] = True
            explained += 1
            say(f"explained: {r['case']}: {RELEASE_TAG} fails only {len(failed)} checks, each "
                f"explained: {'; '.join(reasons)}")
        else:
            say(f"FAIL: {r['case']}: {RELEASE_TAG} fails checks that no entry explains: "
                f"{'; '.join(unexplained[:3])}")

    for r in records:
        if r["case"] in ACCEPTED_DIFFERENCES:
            verdicts = [run["verdict"] for _, run in r["runs"]]
            passing = [run["verdict"] == "pass" or run.get("explained") for _, run in r["runs"]]
            if r["status"] == "differing" and all(passing):
                say(f"accepted difference: {r['case']}: {ACCEPTED_DIFFERENCES[r['case']]}; "
                    f"{r['reason']}, both runs pass against the model")
                r["status"] = "accepted difference"
            else:
                say(f"FAIL: {r['case']}: expected an accepted difference with both runs passing, "
                    f"got {r['status']} with runs {', '.join(verdicts)}")
                r["reason"] = f"expected an accepted difference, got {r['status']}"
                r["status"] = "differing"

    lines = table(records, skipped, sides, commit, release)
    summary_path = os.path.join(WORK, "summary.md")
    with open(summary_path, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    say("\n".join(lines))
    say(f"table in {os.path.relpath(summary_path, ROOT)}")

    counts = {status: sum(1 for r in records if r["status"] == status)
              for status in ("identical", "known difference", "accepted difference", "differing",
                             "incomplete")}
    failed_runs = sum(1 for r in records for side, run in r["runs"]
                      if run["verdict"] != "pass" and not run.get("explained")
                      and not (r["status"] == "known difference" and side == RELEASE_TAG))
    for r in records:
        if r["status"] not in ("identical", "known difference", "accepted difference"):
            say(f"FAIL: {r['case']}: {r['status']}, {r['reason']}")
    required = sum(1 for r in records if r["status"] == "known difference")
    say(f"runs: {2 * len(records) - failed_runs - required - explained} of {2 * len(records)} "
        f"passed their own checks, {explained} {RELEASE_TAG} runs failed only explained checks, "
        f"and {required} {RELEASE_TAG} runs of known differences failed as required")
    say(f"identity: {counts['identical']} identical, {counts['known difference']} known "
        f"differences, {counts['accepted difference']} accepted differences, "
        f"{counts['differing']} differing, {counts['incomplete']} incomplete, "
        f"{len(skipped)} not run, in {time.time() - started:.0f} s")
    settled = counts["identical"] + counts["known difference"] + counts["accepted difference"]
    ok = chosen and settled == len(records) and failed_runs == 0
    return 0 if ok else 1


if __name__ == "__main__":
    sys.exit(main())
