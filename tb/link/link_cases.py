#!/usr/bin/env python3
"""Link receiver test cases: wire streams from model/link.py and the expected receiver output.

For each case this writes into the output folder:
  <case>.lines   one hex line per clk_link cycle, lane 19 first, bit 3 of a digit the earliest
  <case>.words   expected slot FIFO writes, "cycle hex" per line
  <case>.events  expected events, "kind cycle value" per line (toggle, up, loss, fail, and for a
                 link reset the reset with its length and each lane taking an alignment word
                 in the first line after it), "relock_limit percentile lines" for a limit
                 on the link-up time after the resets, and "sent frames words" for a case
                 that lists the frames sent
  <case>.errors  expected bad-frame count per lane after the run
  <case>.sent    the frames sent, one slot word in hex per line, where the case lists them
"""
import argparse
import os
import sys

import numpy as np

HERE = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, HERE)
sys.path.insert(0, os.path.join(HERE, "..", ".."))

from link_reference import (LANES, FRAME_BITS, FRAME_LINES, LOSS_DELAY, WORD_TIMES,  # noqa: E402
                            Reference, slot_words, word_hex)
from lock_time import LIMITS  # noqa: E402
from model import link  # noqa: E402

CAUSE_BITS = {"lanes": 1, "repeat": 2, "fifo": 8, "dropped": 16}


def stream(frames, seed):
    rng = np.random.default_rng(seed)
    periods = rng.integers(-2048, 2048, size=(frames * 5, link.SLOTS, 2))
    return link.transmit(periods)


def lane_skews(seed, spread):
    rng = np.random.default_rng(seed)
    skews = rng.integers(-spread, spread + 1, size=LANES)
    skews[0] = 0
    return skews


def noisy_wire(ticks, seed, quiet_from):
    wire = link.Wire(ticks)
    rng = np.random.default_rng(seed)
    wire.bits[:, :quiet_from] = rng.integers(0, 2, size=(LANES, quiet_from), dtype=np.uint8)
    return wire


def up_frame(wire, start):
    """Lane 0 frame index, counted from start, of the first frame the clean wire releases."""
    reference = Reference(wire).run()
    if not reference.frames:
        raise RuntimeError("the clean stream never links up")
    return (reference.frames[0]["start"] - start) // FRAME_BITS


def clean(name, start, frames, skews, noise_seed, data_seed):
    wire = noisy_wire((frames + 4) * FRAME_BITS, noise_seed, start)
    wire.place(stream(frames, data_seed), start, skews, name)
    return wire


# each case returns a wire and a note of what it covers
def case_basic():
    wire = clean("basic", 137, 60, lane_skews(2, 24), 1, 11)
    return wire, "random skew within 24 ticks, noise before the stream, lane 0 start tick 137"


def case_errors():
    start, skews = 1002, lane_skews(4, 12)
    wire = clean("errors", start, 80, skews, 3, 12)
    first = up_frame(wire, start)
    frame = lambda f, lane: start + skews[lane] + (first + f) * FRAME_BITS  # noqa: E731
    wire.flip(5, frame(2, 5) + 100)           # payload bit
    wire.flip(12, frame(5, 12) + 317)         # CRC bit
    wire.flip(3, frame(8, 3) + 1)             # alignment word, so the frame before is bad
    wire.flip(9, frame(11, 9) + 50)           # lane 9 twice, two frames apart: no loss
    wire.flip(9, frame(13, 9) + 60)
    return wire, "single bad frames on one lane: payload, CRC and alignment word errors"


def case_two_lanes():
    start, skews = 83, lane_skews(6, 16)
    wire = clean("two_lanes", start, 130, skews, 5, 13)
    first = up_frame(wire, start)
    frame = lambda f, lane: start + skews[lane] + (first + f) * FRAME_BITS  # noqa: E731
    wire.flip(2, frame(4, 2) + 40)
    wire.flip(17, frame(4, 17) + 200)
    return wire, "bad frames on two lanes in one frame, then the link hunts and returns"


def case_lane_loss():
    start, skews = 640, lane_skews(8, 20)
    wire = clean("lane_loss", start, 160, skews, 7, 14)
    first = up_frame(wire, start)
    fail = start + skews[7] + (first + 4) * FRAME_BITS + 4
    wire.stuck(7, fail, fail + 5 * FRAME_BITS, value="random", seed=9)
    return wire, "lane 7 fails just after its alignment word for five frames"


def random_checks(length, seed, first_frame):
    """Pass or fail of the CRC and the next alignment word of each frame of a lane that sends
    random bits from bit 4 of transmitter frame first_frame, as Wire.stuck draws them."""
    bits = np.random.default_rng(seed).integers(0, 2, length, dtype=np.uint8)
    words = link.align_words(first_frame + 1, length // FRAME_BITS)
    checks = []
    for f in range(length // FRAME_BITS):
        frame = bits[f * FRAME_BITS: (f + 1) * FRAME_BITS]
        checks.append(bool(np.array_equal(link.crc4(frame[:312]), frame[312:316])))
        checks.append(bool(np.array_equal(frame[316:320], words[f])))
    return checks


def chance_lane(name, wanted, late):
    """Lane 11 sends random bits from bit 4 of a frame, with the first seed whose checks pass
    and fail as wanted (CRC, next alignment word, frame by frame)."""
    start, skews = 459, lane_skews(31, 16)
    wire = clean(name, start, 60, skews, 32, 33)
    first = up_frame(wire, start)
    fail = start + skews[11] + (first + 5) * FRAME_BITS + 4
    length = 5 * FRAME_BITS
    seed = next(s for s in range(100000)
                if random_checks(length, s, first + 5)[:len(wanted)] == wanted)
    wire.stuck(11, fail, fail + length, value="random", seed=seed)
    wire.faults[-1]["late"] = late
    return wire, seed


def case_lane_chance():
    wire, seed = chance_lane("lane_chance", [True, True, False, False], False)
    return wire, ("lane 11 sends random bits (seed %d) whose first frame passes both checks by "
                  "chance and whose second fails both" % seed)


def case_lane_chance_late():
    wire, seed = chance_lane("lane_chance_late", [True, True, False, True, False, False], True)
    return wire, ("lane 11 sends random bits (seed %d) that pass three of the first four checks, "
                  "so the loss falls in the third frame" % seed)


def case_both_checks():
    start, skews = 275, lane_skews(34, 12)
    wire = clean("both_checks", start, 90, skews, 35, 36)
    first = up_frame(wire, start)
    frame = lambda f, lane: start + skews[lane] + (first + f) * FRAME_BITS  # noqa: E731
    # a burst over the CRC of one frame and the alignment word of the next
    wire.flip(14, frame(6, 14) + 318)
    wire.flip(14, frame(7, 14) + 2)
    return wire, "one burst on lane 14 breaks both checks of a frame: loss at that frame's verdict"


def case_lane_zero():
    start, skews = 161, lane_skews(11, 8)
    wire = clean("lane_zero", start, 130, skews, 10, 15)
    first = up_frame(wire, start)
    fail = start + (first + 3) * FRAME_BITS + 4
    wire.stuck(0, fail, fail + 3 * FRAME_BITS, value=0)
    return wire, "lane 0 stuck at zero after its alignment word: CRC passes, alignment fails"


def case_skew_edges():
    skews = lane_skews(13, 6)
    skews[3] = -32
    skews[4] = 28
    wire = clean("skew_edges", 514, 80, skews, 12, 16)
    return wire, "lanes at the deskew window edges: 8 cycles ahead of lane 0 and 7 behind"


def case_skew_beyond():
    skews = lane_skews(15, 6)
    skews[4] = 32
    wire = clean("skew_beyond", 514, 100, skews, 14, 17)
    return wire, "one lane 8 cycles behind lane 0: the deskew check rejects it at every link-up"


def quiet_stream(frames, seed, noise, constants=None, tone=None):
    """Slot samples that are zero but for noise in some slots, a constant sample in others,
    and a tone of (cycles per sample, amplitude) in every slot."""
    rng = np.random.default_rng(seed)
    periods = np.zeros((frames * 5, link.SLOTS, 2), dtype=np.int64)
    for slot in noise:
        periods[:, slot] = rng.integers(-2048, 2048, size=(frames * 5, 2))
    for slot, sample in (constants or {}).items():
        periods[:, slot] = sample
    if tone is not None:
        cycles, amplitude = tone
        phase = 2 * np.pi * cycles * np.arange(frames * 5)[:, None] + np.arange(link.SLOTS)
        periods[:, :, 0] = np.round(amplitude * np.cos(phase))
        periods[:, :, 1] = np.round(amplitude * np.sin(phase))
    return link.transmit(periods)


def constant_case(name, slot, sample, noise):
    """Lanes without skew, noise in three slots that the constant slot's lanes do not carry."""
    wire = noisy_wire(64 * FRAME_BITS, 2, 211)
    wire.place(quiet_stream(60, 1, noise, {slot: sample}), 211, np.zeros(LANES, dtype=int), name)
    return wire


def case_constant():
    wire = constant_case("constant", 20, (565, 0), (1, 6, 11))
    return wire, "slot 20 constant at I = 565, Q = 0: static payload words on lanes 4, 8, 12 and 16"


def case_constant_lane():
    wire = constant_case("constant_lane", 25, (-1539, -191), (0, 2, 3))
    return wire, ("slot 25 constant at I = -1539, Q = -191: static payload words on lane 1, where "
                  "the 1101 passes the CRC")


def case_constant_lane0():
    wire = constant_case("constant_lane0", 4, (1654, -1215), (1, 6, 11))
    return wire, ("slot 4 constant at I = 1654, Q = -1215: static payload words on lane 0, where "
                  "the 1101 passes the CRC twice")


def case_tone_skew():
    wire = noisy_wire(104 * FRAME_BITS, 2, 211)
    wire.place(quiet_stream(100, 2, (), tone=(0.399, 600)), 211, lane_skews(2, 32).clip(-32, 28),
               "tone_skew")
    return wire, "a tone of 0.399 cycles per sample in every slot, lanes skewed by -32 to +28 ticks"


def drop_case(name, step):
    """A lane in frame sees a wrong alignment word `step` lines after the line in which the last
    lane came into frame. The first seed that puts some lane's word in that line is used."""
    start, frames = 300, 160
    skews = np.array([4 * ((7 * lane) % 15 - 7) for lane in range(LANES)])
    skews[0] = 0
    for seed in range(20):
        wire = clean(name, start, frames, skews, 40 + seed, 60 + seed)
        reference = Reference(wire).run()
        linked = [e for e in reference.events if e[0] == "linked"][0]
        target = linked[1] + step
        for lane in range(1, LANES):
            for frame in range(frames):
                word = start + skews[lane] + frame * FRAME_BITS
                if (word + 3) // 4 == target:
                    wire.flip(lane, word + 1)
                    return wire, ("lane %d's alignment word ends %d lines after the last lane "
                                  "came into frame" % (lane, step))
    raise RuntimeError("no seed puts an alignment word in the line wanted")


def case_every_lane():
    start, skews = 517, lane_skews(21, 16)
    wire = clean("every_lane", start, 110, skews, 22, 23)
    first = up_frame(wire, start)
    frame = lambda f, lane: start + skews[lane] + (first + f) * FRAME_BITS  # noqa: E731
    for lane in range(LANES):
        # one payload bit per lane, two frames apart, each column in turn
        column = lane % 13
        wire.flip(lane, frame(2 + 2 * lane, lane) + 4 + 24 * column + 7)
    return wire, "one bad frame on every lane in turn, at a different column each"


def case_spanning_lanes():
    start, skews = 211, lane_skews(24, 10)
    wire = clean("spanning_lanes", start, 80, skews, 25, 26)
    first = up_frame(wire, start)
    frame = lambda f, lane: start + skews[lane] + (first + f) * FRAME_BITS  # noqa: E731
    for i, lane in enumerate((16, 17, 18, 19, 0, 1, 2, 3)):
        wire.flip(lane, frame(2 + i, lane) + 4 + 24 * 11 + 3)
    return wire, "bad frames on lanes 16 to 19 and 0 to 3 in consecutive frames"


def case_loss_writing():
    start, skews = 333, lane_skews(27, 12)
    wire = clean("loss_writing", start, 100, skews, 28, 29)
    first = up_frame(wire, start)
    frame = lambda f, lane: start + skews[lane] + (first + f) * FRAME_BITS  # noqa: E731
    # two lanes bad in one frame, a loss while the frame before is being written
    wire.flip(18, frame(6, 18) + 300)
    wire.flip(1, frame(6, 1) + 10)
    wire.flip(19, frame(20, 19) + 5)
    wire.flip(19, frame(21, 19) + 5)
    return wire, "loss of framing from two lanes, then from one lane twice, while frames are written"


def case_resets():
    """Two link resets: one while the lanes hunt and confirm, one in frame with words being
    written. Lane 0's alignment word lies wholly in the first line after each, and lanes 1 and
    3 have theirs across the reset's end, so they must wait for their next one."""
    start, frames = 300, 200
    skews = lane_skews(31, 20)
    skews[1], skews[2], skews[3] = -2, 0, -1
    wire = clean("resets", start, frames, skews, 32, 33)
    frame = lambda f, lane: start + skews[lane] + f * FRAME_BITS  # noqa: E731

    def reset_before(f, length):
        last = frame(f, 0) // 4 - 1
        return (last - length + 1, last)

    def up_after(resets):
        """Lane 0 frame of the link-up after the last reset."""
        ups = [e[1] for e in Reference(wire, resets).run().events
               if e[0] == "link_up" and e[1] > resets[-1][1]]
        if not ups:
            raise RuntimeError("the link does not come up after the reset")
        return (4 * ups[0] - start) // FRAME_BITS + 1

    # one bad frame before the second reset, which clears its count, and one after
    resets = [reset_before(3, 79)]
    up = up_after(resets)
    wire.flip(5, frame(up + 3, 5) + 150)
    resets.append(reset_before(up + 6, 3))
    up = up_after(resets)
    if up + 5 > frames:
        raise RuntimeError("the link comes up too late after the second reset")
    wire.flip(9, frame(up + 3, 9) + 150)
    return wire, ("link resets while the lanes hunt (79 cycles) and in frame (3 cycles), lane 0's "
                  "alignment word in the first line after each"), resets


def static_case(name, slot, sample):
    """Every slot zero but one constant slot, lanes without skew, and a link reset from which the
    lanes hunt at bit 97 of a frame, ahead of the payload word of the slot's lane."""
    start = 211
    wire = link.Wire(64 * FRAME_BITS)
    wire.place(quiet_stream(60, 1, (), {slot: sample}), start, np.zeros(LANES, dtype=int), name)
    hunt = (start + 10 * FRAME_BITS + 100) // 4
    resets = [(hunt - 8, hunt - 1)]

    # every frame after the reset must come from the lanes' own alignment words
    sent = np.zeros((link.PERIODS_PER_FRAME, link.SLOTS, 2), dtype=np.int64)
    sent[:, slot] = sample
    last = start + 58 * FRAME_BITS
    frames = [f for f in Reference(wire, resets).run().frames
              if f["decision"] > hunt and f["start"] <= last]
    shifted = sorted({l for f in frames for l, s in f["starts"].items() if (s - start) % FRAME_BITS})
    wrong = sum(1 for f in frames if not np.array_equal(f["periods"], sent))
    if not frames or shifted or wrong:
        raise RuntimeError("%s: after the link reset %d frames are released, %d of them differ from "
                           "the frames sent, and lanes %s are in frame off their alignment words"
                           % (name, len(frames), wrong, shifted))
    return wire, resets


def case_static_lane0():
    wire, resets = static_case("static_lane0", 32, (1247, 256))
    return wire, ("slot 32 constant at I = 1247, Q = 256 and every other slot zero: lane 0 holds "
                  "1101 at bit 296 of every frame, where the CRC passes too"), resets


def case_static_lane5():
    wire, resets = static_case("static_lane5", 37, (-1081, 372))
    return wire, ("slot 37 constant at I = -1081, Q = 372 and every other slot zero: lane 5 holds "
                  "1101 at bit 310 of every frame, where the CRC passes too"), resets


def first_up(wire, line, frames):
    """Line of the first link-up when every lane hunts from the given line, from the reference on
    the next frames of the wire. A link reset leaves nothing of what came before it."""
    part = link.Wire(frames * FRAME_BITS)
    length = min(part.ticks, wire.ticks - 4 * line)
    part.bits[:, :length] = wire.bits[:, 4 * line: 4 * line + length]
    ups = [e[1] for e in Reference(part).run().events if e[0] == "link_up"]
    return line + ups[0] if ups else None


def case_relock_time():
    rng = np.random.default_rng(81)
    skews = rng.integers(-32, 29, size=LANES)
    skews[0] = 0
    start, frames = 89, 3000
    wire = clean("relock_time", start, frames, skews, 82, 83)

    # place each reset 2 to 4 frames after the link is up again
    resets = []
    up = first_up(wire, 0, 60)
    for _ in range(100):
        first = up + int(rng.integers(2 * FRAME_LINES, 4 * FRAME_LINES))
        last = first + int(rng.integers(8, 301)) - 1
        resets.append((first, last))
        up = first_up(wire, last + 1, 30) or first_up(wire, last + 1, 60)
        if up is None:
            raise RuntimeError("relock_time: no link-up within 60 frames of line %d" % (last + 1))

    # end the stream two frames after the last link-up, then four frames of zeros
    lines = up + 2 * FRAME_LINES
    if 4 * lines > wire.ticks:
        raise RuntimeError("relock_time: the stream ends before the last link-up")
    cut = link.Wire(4 * lines + 4 * FRAME_BITS)
    cut.bits[:, :4 * lines] = wire.bits[:, :4 * lines]

    # a limit line for each figure, in lines
    limits = [("relock_limit", percent, int(round(limit * FRAME_LINES)))
              for percent, _, limit in LIMITS]
    return cut, ("100 link resets of 8 to 300 cycles, each 2 to 4 frames after the link is up "
                 "again, random payload, lane skews of -32 to +28 ticks"), resets, limits


# Lane 4's alignment word lies wholly in one line, and so does every other lane's.
HUNT_START = 212
HUNTS = 320


def word_kind(bits, start):
    """0 for 1101, 1 for 0010 and -1 for neither at a start tick."""
    word = bits[start:start + 4]
    if np.array_equal(word, link.ALIGN_WORD):
        return 0
    if np.array_equal(word, 1 - link.ALIGN_WORD):
        return 1
    return -1


def false_offsets(wire, lane, first):
    """Bit offsets 1 to 319 of the lane's frames where a candidate starts, over the four frames
    from tick first. Fails when a candidate passes both checks after its take (Link receiver,
    Lane alignment), which would bring the lane into frame off its alignment word."""
    bits = wire.bits[lane]
    offsets = set()
    for frame in range(4):
        for offset in range(1, FRAME_BITS):
            start = first + frame * FRAME_BITS + offset
            pair = (word_kind(bits, start - FRAME_BITS), word_kind(bits, start))
            if pair not in link.PATTERN_PAIRS:
                continue
            offsets.add(offset)

            # the third and fourth words, and the CRC of the frames that they end
            flywheel = link.PatternFlywheel(*pair)
            passed = 0
            for k in (1, 2):
                payload = bits[start + (k - 1) * FRAME_BITS: start + k * FRAME_BITS]
                crc_ok = np.array_equal(link.crc4(payload[4:316]), payload[316:320])
                if not (flywheel.check(word_kind(bits, start + k * FRAME_BITS)) and crc_ok):
                    break
                passed += 1
            if passed == 2:
                raise RuntimeError("lane %d: the candidate at bit %d of frame %d passes both "
                                   "checks after its take" % (lane, offset, frame))
    return sorted(offsets)


def hunt_limit(false_count):
    """Link-up limit in lines after the first line of a hunt, for a lane with false_count false
    candidate offsets, from Link receiver, Lane alignment and Link-up time."""
    # the earlier word of the first take on the lane's own word lies wholly after the reset
    first_true = 2 * FRAME_LINES

    # each false offset is taken once at most and dropped at the first or second check
    false_takes = 2 * FRAME_LINES * false_count

    # two more words, and link_up 13 cycles after lane 0's word, 8 lines after the last lane's
    confirm = 2 * FRAME_LINES
    link_up = 8 + 13
    return first_true + false_takes + confirm + link_up


def hunt_case(name, blocks, seed):
    """Blocks of four frames of slot samples, each repeated over an equal share of 320 link
    resets whose hunts start at every line of the four frames once. Returns the wire, the link
    resets, the limits and the frames sent."""
    rng = np.random.default_rng(seed)
    first = HUNT_START + 4 * FRAME_BITS

    # false candidate offsets of each block, from its own stream
    counts = []
    found = []
    for block in blocks:
        part = link.Wire(20 * FRAME_BITS)
        part.place(link.transmit(np.tile(block, (4, 1, 1))), HUNT_START,
                   np.zeros(LANES, dtype=int), name)
        offsets = [false_offsets(part, lane, first) for lane in range(LANES)]
        counts.append(max(len(o) for o in offsets))
        found.append(", ".join("%d at %s" % (lane, o) for lane, o in enumerate(offsets) if o))
    limit = hunt_limit(max(counts))

    # Space the hunts by a whole number of frames and one line, so that they start at every
    # line of the four-frame pattern once, and leave a frame written after the limit.
    longest_reset = 40
    spacing = -(-(limit + longest_reset + 2 * FRAME_LINES + 8) // FRAME_LINES) * FRAME_LINES + 1
    share = HUNTS // len(blocks)
    hunts = [first // 4 + FRAME_LINES + longest_reset + k * spacing for k in range(HUNTS)]
    if len({(hunt - first // 4) % (4 * FRAME_LINES) for hunt in hunts}) != HUNTS:
        raise RuntimeError("%s: the hunts miss some lines of the pattern" % name)
    resets = []
    for hunt in hunts:
        length = int(rng.integers(8, longest_reset + 1))
        resets.append((hunt - length, hunt - 1))

    # Each block starts a frame before the first reset of its share.
    frames = (hunts[-1] + spacing) // FRAME_LINES + 1
    periods = np.zeros((frames * 5, link.SLOTS, 2), dtype=np.int64)
    for frame in range(frames):
        line = (HUNT_START // 4) + frame * FRAME_LINES
        index = 0
        while index + 1 < len(blocks) and line >= resets[(index + 1) * share][0] - FRAME_LINES:
            index += 1
        periods[5 * frame: 5 * frame + 5] = blocks[index][5 * (frame % 4): 5 * (frame % 4) + 5]
    wire = link.Wire((frames + 4) * FRAME_BITS + HUNT_START)
    wire.place(link.transmit(periods), HUNT_START, np.zeros(LANES, dtype=int), name)

    limits = [("relock_limit", percent, int(round(figure * FRAME_LINES)))
              for percent, _, figure in LIMITS]
    limits.append(("relock_limit", 100, limit))
    sent = [block[5 * f: 5 * f + 5] for block in blocks for f in range(4)]
    detail = ("\n  false candidate offsets by lane: %s\n  at most %d in a lane, so link-up within "
              "%d lines (%.2f frames) of each hunt's first line, hunts %d lines apart"
              % ("; ".join(found) if len(found) == 1 else "up to %d" % max(counts), max(counts),
                 limit, limit / FRAME_LINES, spacing))
    return wire, detail, resets, limits, sent


def slot_block(samples):
    """Four frames (20 periods) of slot samples, from a function of the period index."""
    block = np.zeros((4 * link.PERIODS_PER_FRAME, link.SLOTS, 2), dtype=np.int64)
    samples(block, np.arange(4 * link.PERIODS_PER_FRAME))
    return block


def case_hunt_constant():
    def constant(block, period):
        block[:, 32] = (41, -1083)

    wire, detail, resets, limits, sent = hunt_case("hunt_constant", [slot_block(constant)], 91)
    note = ("slot 32 constant at I = 41, Q = -1083 and every other slot zero, 320 link resets, "
            "the hunts starting at every line of four frames")
    return wire, note + detail, resets, limits, sent


def case_hunt_tone():
    def tone(block, period):
        phase = 2 * np.pi * 0.3 * period + np.radians(289.1)
        block[:, 32, 0] = np.round(498 * np.cos(phase))
        block[:, 32, 1] = np.round(498 * np.sin(phase))

    wire, detail, resets, limits, sent = hunt_case("hunt_tone", [slot_block(tone)], 92)
    note = ("a tone of 0.3 cycles per sample, amplitude 498 and phase 289.1 degrees, in slot 32 "
            "and every other slot zero, 320 link resets, the hunts starting at every line of four "
            "frames")
    return wire, note + detail, resets, limits, sent


def case_hunt_random():
    rng = np.random.default_rng(93)
    blocks = []
    for _ in range(10):
        values = rng.integers(-2048, 2048, size=(LANES, 2))
        columns = rng.integers(0, link.COLUMNS, size=LANES)

        def constants(block, period):
            for lane in range(LANES):
                index = 20 * int(columns[lane]) + lane
                period, slot = divmod(index, link.SLOTS)
                block[period::link.PERIODS_PER_FRAME, slot] = values[lane]

        blocks.append(slot_block(constants))
    wire, detail, resets, limits, sent = hunt_case("hunt_random", blocks, 94)
    note = ("200 random constant samples, one in a random column of each lane and every other "
            "sample zero, ten sets of 20 over 32 link resets each")
    return wire, note + detail, resets, limits, sent


CASES = {
    "basic": case_basic,
    "errors": case_errors,
    "two_lanes": case_two_lanes,
    "lane_loss": case_lane_loss,
    "lane_zero": case_lane_zero,
    "lane_chance": case_lane_chance,
    "lane_chance_late": case_lane_chance_late,
    "both_checks": case_both_checks,
    "skew_edges": case_skew_edges,
    "skew_beyond": case_skew_beyond,
    "drop_1": lambda: drop_case("drop_1", 1),
    "drop_2": lambda: drop_case("drop_2", 2),
    "drop_3": lambda: drop_case("drop_3", 3),
    "drop_4": lambda: drop_case("drop_4", 4),
    "every_lane": case_every_lane,
    "spanning_lanes": case_spanning_lanes,
    "loss_writing": case_loss_writing,
    "resets": case_resets,
    "constant": case_constant,
    "constant_lane": case_constant_lane,
    "constant_lane0": case_constant_lane0,
    "tone_skew": case_tone_skew,
    "static_lane0": case_static_lane0,
    "static_lane5": case_static_lane5,
    "relock_time": case_relock_time,
    "hunt_constant": case_hunt_constant,
    "hunt_tone": case_hunt_tone,
    "hunt_random": case_hunt_random,
}

# cases that tb/link/run.py plays only when they are named, for their length
LONG_CASES = ("hunt_constant", "hunt_tone", "hunt_random")


def model_check(name, wire, reference):
    """Compare model/link.py's receiver with the reference: every released frame, the frames
    that only one of them releases, the bad-frame counts and the line and cause of each loss."""
    model = link.Receiver(wire).run()
    theirs = {f["start"]: f for f in model.frames}
    compared = mismatched = 0
    for frame in reference.frames:
        other = theirs.pop(frame["start"], None)
        compared += 1
        if other is None or not (np.array_equal(other["bad"], frame["bad"])
                                 and np.array_equal(other["samples"], frame["periods"])):
            mismatched += 1
    mismatched += len(theirs)
    if not np.array_equal(model.lane_errors, reference.errors):
        mismatched += 1
    causes = {"consecutive": "repeat", "both_checks": "repeat"}
    ours = [(e[1], e[2]) for e in reference.events if e[0] == "loss"]
    other_losses = [(link.Receiver.line(e["tick"]) + LOSS_DELAY,
                     [causes.get(e["reason"], e["reason"])])
                    for e in model.events if e["kind"] == "loss" and e["reason"] != "clock"]
    if ours != other_losses:
        mismatched += 1
    ours = [(e[1], e[2]) for e in reference.events if e[0] == "reject"]
    other_rejects = [(link.Receiver.line(e["tick"]) + LOSS_DELAY, sum(1 << l for l in e["lanes"]))
                     for e in model.events if e["kind"] == "reject"]
    if ours != other_rejects:
        mismatched += 1
    return compared, mismatched


def relock_lines(reference, resets):
    """Lines from the first line after each reset to the next link-up, None where there is none
    before the next reset."""
    ups = [e[1] for e in reference.events if e[0] == "link_up"]
    ends = [first for first, _ in resets[1:]] + [reference.lines]
    times = []
    for (first, last), end in zip(resets, ends):
        after = [u for u in ups if last < u < end]
        times.append(after[0] - last - 1 if after else None)
    return times


def write_case(name, folder):
    wire, note, *more = CASES[name]()
    resets = more[0] if more else []
    limits = more[1] if len(more) > 1 else []
    sent = more[2] if len(more) > 2 else []
    reference = Reference(wire, resets).run()
    lines = wire.hex_lines()

    # the distinct frames sent, as the slot words that carry them
    frames_sent = []
    for periods in sent:
        frame = [word_hex(w) for w in slot_words(periods, np.zeros(LANES, dtype=bool))]
        if frame not in frames_sent:
            frames_sent.append(frame)
    with open(os.path.join(folder, name + ".lines"), "w") as handle:
        handle.write("\n".join(lines) + "\n")
    with open(os.path.join(folder, name + ".words"), "w") as handle:
        for cycle, word in reference.words:
            handle.write("%d %s\n" % (cycle, word_hex(word)))
    with open(os.path.join(folder, name + ".events"), "w") as handle:
        for event in reference.events:
            if event[0] == "toggle":
                handle.write("toggle %d 0\n" % event[1])
            elif event[0] == "link_up":
                handle.write("up %d %d\n" % (event[1], event[2]))
            elif event[0] == "loss":
                cause = sum(CAUSE_BITS[c] for c in event[2])
                handle.write("loss %d %d\n" % (event[1], cause))
            elif event[0] == "first_take":
                handle.write("first_take %d %d\n" % (event[1], event[2]))
            elif event[0] == "reject":
                handle.write("reject %d %d\n" % (event[1], event[2]))
        for first, last in resets:
            handle.write("reset %d %d\n" % (first, last - first + 1))
        for limit in limits:
            handle.write("%s %d %d\n" % limit)
        if sent:
            handle.write("sent %d %d\n" % (len(frames_sent), len(WORD_TIMES)))
        # a lane that fails just after its alignment word: the tick of its first bad bit, and
        # "late" when its random bits pass three of the first four checks
        for fault in wire.faults:
            if fault["kind"] == "stuck":
                kind = "late" if fault.get("late") else "fail"
                handle.write("%s %d %d\n" % (kind, fault["tick"], fault["lane"]))
    with open(os.path.join(folder, name + ".errors"), "w") as handle:
        handle.write("".join("%d\n" % n for n in reference.errors))
    if sent:
        with open(os.path.join(folder, name + ".sent"), "w") as handle:
            for frame in frames_sent:
                handle.write("".join(word + "\n" for word in frame))
    losses = [e for e in reference.events if e[0] == "loss"]
    print("%s: %s" % (name, note))
    print("  %d lines, %d frames released, %d words, losses at %s, errors %s"
          % (len(lines), len(reference.frames), len(reference.words),
             [(e[1], e[2]) for e in losses], reference.errors.tolist()))
    if resets:
        # The model's receiver has no reset, so only the reference judges this case.
        takes = [(e[1], e[2]) for e in reference.events if e[0] == "first_take"]
        if len(resets) > 4:
            print("  %d link resets from cycle %d to %d, %d lanes taking a candidate in the first "
                  "line that can" % (len(resets), resets[0][0], resets[-1][1], len(takes)))
        else:
            print("  link resets in cycles %s, lanes taking a candidate in the first line that "
                  "can: %s" % (["%d to %d" % r for r in resets], takes))
        print("  model/link.py receiver: not compared, it has no link reset")
        if limits:
            # The testbench judges the RTL against the limits; the reference is only shown.
            times = relock_lines(reference, resets)
            frames = np.array([t for t in times if t is not None]) / FRAME_LINES
            if frames.size:
                print("  reference link-up after the resets: %.1f frames median, %.1f at 90%%, "
                      "%.1f worst" % (np.median(frames), np.percentile(frames, 90), frames.max()))
            if None in times:
                print("  reference: no link-up before the next reset after %d of %d resets"
                      % (times.count(None), len(times)))
        return 0
    compared, mismatched = model_check(name, wire, reference)
    print("  model/link.py receiver: %d frames compared, %d differ" % (compared, mismatched))
    return mismatched


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("folder")
    parser.add_argument("cases", nargs="*", default=list(CASES))
    args = parser.parse_args()
    os.makedirs(args.folder, exist_ok=True)
    differ = 0
    for name in args.cases:
        differ += write_case(name, args.folder)
    if differ:
        print("reference and model/link.py differ in %d frames, counts or losses" % differ)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
