# Gain read-back and pin checks of the automatic gain cases
import os

GAIN_MASK = 0x1FFFF
BACKOFF_BIT = 20
FULL_SCALE_CODES = ("7fff", "8000")


class Results:
    def __init__(self, log):
        self.log = log
        self.passed = 0
        self.failed = 0

    def check(self, ok, text):
        if ok:
            self.passed += 1
            self.log(f"  pass: {text}")
        else:
            self.failed += 1
            self.log(f"  FAIL: {text}")


def parse_reads(path):
    reads = []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.split()
            if len(fields) != 9 or fields[0] != "read":
                raise ValueError(f"{path} line {number}: cannot parse {line.strip()!r}")
            values = [int(v) for v in fields[1:]]
            reads.append(dict(zip(("tick", "alignment", "segment", "frame", "slot", "first",
                                   "last", "value"), values)))
    return reads


def timeline_of(meta, segment, frame):
    """Gain changes of the model's run for an alignment on this frame, or None."""
    phase = (5 * frame) % 6
    if not 0 <= frame <= 5:
        return None
    changes = meta["segments"][segment]["gain_changes"].get(str(phase))
    return [(period, gains, backoffs) for period, gains, backoffs in changes]


def states(timeline, held, slot, first, last):
    """(gain, backoff) pairs in force between datapath periods first and last. The entry at
    period 0 is the state that the image holds from before the alignment."""
    found = set()
    low = max(first, 0)
    if first < 0:
        found.add(held[slot])
    if last < 0:
        return found
    for index, (period, gains, backoffs) in enumerate(timeline):
        following = timeline[index + 1][0] if index + 1 < len(timeline) else None
        if following is not None and following <= low:
            continue
        if period > last:
            break
        found.add(held[slot] if index == 0 else (gains[slot], backoffs[slot]))
    return found


def final_state(timeline):
    _, gains, backoffs = timeline[-1]
    return [(g, b) for g, b in zip(gains, backoffs)]


def updates(timeline):
    """Periods at which the gain of some slot changes."""
    return [period for (period, gains, _), (_, previous, _) in zip(timeline[1:], timeline)
            if gains != previous]


def check_reads(meta, reads, results):
    slots = meta["gain_reads"]["slots"]
    held = [(0, 0)] * 52
    alignments = {}
    for read in reads:
        if read["alignment"] >= 0:
            alignments.setdefault(read["alignment"], (read["segment"], read["frame"]))

    # the state each alignment starts from: reset for the first, the held gains for a later one
    start_state = {}
    timelines = {}
    for alignment in sorted(alignments):
        segment, frame = alignments[alignment]
        timeline = timeline_of(meta, segment, frame)
        if timeline is None:
            results.check(False, f"alignment {alignment} on segment {segment} frame {frame} has no "
                                 "gain timeline from the model (frames 0 to 5 have one)")
            return
        timelines[alignment] = timeline
        start_state[alignment] = held
        held = final_state(timeline)

    # every read against the model's gains in force during it
    wrong = []
    for read in reads:
        alignment = read["alignment"]
        if alignment < 0:
            expected = {(0, 0)}
        elif read["last"] == -2:
            expected = set()
        else:
            expected = states(timelines[alignment], start_state[alignment], read["slot"],
                              read["first"], read["last"])
        got = (read["value"] & GAIN_MASK, (read["value"] >> BACKOFF_BIT) & 1)
        if got not in expected or read["value"] & ~(GAIN_MASK | 1 << BACKOFF_BIT):
            wrong.append((read, got, expected))
    for read, got, expected in wrong[:8]:
        results.log(f"    tick {read['tick']} slot {read['slot']} periods {read['first']} to "
                    f"{read['last']} of alignment {read['alignment']}: read gain {got[0]} backoff "
                    f"{got[1]}, model {sorted(expected)}")
    results.check(not wrong and reads, f"{len(reads)} SLOT_GAIN reads match the model's gain and "
                                       f"backoff in force ({len(wrong)} differ)")

    # each update is followed by a read of every slot before the next one
    for alignment, timeline in timelines.items():
        reads_here = [r for r in reads if r["alignment"] == alignment and r["last"] >= 0]
        if not reads_here:
            continue
        end = max(r["last"] for r in reads_here)
        points = [p for p in updates(timeline) if p <= end]
        for index, update in enumerate(points):
            following = points[index + 1] if index + 1 < len(points) else float("inf")
            seen = {r["slot"] for r in reads_here if r["first"] >= update and r["last"] < following}
            missing = sorted(set(slots) - seen)
            results.check(not missing, f"alignment {alignment}: every slot read back after the "
                                       f"update at period {update} (missing {missing})")


def check_backoff(meta, reads, results):
    expected = set(meta["expect"]["backoff_slots"])
    seen = {r["slot"] for r in reads if (r["value"] >> BACKOFF_BIT) & 1}
    model = set()
    for segment in meta["segments"]:
        for changes in segment["gain_changes"].values():
            for _, _, backoffs in changes:
                model |= {s for s, b in enumerate(backoffs) if b}
    results.check(seen == expected and model == expected,
                  f"backed off: slots {sorted(seen)} read back, {sorted(model)} in the model, "
                  f"{sorted(expected)} expected")


def check_clips(meta, pins_path, results):
    segment = meta["expect"]["no_clip_from_segment"]
    first = meta["segments"][segment]["dac0_pin_tick"]
    clipped = live = 0
    with open(pins_path) as handle:
        for tick, line in enumerate(handle):
            value = line.strip()
            if tick < first or value == "-":
                continue
            if value in FULL_SCALE_CODES:
                clipped += 1
            elif value != "0000":
                live += 1
    model = meta["segments"][segment]["clips"]["total"]
    results.check(clipped == 0 and model == 0 and live > 0,
                  f"no DAC sample at full scale from tick {first} on ({clipped} at the pins, "
                  f"{model} in the model, {live} live samples)")


def run(meta, outdir, log):
    """Checks after the simulation; returns the number that failed."""
    results = Results(log)
    reads_path = os.path.join(outdir, "gain_reads.txt")
    log("gain read-back and pin checks")
    reads = []
    if meta.get("gain_reads"):
        if not os.path.exists(reads_path):
            results.check(False, f"{reads_path} was not written")
            return results.failed + 1
        try:
            reads = parse_reads(reads_path)
        except ValueError as error:
            results.check(False, str(error))
            return results.failed
        check_reads(meta, reads, results)
    expect = meta.get("expect", {})
    if "backoff_slots" in expect:
        check_backoff(meta, reads, results)
    if "no_clip_from_segment" in expect:
        check_clips(meta, os.path.join(outdir, "pins.txt"), results)
    log(f"{results.passed} passed, {results.failed} failed (gain read-back and pin checks)")
    return results.failed if results.passed else results.failed + 1
