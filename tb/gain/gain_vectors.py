#!/usr/bin/env python3
"""Write stimulus and expected results for the slot gain testbench."""
import argparse
import os
import random
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from gain_reference import SLOTS, WORDS, Config, Period, SlotGainReference  # noqa: E402

SUPERFRAME = 32
STAGE_DELAY = ((3, 4), (5, 6))     # energy report of frame f: (period f + d, word)


def gaussian_sample(rng, rms):
    def part():
        return max(-2048, min(2047, int(round(rng.gauss(0.0, rms)))))
    return part(), part()


def full_scale_sample(rng):
    def part():
        r = rng.random()
        if r < 0.05:
            return -2048
        if r < 0.1:
            return 2047
        return rng.randint(-2048, 2047)
    return part(), part()


def slot_samples(rng, levels, full_scale=False):
    if full_scale:
        return [full_scale_sample(rng) for _ in range(SLOTS)]
    return [gaussian_sample(rng, levels[s]) if levels[s] > 0 else (0, 0) for s in range(SLOTS)]


def frame_energy(rng, loud):
    if loud:
        return rng.randint(1_000_000, 3_000_000), rng.randint(1_000_000, 3_000_000)
    return rng.randint(0, 20_000), rng.randint(0, 20_000)


def scenario_agc(rng, all_slots, slots_active=48, bl=1):
    """AGC on blocks of 1024 BL periods, a power step on two slots, feedback and a bad word."""
    if all_slots:
        enables = [True] * SLOTS
    else:
        enables = [s in (0, 5, 7, 13, 20, 33, 47, 49) for s in range(SLOTS)]
    targets = [rng.choice([0, 1, 5000, 250_000, 1_000_000, 4_000_000, (1 << 31) - 1]) if s % 11 == 3
               else rng.randint(100_000, 4_000_000) for s in range(SLOTS)]
    levels = [rng.choice([0.0, 3.0, 30.0, 100.0, 300.0, 900.0]) for _ in range(SLOTS)]
    levels[7] = 0.0
    levels[0] = 2000.0
    config = Config(bl=bl, gain_min=256, gain_max=131071, fb_budget=1000, margin=2, shift=3,
                    enables=enables, targets=targets, slots_active=slots_active)
    periods = []
    for p in range(7 * 1024 * bl + 200):
        current = list(levels)
        if p >= (3 * 1024 + 1500) * bl:
            current[5] = levels[5] * 10 + 10
            current[13] = levels[13] * 10 + 10
        window = p // 64
        loud = window % 3 == 1
        readback = None
        if p % 97 == 50 and 40 <= p % (1024 * bl) <= 1024 * bl - 24:
            readback = rng.choice([s for s in range(SLOTS) if enables[s]] + [50])
        bad_word = rng.randrange(WORDS) if p == 2 * 1024 * bl + 333 else None
        periods.append(Period(slot_samples(rng, current), bad_word=bad_word,
                              energy=frame_energy(rng, loud), readback=readback))
    return config, [periods], {}


def scenario_events(rng):
    """BL = 2, hold then realign, manual mode with staged gains and commits."""
    enables = [s % 4 != 2 for s in range(SLOTS)]
    targets = [rng.randint(10_000, 2_000_000) for _ in range(SLOTS)]
    levels = [rng.choice([10.0, 50.0, 200.0, 600.0]) for _ in range(SLOTS)]
    config = Config(bl=2, gain_min=100, gain_max=90000, fb_budget=500, margin=1, shift=2,
                    enables=enables, targets=targets)
    segments = []

    # first alignment: one update, then a hold in the second block
    periods = []
    for p in range(2 * 2048 + 1024 + 600):
        hold = 2 * 2048 + 900 <= p < 2 * 2048 + 1100
        readback = None
        if p % 89 == 40 and 40 <= p % 2048 <= 2030 and not hold:
            readback = rng.randrange(SLOTS)
        periods.append(Period(slot_samples(rng, levels), hold=hold,
                              energy=frame_energy(rng, (p // 64) % 2 == 0), readback=readback))
    segments.append(periods)

    # second alignment: manual mode for a while with host writes, then automatic again
    periods = []
    for p in range(3 * 2048 + 1400):
        manual = 1500 <= p < 3200
        writes = []
        if p == 1510:
            writes = [(s, rng.randint(0, 131071)) for s in rng.sample(range(SLOTS), SLOTS)]
        elif manual and p % 5 == 0 and 2000 <= p < 2040:
            writes = [(rng.randrange(SLOTS), rng.randint(0, 131071))]
        # staged gains need their thresholds, so a commit follows its writes by the
        # builder's 700 periods, as the configuration commit does
        commit = p in (500, 2250, 2760)
        readback = None
        if p % 71 == 30 and 40 <= p % 2048 <= 2030:
            readback = rng.randrange(SLOTS)
        periods.append(Period(slot_samples(rng, levels), manual=manual, host_writes=writes,
                              commit=commit, energy=frame_energy(rng, (p // 64) % 4 == 3),
                              readback=readback, feedback=not (3000 <= p < 3100)))
    segments.append(periods)
    return config, segments, {}


def scenario_gain(rng):
    """Random gains written by the host and full-scale samples, with backoffs."""
    enables = [True] * SLOTS
    targets = [rng.randint(1, 50_000) for _ in range(SLOTS)]
    config = Config(bl=1, gain_min=1, gain_max=131071, fb_budget=0, margin=0, shift=1,
                    enables=enables, targets=targets)
    periods = []
    for p in range(2048 + 3 * 800 + 100):
        manual = p >= 2048 + 50
        writes = []
        commit = False
        if manual and (p - 2098) % 800 == 10:
            writes = [(s, rng.choice([0, 1, 131071, rng.randint(0, 131071), rng.randint(0, 4096)]))
                      for s in rng.sample(range(SLOTS), SLOTS)]
        if manual and (p - 2098) % 800 == 760:
            commit = True
        periods.append(Period(slot_samples(rng, None, full_scale=True), manual=manual,
                              host_writes=writes, commit=commit, energy=frame_energy(rng, True)))
    return config, [periods], {}


class Stimulus:
    def __init__(self):
        self.lines = []

    def idle(self, cycles, manual=0, feedback=1):
        for _ in range(cycles):
            self.lines.append(self.blank(manual, feedback))

    @staticmethod
    def blank(manual=0, feedback=1):
        return {"valid": 0, "dp_start": 0, "hold": 0, "period_start": 0, "bad": 0, "word": 0,
                "manual": manual, "feedback": feedback, "gw": 0, "gw_slot": 0, "gw_value": 0,
                "gc": 0,
                "rb": 0, "rb_slot": 0, "e0v": 0, "e0": 0, "e1v": 0, "e1": 0,
                "samples": [(0, 0)] * 6}

    def segment(self, periods):
        """Lay out one alignment on the superframe schedule."""
        periods_total = len(periods)
        superframes = (periods_total + 2) // 3 + 1
        base = len(self.lines)
        cycles = superframes * SUPERFRAME + 8
        first = periods[0]
        lines = [self.blank(int(first.manual), int(first.feedback)) for _ in range(cycles)]

        def word_cycle(p, w):
            return SUPERFRAME * (p // 3) + 11 * (p % 3) + w

        lines[0]["dp_start"] = 1
        write_cycle = 0
        for p, period in enumerate(periods):
            start = word_cycle(p, 0)
            following = word_cycle(p + 1, 0)
            for c in range(start, following):
                lines[c]["manual"] = int(period.manual)
                lines[c]["feedback"] = int(period.feedback)
            for w in range(WORDS):
                line = lines[word_cycle(p, w)]
                line["valid"] = 1
                line["word"] = w
                line["period_start"] = int(w == 0)
                line["bad"] = int(period.bad_word == w)
                samples = []
                for v in range(6):
                    s = 6 * w + v
                    samples.append(period.samples[s] if s < SLOTS else (0, 0))
                line["samples"] = samples
            if period.hold:
                for c in range(start - 1, word_cycle(p, 8) + 1):
                    lines[c]["hold"] = 1
            end = word_cycle(p, 8)
            # staged writes may run on into later periods, since they act only at a commit
            write_cycle = max(write_cycle, end + 2)
            for slot, value in period.host_writes:
                lines[write_cycle].update(gw=1, gw_slot=slot, gw_value=value)
                write_cycle += 1
            if period.commit:
                assert write_cycle <= end + 3, "commit while writes are still running"
                lines[end + 3].update(gc=1)
            if period.readback is not None:
                lines[end + 3].update(rb=1, rb_slot=period.readback)
            for stage, (delay, w) in enumerate(STAGE_DELAY):
                if p + delay < periods_total:
                    key = "e%d" % stage
                    lines[word_cycle(p + delay, w)].update({key + "v": 1, key: period.energy[stage]})
        self.lines.extend(lines)
        return base

    def write(self, path):
        with open(path, "w") as handle:
            for line in self.lines:
                fields = [line["valid"], line["dp_start"], line["hold"], line["period_start"],
                          line["bad"], line["word"], line["manual"], line["feedback"], line["gw"],
                          line["gw_slot"], line["gw_value"], line["gc"], line["rb"], line["rb_slot"],
                          line["e0v"], line["e0"], line["e1v"], line["e1"]]
                for i, q in line["samples"]:
                    fields += [i & 0xFFF, q & 0xFFF]
                handle.write(" ".join("%x" % f for f in fields) + "\n")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("scenario", choices=["agc", "agc_all", "agc_52", "events", "gain"])
    parser.add_argument("out")
    parser.add_argument("--seed", type=int, default=1)
    args = parser.parse_args()
    rng = random.Random(args.seed)
    os.makedirs(args.out, exist_ok=True)

    if args.scenario in ("agc", "agc_all", "agc_52"):
        # AGC blocks of 1024, 3072 and 2048 periods
        bl = {"agc": 1, "agc_all": 3, "agc_52": 2}[args.scenario]
        config, segments, _ = scenario_agc(rng, args.scenario != "agc",
                                           52 if args.scenario == "agc_52" else 48, bl)
    elif args.scenario == "events":
        config, segments, _ = scenario_events(rng)
    else:
        config, segments, _ = scenario_gain(rng)

    print("gain_vectors: %s, %d segments, %d periods" %
          (args.scenario, len(segments), sum(len(s) for s in segments)))
    stimulus = Stimulus()
    stimulus.idle(20)
    for periods in segments:
        stimulus.segment(periods)
        stimulus.idle(5)
    stimulus.write(os.path.join(args.out, "stimulus.txt"))

    reference = SlotGainReference(config)
    for periods in segments:
        reference.run_segment(periods)

    with open(os.path.join(args.out, "config.txt"), "w") as handle:
        enable_bits = sum(1 << s for s in range(SLOTS) if config.enables[s])
        fb_config = (config.shift << 4) | config.margin
        for value in (config.bl, config.gain_min, config.gain_max, config.fb_budget, fb_config,
                      enable_bits):
            handle.write("%x\n" % value)
        for target in config.targets:
            handle.write("%x\n" % target)

    with open(os.path.join(args.out, "expected_output.txt"), "w") as handle:
        for word, last, odd, gains_valid, block_end, apply, xs in reference.outputs:
            fields = [word, last, odd, gains_valid, block_end, apply]
            for xi, xq in xs:
                fields += [xi & 0xFFFF, xq & 0xFFFF]
            handle.write(" ".join("%x" % f for f in fields) + "\n")

    with open(os.path.join(args.out, "expected_readback.txt"), "w") as handle:
        for slot, gain, backed_off, power in reference.readbacks:
            handle.write("%x %x %x %x\n" % (slot, gain, backed_off, power))

    with open(os.path.join(args.out, "expected_thresholds.txt"), "w") as handle:
        for hots in reference.thresholds:
            handle.write(" ".join("%x" % ((1 << 31) if h is None else h) for h in hots) + "\n")

    with open(os.path.join(args.out, "expected_end.txt"), "w") as handle:
        handle.write("%x\n" % reference.backoff_events)

    print("gain_vectors: %d output words, %d read-backs, %d updates, %d commits, "
          "%d feedback decisions, %d backoff events, %d backoffs held over an update" %
          (len(reference.outputs), len(reference.readbacks), reference.applies, reference.commits,
           reference.decisions, reference.backoff_events, reference.kept))


if __name__ == "__main__":
    main()
