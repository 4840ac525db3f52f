# Link transmitter and receiver reference
import heapq

import numpy as np

LANES = 20
SLOTS = 52
COLUMNS = 13
FRAME_BITS = 320
PAYLOAD_BITS = 312
PERIODS_PER_FRAME = 5
ALIGN_WORD = np.array([1, 1, 0, 1], dtype=np.uint8)
# alignment pattern, 0 where a frame sends 1101 and 1 where it sends the complement 0010
ALIGN_PATTERN = np.array([0, 1, 1, 1], dtype=np.uint8)
TICKS_PER_CYCLE = 4

# 16 clk_dp cycles of 6 ticks without clk_link activity
CLOCK_LOSS_TICKS = 96

# A frame is decided once the next frame's alignment word is in, 324 ticks after its first bit
DECISION_TICKS = FRAME_BITS + 4

GLOBAL = 20 * np.arange(COLUMNS)[None, :] + np.arange(LANES)[:, None]
LANE_SLOT = GLOBAL % SLOTS
LANE_PERIOD = GLOBAL // SLOTS


def crc4_serial(bits):
    register = 0
    for bit in bits:
        feedback = int(bit) ^ (register >> 3)
        register = (register << 1) & 0xF
        if feedback:
            register ^= 0x3
    return [(register >> (3 - i)) & 1 for i in range(4)]


def _crc_matrix():
    matrix = np.zeros((PAYLOAD_BITS, 4), dtype=np.int64)
    for i in range(PAYLOAD_BITS):
        unit = np.zeros(PAYLOAD_BITS, dtype=np.uint8)
        unit[i] = 1
        matrix[i] = crc4_serial(unit)
    return matrix


CRC_MATRIX = _crc_matrix()


def crc4(bits):
    """CRC-4 of payloads, bits (..., 312) in wire order, result (..., 4) MSB first."""
    return ((np.asarray(bits, dtype=np.int64) @ CRC_MATRIX) & 1).astype(np.uint8)


def sample_bits(values):
    """12-bit two's complement values (...) to bits (..., 12), MSB first."""
    raw = np.asarray(values, dtype=np.int64) & 0xFFF
    shifts = np.arange(11, -1, -1)
    return ((raw[..., None] >> shifts) & 1).astype(np.uint8)


def bits_sample(bits):
    shifts = np.arange(11, -1, -1)
    raw = (np.asarray(bits, dtype=np.int64) << shifts).sum(axis=-1)
    return np.where(raw >= 2048, raw - 4096, raw)


def frames_from_periods(samples):
    """Slot samples (periods, 52, 2) to lane samples (frames, 20, 13, 2)."""
    samples = np.asarray(samples, dtype=np.int64)
    frames = samples.shape[0] // PERIODS_PER_FRAME
    grouped = samples[: frames * PERIODS_PER_FRAME].reshape(frames, PERIODS_PER_FRAME, SLOTS, 2)
    return grouped[:, LANE_PERIOD, LANE_SLOT]


def periods_from_frames(lane_samples):
    """Lane samples (frames, 20, 13, 2) back to slot samples (frames * 5, 52, 2)."""
    lane_samples = np.asarray(lane_samples, dtype=np.int64)
    frames = lane_samples.shape[0]
    grouped = np.zeros((frames, PERIODS_PER_FRAME, SLOTS, 2), dtype=np.int64)
    grouped[:, LANE_PERIOD, LANE_SLOT] = lane_samples
    return grouped.reshape(frames * PERIODS_PER_FRAME, SLOTS, 2)


def align_words(first_frame, frames):
    """Alignment words (frames, 4) of transmitter frames first_frame onwards."""
    inverted = ALIGN_PATTERN[(first_frame + np.arange(frames)) % len(ALIGN_PATTERN)]
    return (ALIGN_WORD[None, :] ^ inverted[:, None]).astype(np.uint8)


# place in the pattern of the last word of each run of three
PATTERN_PLACE = {tuple(int(ALIGN_PATTERN[(place + k) % len(ALIGN_PATTERN)]) for k in (-2, -1, 0)): place
                 for place in range(len(ALIGN_PATTERN))}
if len(PATTERN_PLACE) != len(ALIGN_PATTERN):
    raise ValueError("a run of three alignment words occurs twice in the pattern")

# pairs of words that follow each other in the pattern, as (earlier, later)
PATTERN_PAIRS = {(int(ALIGN_PATTERN[place]), int(ALIGN_PATTERN[(place + 1) % len(ALIGN_PATTERN)]))
                 for place in range(len(ALIGN_PATTERN))}


class PatternFlywheel:
    """Alignment word checks of one lane from its take, 0 for 1101, 1 for 0010, -1 for neither.

    A take holds two words a frame apart that follow each other in the pattern. The third word
    may be either word, and with the first two it must be a run of the pattern, which fixes the
    place. From the fourth on, the expected word follows the pattern whatever the wire held.
    """

    def __init__(self, first, second):
        if (first, second) not in PATTERN_PAIRS:
            raise ValueError("a take on words %d, %d, which do not follow each other in the "
                             "pattern" % (first, second))
        self.words = [first, second]
        self.place = None

    def check(self, seen):
        if self.place is None:
            if seen < 0:
                return False

            # three words that are no run of the pattern fail the first check after the take
            self.place = PATTERN_PLACE.get(tuple(self.words + [seen]))
            return self.place is not None
        self.place = (self.place + 1) % len(ALIGN_PATTERN)
        return seen == int(ALIGN_PATTERN[self.place])


def pair_starts(word, floor=0):
    """Start ticks (lanes, ticks) of an alignment word that follows, 320 ticks after it, the
    alignment word before it in the pattern, the earlier word starting at floor or later.
    word holds 0 for 1101, 1 for 0010 and -1 for neither by start tick."""
    ticks = word.shape[1]
    earlier = np.full_like(word, -1)
    earlier[:, FRAME_BITS:] = word[:, : ticks - FRAME_BITS]
    earlier[:, : min(ticks, max(floor, 0) + FRAME_BITS)] = -1
    ok = np.zeros(word.shape, dtype=bool)
    for first, second in PATTERN_PAIRS:
        ok |= (earlier == first) & (word == second)
    return ok


def lane_frames(lane_samples, first_frame=0):
    """Lane samples (frames, 20, 13, 2) to lane frame bits (frames, 20, 320), the first frame
    being transmitter frame first_frame."""
    frames = lane_samples.shape[0]
    payload = sample_bits(lane_samples).reshape(frames, LANES, PAYLOAD_BITS)
    word = np.broadcast_to(align_words(first_frame, frames)[:, None, :], (frames, LANES, 4))
    return np.concatenate([word, payload, crc4(payload)], axis=-1)


def transmit(samples, first_frame=0):
    """Slot samples (periods, 52, 2) to lane bit streams (20, frames * 320), the first frame
    being transmitter frame first_frame."""
    bits = lane_frames(frames_from_periods(samples), first_frame)
    return bits.transpose(1, 0, 2).reshape(LANES, -1)


class Wire:
    """Bits at the receiver pins, one per lane and tick, and the forwarded clock per cycle."""

    def __init__(self, ticks):
        cycles = -(-ticks // TICKS_PER_CYCLE)
        self.ticks = cycles * TICKS_PER_CYCLE
        self.bits = np.zeros((LANES, self.ticks), dtype=np.uint8)
        self.clock = np.ones(cycles, dtype=bool)
        self.frame_id = [dict() for _ in range(LANES)]
        self.faults = []

    # place a transmitted segment
    def place(self, stream, start, skews, segment, first_frame=0):
        frames = stream.shape[1] // FRAME_BITS
        for lane in range(LANES):
            begin = start + int(skews[lane])
            end = min(begin + stream.shape[1], self.ticks)
            if end > begin:
                self.bits[lane, begin:end] = stream[lane, : end - begin]
            for f in range(frames):
                self.frame_id[lane][begin + f * FRAME_BITS] = (segment, first_frame + f)

    def flip(self, lane, tick):
        self.bits[lane, tick] ^= 1
        self.faults.append({"kind": "flip", "lane": lane, "tick": int(tick)})

    def stuck(self, lane, start, end=None, value=0, seed=0):
        end = self.ticks if end is None else end
        if value == "random":
            rng = np.random.default_rng(seed)
            self.bits[lane, start:end] = rng.integers(0, 2, end - start, dtype=np.uint8)
        else:
            self.bits[lane, start:end] = int(value)
        self.faults.append({"kind": "stuck", "lane": lane, "tick": int(start), "end": int(end),
                            "value": value})

    def stop_clock(self, start, end):
        """Stop the forwarded clock for ticks start to end - 1 (cycle aligned)."""
        if start % TICKS_PER_CYCLE or end % TICKS_PER_CYCLE:
            raise ValueError("a clock stop must start and end on a clk_link cycle")
        if end - start < CLOCK_LOSS_TICKS + TICKS_PER_CYCLE:
            raise ValueError("a clock stop shorter than the loss timeout is not modelled")
        self.clock[start // TICKS_PER_CYCLE: end // TICKS_PER_CYCLE] = False
        self.bits[:, start:end] = 0
        self.faults.append({"kind": "clock_stop", "tick": int(start), "end": int(end)})

    def hex_lines(self):
        """One line per clk_link cycle, lane 19 first, bit 3 of a digit the earliest bit."""
        nibbles = self.bits.reshape(LANES, -1, TICKS_PER_CYCLE)
        values = (nibbles[:, :, 0] << 3) | (nibbles[:, :, 1] << 2) | (nibbles[:, :, 2] << 1) \
            | nibbles[:, :, 3]
        digits = np.array(list("0123456789abcdef"))[values[::-1].T]
        lines = ["".join(row) for row in digits]
        return [line if on else "-" for line, on in zip(lines, self.clock)]

    @classmethod
    def from_hex(cls, lines):
        wire = cls(len(lines) * TICKS_PER_CYCLE)
        for cycle, line in enumerate(lines):
            line = line.strip()
            if line == "-":
                wire.clock[cycle] = False
                continue
            if len(line) != LANES:
                raise ValueError(f"link line {cycle + 1}: {len(line)} digits")
            for position, digit in enumerate(line):
                lane = LANES - 1 - position
                value = int(digit, 16)
                for b in range(4):
                    wire.bits[lane, cycle * 4 + b] = (value >> (3 - b)) & 1
        return wire

    def clock_runs(self):
        """Ticks where the clock stops and where it starts again."""
        edges = np.diff(np.concatenate([[1], self.clock.astype(np.int8), [1]]))
        stops = np.nonzero(edges == -1)[0] * TICKS_PER_CYCLE
        starts = np.nonzero(edges == 1)[0] * TICKS_PER_CYCLE
        return list(zip(stops.tolist(), starts.tolist()))


class Receiver:
    """Receiver reference: aligners, frame hold, loss-of-framing rules and release.

    Every time is the tick at which the last bit that a decision needs has arrived, so
    DECISION_TICKS after the first bit of a frame.  The RTL adds its own pipeline delay.
    Deskew, link-up and restart follow the lines of link_rx (line c holds ticks 4c to 4c + 3).
    """

    HUNT, CONFIRM, FRAMED = range(3)

    # lanes may lead lane 0 by 8 lines and trail it by 7
    LEAD_LINES = 8
    # lines after the last lane came into frame during which a dropped lane still counts
    HOLD_LINES = 4
    # after a loss in line c every lane hunts for words that start at tick 4c + 13 or later
    RESTART_TICKS = 13
    # a lane rejected by the deskew check in line c fails its first check from line c + 4 on
    REJECT_LINES = 4

    def __init__(self, wire):
        self.wire = wire
        valid = np.repeat(wire.clock, TICKS_PER_CYCLE)
        ticks = wire.ticks

        # alignment words by start tick, all four bits with the clock running
        # word[lane, tick] is 0 for 1101, 1 for 0010 and -1 for neither.
        even = np.ones((LANES, ticks), dtype=bool)
        odd = np.ones((LANES, ticks), dtype=bool)
        live = np.ones(ticks, dtype=bool)
        for i in range(4):
            shifted = np.zeros((LANES, ticks), dtype=np.uint8)
            shifted[:, : ticks - i] = wire.bits[:, i:]
            even &= shifted == ALIGN_WORD[i]
            odd &= shifted != ALIGN_WORD[i]
            ok = np.zeros(ticks, dtype=bool)
            ok[: ticks - i] = valid[i:]
            live &= ok
        word = np.where(even, 0, np.where(odd, 1, -1)).astype(np.int8)
        self.word = np.where(live[None, :], word, -1)
        self.stops = wire.clock_runs()

        # A take needs the alignment word a frame earlier too, received since the clock
        # last started.
        self.takeable = pair_starts(self.word)
        for _, restart in self.stops:
            self.takeable[:, restart: restart + FRAME_BITS] = False
        self.events = []
        self.frames = []
        self.lane_errors = np.zeros(LANES, dtype=np.int64)

    @staticmethod
    def line(tick):
        """Line that holds the last bit of a decision made at this tick."""
        return (tick - 1) // TICKS_PER_CYCLE

    # alignment and CRC checks
    def _seen(self, lane, tick):
        return int(self.word[lane, tick]) if tick + 4 <= self.wire.ticks else -1

    def _crc_ok(self, lane, start):
        if start + FRAME_BITS > self.wire.ticks:
            return False
        frame = self.wire.bits[lane, start: start + FRAME_BITS]
        return bool(np.array_equal(crc4(frame[4:316]), frame[316:320]))

    def _hunt(self, lane, start):
        hits = np.flatnonzero(self.takeable[lane, start:])
        return None if hits.size == 0 else start + int(hits[0])

    def _clock_alive(self, tick):
        """True when every bit before this tick since the last restart arrived with the clock."""
        for stop, restart in self.stops:
            if stop < tick <= restart:
                return False
        return True

    def run(self):
        heap = []
        generation = [0]
        state = [self.HUNT] * LANES
        count = [0] * LANES
        offset = [None] * LANES
        flywheel = [None] * LANES
        link_up = False
        framed_line = [None]
        reference = {}
        pending = {}
        bad_history = {}
        rejected = {}

        def event(tick, kind, **fields):
            self.events.append(dict(tick=int(tick), kind=kind, **fields))

        def start_hunt(lane, tick):
            state[lane] = self.HUNT
            count[lane] = 0
            found = self._hunt(lane, tick)
            if found is not None:
                heapq.heappush(heap, (found + 4, 1, lane, found, generation[0]))

        def restart_all(tick):
            nonlocal link_up
            generation[0] += 1
            link_up = False
            framed_line[0] = None
            reference.clear()
            pending.clear()
            bad_history.clear()
            rejected.clear()
            for lane in range(LANES):
                start_hunt(lane, tick)

        # Lanes deciding in the line of a loss are still counted; the hunt restarts four lines
        # later from the words that end there.
        lost = []

        def loss(tick, reason, **fields):
            if not lost:
                event(tick, "loss", reason=reason, **fields)
                lost.append(tick)

        # clock stops and restarts
        for stop, restart in self.stops:
            heapq.heappush(heap, (stop + CLOCK_LOSS_TICKS, 0, -1, stop, -1))
            heapq.heappush(heap, (restart, 0, -2, restart, -1))

        # Restart after a loss even when no decision is left to pop. A loss from both checks
        # on the first lane to decide leaves no lane frame queued behind it.
        restart_all(0)
        while heap or lost:
            if lost and (not heap or self.line(heap[0][0]) > self.line(lost[0])):
                restart_all(TICKS_PER_CYCLE * self.line(lost.pop()) + self.RESTART_TICKS)
                continue
            tick, _, lane, word, gen = heapq.heappop(heap)

            # forwarded clock
            if lane == -1:
                generation[0] += 1
                link_up = False
                framed_line[0] = None
                rejected.clear()
                event(tick, "loss", reason="clock", stop=int(word))
                continue
            if lane == -2:
                event(tick, "clock_restart")
                restart_all(tick)
                continue
            if gen != generation[0] or tick > self.wire.ticks:
                continue

            # the end of the line in which the last lane came into frame
            if lane == -3:
                if framed_line[0] is None and all(s == self.FRAMED for s in state):
                    outside = self._outside(offset)
                    if not outside:
                        framed_line[0] = self.line(tick)
                        link_up = self._link_up(tick, offset, reference, event)
                        continue
                    # Lane 0 is rejected alone when at least half of the others are outside
                    # its window.
                    if len(outside) >= LANES // 2:
                        outside = [0]
                    event(tick, "reject", lanes=outside)
                    for other in outside:
                        rejected.setdefault(other, self.line(tick) + self.REJECT_LINES)
                continue
            if not self._clock_alive(tick):
                continue

            # aligner
            if state[lane] == self.HUNT:
                state[lane] = self.CONFIRM
                count[lane] = 2
                flywheel[lane] = PatternFlywheel(int(self.word[lane, word - FRAME_BITS]),
                                                 int(self.word[lane, word]))
                heapq.heappush(heap, (word + FRAME_BITS + 4, 1, lane, word + FRAME_BITS, gen))
                continue
            if state[lane] == self.CONFIRM:
                word_ok = flywheel[lane].check(self._seen(lane, word))
                if word_ok and self._crc_ok(lane, word - FRAME_BITS):
                    count[lane] += 1
                    if count[lane] == 4:
                        state[lane] = self.FRAMED
                        offset[lane] = word
                        event(tick, "lane_in_frame", lane=lane, start=int(word))
                        heapq.heappush(heap, (word + DECISION_TICKS, 1, lane, word, gen))
                        if all(s == self.FRAMED for s in state):
                            end = TICKS_PER_CYCLE * (self.line(tick) + 1)
                            heapq.heappush(heap, (end, 2, -3, 0, gen))
                        continue
                    heapq.heappush(heap, (word + FRAME_BITS + 4, 1, lane, word + FRAME_BITS, gen))
                else:
                    # hunt on from the word a bit after the failed one
                    start_hunt(lane, word + 1)
                continue

            # lane in frame: decide the frame that starts at word
            word_ok = flywheel[lane].check(self._seen(lane, word + FRAME_BITS))
            crc_ok = self._crc_ok(lane, word)
            good = crc_ok and word_ok
            since = None if framed_line[0] is None else self.line(tick) - framed_line[0]
            forced = lane in rejected and self.line(tick) >= rejected[lane]
            if (not good or forced) and (since is None or since < self.HOLD_LINES):
                # a lane drops its alignment: before the last lane is in, or in the line after,
                # it just hunts again; two or three lines after, it is loss of framing
                if since is not None and since >= 2:
                    loss(tick, "dropped", lane=lane)
                    continue
                if since is not None:
                    link_up = False
                    framed_line[0] = None
                    reference.clear()
                rejected.pop(lane, None)
                start_hunt(lane, word + FRAME_BITS + 1)
                continue
            if not link_up:
                heapq.heappush(heap, (word + FRAME_BITS + DECISION_TICKS, 1, lane,
                                      word + FRAME_BITS, gen))
                continue

            if lost:
                if not good:
                    self.lane_errors[lane] += 1
                    event(tick, "bad_frame", lane=lane, start=int(word))
                continue
            index = (word - reference[lane]) // FRAME_BITS
            if index < 0:
                heapq.heappush(heap, (word + FRAME_BITS + DECISION_TICKS, 1, lane,
                                      word + FRAME_BITS, gen))
                continue
            entry = pending.setdefault(index, {})
            entry[lane] = (good, tick, word)
            if not good:
                self.lane_errors[lane] += 1
                event(tick, "bad_frame", lane=lane, start=int(word), index=int(index))
                bads = [l for l, v in entry.items() if not v[0]]
                if len(bads) >= 2:
                    loss(tick, "lanes", lanes=sorted(bads), index=int(index))
                    continue
                # A frame that fails both checks is as bad as two bad frames, so a lane of
                # random bits is caught a frame earlier.
                if not crc_ok and not word_ok:
                    loss(tick, "both_checks", lane=lane, index=int(index))
                    continue
                if bad_history.get((lane, index - 1)):
                    loss(tick, "consecutive", lane=lane, index=int(index))
                    continue
                bad_history[(lane, index)] = True
            if len(entry) == LANES:
                self._release(index, entry, tick)
                del pending[index]
            heapq.heappush(heap, (word + FRAME_BITS + DECISION_TICKS, 1, lane,
                                  word + FRAME_BITS, gen))
        self.events.sort(key=lambda e: e["tick"])
        return self

    @staticmethod
    def _word_line(start):
        return (start + 3) // TICKS_PER_CYCLE

    def _outside(self, offset):
        """Lanes whose alignment word ends outside lane 0's deskew window."""
        frame_lines = FRAME_BITS // TICKS_PER_CYCLE
        skew = [(self._word_line(offset[lane]) - self._word_line(offset[0]) + frame_lines // 2)
                % frame_lines - frame_lines // 2 for lane in range(LANES)]
        return [lane for lane in range(LANES)
                if not -self.LEAD_LINES <= skew[lane] <= self.LEAD_LINES - 1]

    def _link_up(self, tick, offset, reference, event):
        """First frame and each lane's frame against it, as link_rx decides them."""
        word_line = self._word_line

        # the first frame is lane 0's whose alignment word ends at most 8 lines before this one
        start0 = offset[0]
        while word_line(start0) < self.line(tick) - self.LEAD_LINES:
            start0 += FRAME_BITS
        reference.clear()
        for lane in range(LANES):
            delta = (offset[lane] - start0 + FRAME_BITS // 2) % FRAME_BITS - FRAME_BITS // 2
            reference[lane] = start0 + delta
        event(tick, "link_in_frame", start=int(start0),
              skew=[int(reference[l] - start0) for l in range(LANES)])
        return True

    def _release(self, index, entry, tick):
        bad = np.zeros(LANES, dtype=bool)
        lane_samples = np.zeros((LANES, COLUMNS, 2), dtype=np.int64)
        ids = set()
        for lane, (good, _, word) in entry.items():
            ids.add(self.wire.frame_id[lane].get(word))
            if not good:
                bad[lane] = True
                continue
            payload = self.wire.bits[lane, word + 4: word + 316].reshape(COLUMNS, 2, 12)
            lane_samples[lane] = bits_sample(payload)
        source = ids.pop() if len(ids) == 1 else None
        start = entry[0][2]
        self.frames.append({
            "index": int(index),
            "source": source,
            "start": int(start),
            "release": int(tick),
            "bad": bad,
            "samples": periods_from_frames(lane_samples[None]),
        })
