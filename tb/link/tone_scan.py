#!/usr/bin/env python3
# Tone scan of the lane alignment
import argparse
import multiprocessing
import os
import sys

import numpy as np

HERE = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, HERE)
sys.path.insert(0, os.path.join(HERE, "..", ".."))

from model import link  # noqa: E402

FRAME_BITS = link.FRAME_BITS
# 400 periods of every tone at k / 400 cycles per sample, and four frames for the last framing
SCAN_FRAMES = 84
MODEL_FRAMES = 48
# frames that a false link-up must last to count as persistent
HOLD_FRAMES = 32
NARROW_CYCLES = (0.1, 0.3, 0.05, 0.025, 0.0125)
RULE_PATTERNS = {"eight": (0, 0, 0, 1, 1, 1, 0, 1), "alternating": (0, 1)}


def use_rule(rule):
    """Put the rule's pattern into the models, with its runs of three and its pairs."""
    if rule not in RULE_PATTERNS:
        return
    pattern = RULE_PATTERNS[rule]
    size = len(pattern)
    runs = [tuple(pattern[(place + k) % size] for k in (-2, -1, 0)) for place in range(size)]
    link.ALIGN_PATTERN = np.array(pattern, dtype=np.uint8)
    link.PATTERN_PLACE = {run: place for place, run in enumerate(runs)}
    link.PATTERN_PAIRS = {run[1:] for run in runs}
    if len(link.PATTERN_PLACE) != size:
        raise ValueError("a run of three words occurs twice in the %s pattern" % rule)


def tone_stream(slot, amplitude, cycles, frames):
    """Lane streams of a tone in one slot, in the tone_slots form of the stimulus, others zero."""
    periods = np.zeros((frames * link.PERIODS_PER_FRAME, link.SLOTS, 2), dtype=np.int64)
    angle = 2 * np.pi * float(cycles) * np.arange(periods.shape[0])
    periods[:, slot, 0] = np.round(float(amplitude) * np.cos(angle))
    periods[:, slot, 1] = np.round(float(amplitude) * np.sin(angle))
    return link.transmit(periods)


def slot_lanes(slot):
    return sorted({int(lane) for lane in np.nonzero(link.LANE_SLOT == slot)[0]})


def word_codes(bits):
    """Alignment word by start bit, 0 for 1101, 1 for 0010 and -1 for neither."""
    value = (bits[:-3] << 3) | (bits[1:-2] << 2) | (bits[2:-1] << 1) | bits[3:]
    return np.where(value == 0b1101, 0, np.where(value == 0b0010, 1, -1))


def fourth_words():
    """Fourth word that the pattern gives after a run of three, by the run as 4 w1 + 2 w2 + w3,
    and -2 for three words that are no run of the pattern."""
    table = np.full(8, -2)
    size = len(link.ALIGN_PATTERN)
    for (first, second, third), place in link.PATTERN_PLACE.items():
        table[4 * first + 2 * second + third] = link.ALIGN_PATTERN[(place + 1) % size]
    return table


def false_framings(stream, lanes):
    """Every start off the frame grid at which a lane would come into frame, whatever bit the
    hunt began at: a take of two words that follow each other in the pattern, a third that makes
    a run of the pattern with them, a fourth as the pattern gives, and a correct CRC in the
    frames that start with the second and the third word."""
    table = fourth_words()
    found = []
    for lane in lanes:
        words = word_codes(stream[lane])
        starts = np.arange(words.size - 3 * FRAME_BITS)
        w1, w2, w3, w4 = (words[starts + k * FRAME_BITS] for k in range(4))

        # take and run check
        taken = np.zeros(starts.size, dtype=bool)
        for first, second in link.PATTERN_PAIRS:
            taken |= (w1 == first) & (w2 == second)
        valid = taken & (w3 >= 0) & (starts % FRAME_BITS != 0)
        index = np.where(valid, 4 * w1 + 2 * w2 + w3, 0)

        # words from the place in the pattern, then the CRCs
        candidates = starts[valid & (w4 == table[index])]
        for start in candidates.tolist():
            frames = [stream[lane, start + k * FRAME_BITS: start + (k + 1) * FRAME_BITS]
                      for k in (1, 2)]
            if all(frame.size == FRAME_BITS and
                   np.array_equal(link.crc4(frame[4:316]), frame[316:320]) for frame in frames):
                found.append((lane, start))
    return found


def hunt_starts(count):
    """One start in each of the first count frames, at a different bit of each."""
    return [frame * FRAME_BITS + 1 + (frame * 40) % FRAME_BITS for frame in range(count)]


def false_link_ups(events, start):
    """Ticks of the link-ups with a lane off its alignment words."""
    return [e["tick"] for e in events if e["kind"] == "link_in_frame" and any(
        (e["start"] + skew + start) % FRAME_BITS for skew in e["skew"])]


def model_run(stream, slot, amplitude, cycles, start, frames):
    if stream.shape[1] < start + frames * FRAME_BITS:
        stream = tone_stream(slot, amplitude, cycles, start // FRAME_BITS + frames + 1)
    piece = stream[:, start: start + frames * FRAME_BITS]
    wire = link.Wire(piece.shape[1])
    wire.place(piece, 0, [0] * link.LANES, 0)
    return link.Receiver(wire).run().events


def model_takes(stream, slot, amplitude, cycles, starts):
    """Receiver model runs from each hunt start: false lane takes, false link-ups, lanes that
    never came into frame, and how each false link-up ended, as (frames to the loss, reason)
    or None when the link stayed up for HOLD_FRAMES."""
    takes, ups, missing, ends = 0, 0, 0, []
    for start in starts:
        events = model_run(stream, slot, amplitude, cycles, start, MODEL_FRAMES)
        in_frame = [e for e in events if e["kind"] == "lane_in_frame"]
        takes += sum(1 for e in in_frame if (e["start"] + start) % FRAME_BITS)
        missing += link.LANES - len({e["lane"] for e in in_frame})
        linked = false_link_ups(events, start)
        if not linked:
            continue

        # run on past the first false link-up to see whether the link stays up on it
        ups += 1
        up = linked[0]
        longer = model_run(stream, slot, amplitude, cycles, start, up // FRAME_BITS + HOLD_FRAMES + 1)
        losses = [e for e in longer if e["kind"] == "loss" and e["tick"] > up]
        if losses:
            ends.append(((losses[0]["tick"] - up) / FRAME_BITS, losses[0]["reason"]))
        else:
            ends.append(None)
    return takes, ups, missing, ends


def scan_tone(job):
    slot, cycles, amplitudes, starts = job
    rows = []
    for amplitude in amplitudes:
        stream = tone_stream(slot, amplitude, cycles, SCAN_FRAMES)
        framings = false_framings(stream, slot_lanes(slot))
        pair_starts = starts
        if starts is None:
            # wide form: one run from the first false framing's own start
            pair_starts = [start for _, start in framings[:1]]
        model = model_takes(stream, slot, amplitude, cycles, pair_starts)
        rows.append((slot, cycles, amplitude, len(framings), framings[:1]) + model)
    return rows


def main():
    parser = argparse.ArgumentParser(description="scan single tones for payload framings that "
                                                 "come into frame")
    parser.add_argument("--rule", choices=("pattern", "eight", "alternating"), default="pattern",
                        help="pattern: the four-frame pattern; eight: the eight-frame pattern "
                             "1101 1101 1101 0010 0010 0010 1101 0010; alternating: each word "
                             "the complement of the one before")
    parser.add_argument("--form", choices=("narrow", "wide"), default="narrow",
                        help="narrow: 0.1, 0.3, 0.05, 0.025 and 0.0125 cycles per sample, with "
                             "receiver model runs from every hunt start; wide: every multiple of "
                             "1/400 cycles per sample, with one model run from each pair's first "
                             "false framing")
    parser.add_argument("--slots", default="32", help="tone slots, comma separated")
    parser.add_argument("--amplitude-step", type=int, default=1)
    parser.add_argument("--amplitudes", help="amplitudes, comma separated, instead of the steps")
    parser.add_argument("--hunts", type=int, default=8, help="receiver model runs per pair")
    parser.add_argument("--jobs", type=int, default=max(1, (os.cpu_count() or 2) - 2))
    args = parser.parse_args()
    use_rule(args.rule)

    # tone grid
    amplitudes = list(range(1, 2048, args.amplitude_step))
    if args.amplitudes:
        amplitudes = [int(amplitude) for amplitude in args.amplitudes.split(",")]
    if args.form == "narrow":
        cycles = list(NARROW_CYCLES)
        starts = hunt_starts(args.hunts)
    else:
        cycles = sorted(set([k / 400 for k in range(400)] + list(NARROW_CYCLES)))
        starts = None
    slots = [int(slot) for slot in args.slots.split(",")]
    split = min(16 if starts else 2, len(amplitudes))
    jobs = [(slot, c, amplitudes[i::split], starts) for slot in slots for c in cycles
            for i in range(split)]
    print("tone scan, %s rule: slots %s, %d frequencies, %d amplitudes, %s"
          % (args.rule, slots, len(cycles), len(amplitudes),
             "%d model runs per pair" % len(starts) if starts else
             "one model run per pair with a false framing"), flush=True)

    # scan
    pairs = framed = taken = linked = missing = 0
    hits = []
    ends = []
    with multiprocessing.Pool(args.jobs, initializer=use_rule, initargs=(args.rule,)) as pool:
        for done, rows in enumerate(pool.imap_unordered(scan_tone, jobs), 1):
            for slot, c, amplitude, framings, first, takes, ups, lost, pair_ends in rows:
                pairs += 1
                missing += lost > 0
                ends += [(slot, c, amplitude, end) for end in pair_ends]
                if framings or takes or ups:
                    framed += framings > 0
                    taken += takes > 0
                    linked += ups > 0
                    hits.append((slot, c, amplitude, framings, first, takes, ups))
            if done % max(1, len(jobs) // 20) == 0 or done == len(jobs):
                print("  %d of %d groups, %d pairs, %d with a false framing or take" %
                      (done, len(jobs), pairs, len(hits)), flush=True)

    # report by tone
    by_tone = {}
    for slot, c, amplitude, framings, first, takes, ups in hits:
        entry = by_tone.setdefault((slot, c), [0, 0, 0, amplitude])
        entry[0] += framings > 0
        entry[1] += takes > 0
        entry[2] += ups > 0
    ranked = sorted(by_tone.items(), key=lambda item: -item[1][0])
    for (slot, c), (framed_pairs, taken_pairs, linked_pairs, amplitude) in ranked[:30]:
        print("  slot %d, %.4f cycles per sample: %d amplitudes with a false framing (e.g. %d), "
              "%d with a false take, %d with a false link-up"
              % (slot, c, framed_pairs, amplitude, taken_pairs, linked_pairs))
    if len(ranked) > 30:
        print("  and %d more tones" % (len(ranked) - 30))

    # tones whose samples repeat after 1, 2 or 4 frames, at multiples of 0.05 cycles per sample
    periodic = [hit for hit in hits if round(hit[1] * 400) % 20 == 0 and hit[3] + hit[5] > 0]
    print("%d pairs at a tone of period 1, 2 or 4 frames with a false framing or take"
          % len(periodic))

    # how each false link-up ended
    persistent = [end for end in ends if end[3] is None]
    for slot, c, amplitude, end in ends:
        if end is None:
            print("  persistent: slot %d, %.4f cycles per sample, amplitude %d, up for %d frames"
                  % (slot, c, amplitude, HOLD_FRAMES))
    reasons = {}
    for slot, c, amplitude, end in ends:
        if end is not None:
            reasons.setdefault(end[1], []).append(end[0])
    for reason, frames in sorted(reasons.items()):
        print("  transient, loss (%s): %d link-ups, %.1f to %.1f frames after the link-up"
              % (reason, len(frames), min(frames), max(frames)))
    print("%d pairs: %d with a false framing, %d with a false take in the model runs, %d with a "
          "false link-up (%d false link-ups, %d persistent for %d frames, %d ended in a loss), "
          "%d with a lane that never came into frame"
          % (pairs, framed, taken, linked, len(ends), len(persistent), HOLD_FRAMES,
             len(ends) - len(persistent), missing))
    failed = persistent or missing or periodic
    print("tone scan %s" % ("FAILED" if failed else "passed"), flush=True)
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
