# Link receiver reference at clk_link cycle resolution
"""Receiver rules of link_rx, stated in lines of the wire.

Line c holds ticks 4c to 4c + 3 and is the word at link_rx's lane_bits input during clk_link
cycle c. Every event is dated by the line that holds the last bit it needs, and the receiver's
outputs follow at fixed cycle offsets from that line (Link receiver, in the specification).
"""
import os
import sys

import numpy as np

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", ".."))

from model import link  # noqa: E402

LANES = link.LANES
FRAME_BITS = link.FRAME_BITS
FRAME_LINES = FRAME_BITS // 4
SLOT_WORDS = 9
WORD_SAMPLES = 6

# RTL pipeline offsets, in clk_link cycles after the line of the deciding bit
LOSS_DELAY = 4          # restart pulse
DECISION_DELAY = 12     # master position 2 after lane 0's alignment word
LEAD = 8                # lanes may lead lane 0 by 8 lines and trail it by 7
HOLD_DELAY = 4          # lines after the last lane's framing until no lane drops any more

HUNT, CONFIRM, FRAMED = range(3)


def word_times():
    """Readout cycle of each slot word, from the column hold schedule of frame_hold."""
    times = []
    for k in range(SLOT_WORDS * link.PERIODS_PER_FRAME):
        period, w = divmod(k, SLOT_WORDS)
        first = link.SLOTS * period + WORD_SAMPLES * w
        last = link.SLOTS * period + min(WORD_SAMPLES * (w + 1), link.SLOTS) - 1
        column, lane = divmod(first, LANES)

        # check the word's lanes
        if lane % 2:
            raise ValueError("word %d starts at odd lane %d" % (k, lane))
        if last // LANES >= link.COLUMNS:
            raise ValueError("word %d runs past column %d" % (k, link.COLUMNS - 1))

        # pick a held cycle of its column, the last one for a word that spans two
        if last // LANES == column:
            t = 6 * column + 9 + lane // 4
        else:
            t = 6 * column + 14

        # keep one word per cycle, in period order
        if times and t <= times[-1]:
            raise ValueError("word %d at readout cycle %d, word %d at %d"
                             % (k - 1, times[-1], k, t))
        times.append(t)
    return times


WORD_TIMES = word_times()


def slot_words(periods, bad_lanes):
    """Five slot periods (5, 52, 2) to 45 words (period_start, bad, word, six samples)."""
    words = []
    for p in range(5):
        for w in range(SLOT_WORDS):
            samples, bad = [], False
            for v in range(WORD_SAMPLES):
                s = WORD_SAMPLES * w + v
                if s < link.SLOTS:
                    g = link.SLOTS * p + s
                    samples.append((int(periods[p, s, 0]), int(periods[p, s, 1])))
                    bad |= bool(bad_lanes[g % LANES])
                else:
                    samples.append((0, 0))
            words.append((w == 0, bad, w, samples))
    return words


def word_hex(word):
    """slot_word_t as 38 hex digits: period_start, bad, word, sample[5] down to sample[0]."""
    period_start, bad, w, samples = word
    value = (int(period_start) << 149) | (int(bad) << 148) | (w << 144)
    for v, (i, q) in enumerate(samples):
        value |= (((i & 0xFFF) << 12) | (q & 0xFFF)) << (24 * v)
    return "%038x" % value


class Reference:
    """Receiver decisions for one wire, in clk_link cycles.

    Each reset (first, last) holds rst_link high in clk_link cycles first to last. Nothing that
    the receiver would show from cycle first + 1 on, and no word it would write from cycle first
    on, survives the reset, and the bad frame counts start again from zero. The aligners hunt
    from line last + 1, whose word meets zeros in place of the bits before it, so only an
    alignment word that lies wholly in that line or later can be taken.
    """

    def __init__(self, wire, resets=()):
        self.wire = wire
        self.resets = sorted(resets)
        bits = wire.bits
        ticks = bits.shape[1]
        self.lines = ticks // 4
        # alignment word by start tick: 0 for 1101, 1 for 0010, -1 for neither
        word = np.full((LANES, ticks + 4), -1, dtype=np.int8)
        window = np.lib.stride_tricks.sliding_window_view(bits, 4, axis=1)
        word[:, :ticks - 3][np.all(window == link.ALIGN_WORD, axis=2)] = 0
        word[:, :ticks - 3][np.all(window != link.ALIGN_WORD, axis=2)] = 1
        self.word = word
        # A take needs the alignment word a frame earlier too. The aligners see the earlier word
        # from a delay line that starts again with every reset, so it must lie wholly in the lines
        # since the reset ended (or since line 0).
        self.pairs = np.zeros_like(word, dtype=bool)
        self.pairs[:, :ticks] = link.pair_starts(word[:, :ticks])
        self.events = []
        self.words = []
        self.errors = np.zeros(LANES, dtype=np.int64)
        self.frames = []

    def crc_ok(self, lane, start):
        frame = self.wire.bits[lane, start:start + FRAME_BITS]
        if frame.size < FRAME_BITS:
            return False
        return bool(np.array_equal(link.crc4(frame[4:316]), frame[316:320]))

    def seen(self, lane, start):
        return int(self.word[lane, start]) if start >= 0 else -1

    def run(self):
        state = [HUNT] * LANES
        floor = [0] * LANES
        expect = [0] * LANES
        count = [0] * LANES
        offset = [0] * LANES
        flywheel = [None] * LANES       # alignment word checks since the lane's take
        frame_line = [None] * LANES     # last-bit line of the lane's latest alignment word
        prev_bad = [False] * LANES
        rejected = [None] * LANES       # first line whose check a deskew reject fails

        restart_line = 0       # lanes hunt from words ending in this line
        skip_until = -1        # lines whose lane activity a restart overrides
        all_framed_line = None
        skew_checked = False   # the deskew check failed and no lane has dropped since
        linked_cycle = None
        running_cycle = None   # cycle from which running is visible
        decisions = {}         # decision cycle -> lane 0 frame start tick
        frame_bad = {}         # lane 0 frame start tick -> set of bad lanes
        frame_starts = {}      # lane 0 frame start tick -> start tick of each lane's frame
        self.frame_starts = frame_starts

        def take(lane, c, low):
            for o in range(4):
                s = 4 * c + o - 3
                if s >= max(low, 0) and s >= history[0] + FRAME_BITS and self.pairs[lane, s]:
                    if c in history_ends:
                        self.events.append(("first_take", c, lane))
                    state[lane] = CONFIRM
                    flywheel[lane] = link.PatternFlywheel(int(self.word[lane, s - FRAME_BITS]),
                                                          int(self.word[lane, s]))
                    expect[lane] = s + FRAME_BITS
                    count[lane] = 2
                    offset[lane] = o
                    if lane == 0:
                        lane0_start[0] = s
                    return

        lane0_start = [None]
        loss_line = None
        reset_starts = {first: last for first, last in self.resets}
        reset_ends = {last + 1 for first, last in self.resets}
        # first tick of the delay line's words, and the lines in which the first takes after a
        # reset can come
        history = [0]
        history_ends = {last + 1 + FRAME_LINES for first, last in self.resets}

        for c in range(self.lines):
            # link domain reset
            if c in reset_starts:
                self.events = [e for e in self.events if e[1] <= c]
                self.words = [w for w in self.words if w[0] < c]
                self.errors[:] = 0
                for lane in range(LANES):
                    state[lane] = HUNT
                    prev_bad[lane] = False
                    rejected[lane] = None
                loss_line = None
                all_framed_line = None
                linked_cycle = None
                running_cycle = None
                decisions.clear()
                frame_bad.clear()
                frame_starts.clear()
                lane0_start[0] = None
                skip_until = reset_starts[c]
            if c in reset_ends:
                history[0] = 4 * c
                for lane in range(LANES):
                    floor[lane] = 4 * c

            # restart after a loss
            if loss_line is not None and c == loss_line + LOSS_DELAY:
                for lane in range(LANES):
                    state[lane] = HUNT
                    floor[lane] = 4 * c - 3
                    prev_bad[lane] = False
                    rejected[lane] = None
                loss_line = None
                all_framed_line = None
                linked_cycle = None
                running_cycle = None
                decisions.clear()
                frame_bad.clear()
            if c <= skip_until:
                continue

            # release decisions and the frame-start toggle, on master position 2
            cycle_now = c
            if cycle_now in decisions and loss_line is None:
                start0 = decisions.pop(cycle_now)
                if running_cycle is None:
                    running_cycle = cycle_now + 1
                    self.events.append(("link_up", cycle_now + 1, offset[0]))
                else:
                    self.release(start0 - FRAME_BITS, cycle_now, frame_bad, frame_starts)
                self.events.append(("toggle", cycle_now + 1))

            verdicts = []
            dropped = False
            for lane in range(LANES):
                if state[lane] == HUNT:
                    take(lane, c, floor[lane])
                    continue
                s = expect[lane]
                if (s + 3) // 4 != c:
                    continue
                good_word = flywheel[lane].check(self.seen(lane, s))
                crc_good = self.crc_ok(lane, s - FRAME_BITS)
                if state[lane] == CONFIRM:
                    if good_word and crc_good:
                        count[lane] += 1
                        expect[lane] += FRAME_BITS
                        frame_line[lane] = c
                        if lane == 0:
                            lane0_start[0] = s
                        if count[lane] == 4:
                            state[lane] = FRAMED
                    else:
                        # hunt on from the word a bit after the failed one
                        state[lane] = HUNT
                        floor[lane] = s + 1
                        take(lane, c, floor[lane])
                    continue
                good = good_word and crc_good
                holding = all_framed_line is not None and c >= all_framed_line + HOLD_DELAY
                forced = rejected[lane] is not None and c >= rejected[lane]
                if (not good or forced) and not holding:
                    dropped = True
                    rejected[lane] = None
                    state[lane] = HUNT
                    floor[lane] = s + 1
                    take(lane, c, floor[lane])
                    continue
                expect[lane] += FRAME_BITS
                frame_line[lane] = c
                if lane == 0:
                    lane0_start[0] = s
                verdicts.append((lane, good, good_word or crc_good, s - FRAME_BITS))

            # lane 0 frame starts give the master timing
            if state[0] != HUNT and lane0_start[0] is not None and (lane0_start[0] + 3) // 4 == c:
                if linked_cycle is not None:
                    decisions[c + DECISION_DELAY] = lane0_start[0]

            # A drop in the line after every lane came into frame stops the link coming up; a
            # drop in the two lines after that is a loss.
            causes = []
            if dropped and all_framed_line is not None:
                if c == all_framed_line + 1:
                    all_framed_line = None
                    linked_cycle = None
                    decisions.clear()
                elif c < all_framed_line + HOLD_DELAY:
                    causes.append("dropped")

            # counted verdicts and the loss rules
            for lane, good, one_check_ok, start in verdicts:
                reference = self.lane0_frame(start, lane0_start[0])
                frame_starts.setdefault(reference, {})[lane] = start
                if running_cycle is None or c + 2 < running_cycle:
                    continue
                if good:
                    prev_bad[lane] = False
                    continue
                self.errors[lane] += 1
                self.events.append(("bad_frame", c, lane))
                bads = frame_bad.setdefault(reference, set())
                bads.add(lane)
                if len(bads) >= 2:
                    causes.append("lanes")
                if prev_bad[lane] or not one_check_ok:
                    causes.append("repeat")
                prev_bad[lane] = True

            # link up when every lane is in frame, within the deskew window
            if not all(s == FRAMED for s in state):
                skew_checked = False
            elif all_framed_line is None and not skew_checked:
                skew = [((frame_line[lane] - frame_line[0] + 40) % FRAME_LINES) - 40
                        for lane in range(LANES)]
                outside = [lane for lane in range(LANES) if not -LEAD <= skew[lane] <= LEAD - 1]
                if not outside:
                    all_framed_line = c
                    linked_cycle = c + LOSS_DELAY
                    self.events.append(("linked", c, skew))
                    start0 = lane0_start[0]
                    line0 = (start0 + 3) // 4
                    if line0 + DECISION_DELAY >= linked_cycle:
                        decisions[line0 + DECISION_DELAY] = start0
                else:
                    # Lane 0 is rejected alone when at least half of the others are outside
                    # its window. A rejected lane fails its first check from line c + 4 on.
                    skew_checked = True
                    if len(outside) >= LANES // 2:
                        outside = [0]
                    self.events.append(("reject", c + LOSS_DELAY,
                                        sum(1 << lane for lane in outside)))
                    for lane in outside:
                        if rejected[lane] is None:
                            rejected[lane] = c + LOSS_DELAY

            if causes:
                self.events.append(("loss", c + LOSS_DELAY, sorted(set(causes))))
                loss_line = c
                skip_until = c + LOSS_DELAY - 1
                self.events.sort(key=lambda e: e[1])
        self.events.sort(key=lambda e: e[1])
        return self

    @staticmethod
    def lane0_frame(start, start0):
        """Start tick of the lane 0 frame nearest to a lane's frame start."""
        delta = (start - start0 + FRAME_BITS // 2) % FRAME_BITS - FRAME_BITS // 2
        return start - delta

    def release(self, start0, decision, frame_bad, frame_starts):
        """Release the frame whose lane 0 start tick is start0, decided at a cycle."""
        bad = np.zeros(LANES, dtype=bool)
        for lane in frame_bad.pop(start0, set()):
            bad[lane] = True
        starts = frame_starts.pop(start0)
        lane_samples = np.zeros((LANES, link.COLUMNS, 2), dtype=np.int64)
        for lane in range(LANES):
            if bad[lane]:
                continue
            start = starts[lane]
            payload = self.wire.bits[lane, start + 4:start + 316].reshape(link.COLUMNS, 2, 12)
            lane_samples[lane] = link.bits_sample(payload)
        periods = link.periods_from_frames(lane_samples[None])[0:5]
        words = slot_words(periods, bad)
        for k, word in enumerate(words):
            self.words.append((decision + 2 + WORD_TIMES[k], word))
        self.frames.append({"start": start0, "decision": decision, "bad": bad,
                            "starts": dict(starts), "periods": periods})
