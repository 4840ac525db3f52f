"""Slot gain reference, period by period, written from the datapath arithmetic."""
import math

SLOTS = 52
WORDS = 9
WORD_SAMPLES = 6
WINDOW = 64
APPLY_DELAY = 1024
HOT_LIMIT = (1 << 30) - 1


def R(x, s):
    return (x + (1 << (s - 1))) >> s


def SAT(x, w):
    limit = (1 << (w - 1)) - 1
    return max(-limit, min(limit, x))


def clamp(x, low, high):
    return max(low, min(high, x))


def gain_apply(i, q, g_eff):
    return SAT(R(i * g_eff, 8), 16), SAT(R(q * g_eff, 8), 16)


def hot_limit(target, gain, margin):
    """Hot threshold held to 30 bits, which no short sum (at most 2**29) exceeds."""
    if gain == 0:
        return HOT_LIMIT
    return min((target << (22 + margin)) // (gain * gain), HOT_LIMIT)


def controller(target, block_sum, block_len, margin, gain_min, gain_max):
    """New gain and hot threshold of one slot."""
    if block_sum == 0:
        q = 1 << 40
    else:
        q = ((target << 16) * block_len) // block_sum
    g = clamp(math.isqrt(q), gain_min, gain_max)
    return g, hot_limit(target, g, margin)


class Config:
    def __init__(self, bl=1, gain_min=256, gain_max=131071, fb_budget=0, margin=2, shift=3,
                 enables=None, targets=None, slots_active=48):
        self.bl = bl
        self.gain_min = gain_min
        self.gain_max = gain_max
        self.fb_budget = fb_budget
        self.margin = margin
        self.shift = shift
        self.slots_active = slots_active
        self.enables = list(enables) if enables is not None else [True] * SLOTS
        self.targets = list(targets) if targets is not None else [0] * SLOTS

    def enabled(self, s):
        return self.enables[s] and s < self.slots_active


class Period:
    """What happens in one slot period, as the stimulus lays it out."""

    def __init__(self, samples, bad_word=None, hold=False, manual=False, feedback=True,
                 host_writes=(), commit=False, readback=None, energy=(0, 0)):
        self.samples = list(samples)    # list of 52 (i, q)
        self.bad_word = bad_word        # word released as zeros with its bad flag set
        self.bad = bad_word is not None
        if self.bad:
            for s in range(6 * bad_word, min(6 * bad_word + 6, SLOTS)):
                self.samples[s] = (0, 0)
        self.hold = hold
        self.manual = manual
        self.feedback = feedback
        self.host_writes = list(host_writes)   # (slot, value) staged after the period
        self.commit = commit            # staged gains committed after the period
        self.readback = readback        # slot read back after the period
        self.energy = energy            # c*c sums of composite frame P from stages 1 and 2


class SlotGainReference:
    """State across segments: gains, thresholds and backoffs survive a realignment."""

    def __init__(self, config):
        self.c = config
        self.gain = [0] * SLOTS
        self.hot = [HOT_LIMIT] * SLOTS
        self.zero = [True] * SLOTS
        self.manual_valid = False
        self.backoff = [False] * SLOTS
        self.backoff_events = 0
        self.effective = []      # per period: the 52 gains g >> b in force
        self.outputs = []        # per word: (word, last, odd, gains_valid, block_end, apply, [(xi, xq)] * 6)
        self.readbacks = []      # (slot, gain, backed_off, power)
        self.thresholds = []     # at every instant: the 52 thresholds in force, None if unset
        self.applies = 0
        self.decisions = 0
        self.commits = 0
        self.kept = 0
        self.staged = {}

    def run_segment(self, periods):
        """One alignment: periods 0, 1, ... from a dp_start."""
        c = self.c
        block_len = 1024 * c.bl
        fresh = [False] * SLOTS
        applied = False
        # a realignment in automatic gain mode mutes every slot until its first gain of it
        mute = [bool(periods) and not periods[0].manual] * SLOTS
        block_sum = [0] * SLOTS
        short_sum = [0] * SLOTS
        block_spoilt = False
        done_power = None            # block sums of the last usable block
        pending = None               # (apply period, gains, hots, slots)
        instants = set()             # periods that end 1024 periods after a block
        commit_armed = False
        short_done = {}              # window -> short sums
        hold_in_window = {}
        energy = {}
        decisions = {}               # period -> set of slots to back off

        for p, period in enumerate(periods):
            # gains in force for this period
            if not period.manual:
                self.manual_valid = False
            gains_valid = applied and all(fresh[s] or not c.enabled(s) for s in range(SLOTS))
            if period.manual:
                gains_valid = self.manual_valid
            self.effective.append([0 if self.zero[s] or mute[s] else
                                   self.gain[s] >> (c.shift if self.backoff[s] else 0)
                                   for s in range(SLOTS)])
            for w in range(WORDS):
                xs = []
                for v in range(WORD_SAMPLES):
                    s = 6 * w + v
                    if s >= SLOTS or self.zero[s] or mute[s]:
                        g_eff = 0
                    else:
                        g_eff = self.gain[s] >> (c.shift if self.backoff[s] else 0)
                    i, q = period.samples[s] if s < SLOTS else (0, 0)
                    xs.append(gain_apply(i, q, g_eff))
                block_end = int(w == 8 and p % block_len == block_len - 1)
                apply = int(w == 8 and p in instants)
                self.outputs.append((w, int(w == 8), p & 1, int(gains_valid), block_end, apply, xs))

            # power
            window = p // WINDOW
            if period.hold:
                hold_in_window[window] = True
            if p % WINDOW == 0:
                short_sum = [0] * SLOTS
            if p % block_len == 0:
                block_sum = [0] * SLOTS
                block_spoilt = False
            if not period.hold:
                # a lost period adds nothing
                for s in range(SLOTS):
                    i, q = period.samples[s]
                    short_sum[s] += i * i + q * q
                    block_sum[s] += i * i + q * q
            if period.bad or period.hold:
                block_spoilt = True
            e1, e2 = period.energy
            energy[window] = energy.get(window, 0) + e1 + e2

            # a pending update is lost on hold or manual mode
            if pending is not None and (period.hold or period.manual):
                pending = None

            # end of window
            if p % WINDOW == WINDOW - 1:
                short_done[window] = list(short_sum)

            # staged manual gains and their thresholds switch at the next period end
            if commit_armed:
                commit_armed = False
                if period.manual:
                    for s, value in self.staged.items():
                        self.gain[s] = value
                        self.zero[s] = False
                        mute[s] = False
                        self.hot[s] = hot_limit(c.targets[s], value, c.margin)
                    self.staged = {}
                    self.commits += 1
                    self.manual_valid = True

            # apply at the end of period E + 1024, in force from E + 1025; in manual
            # gain mode every backoff is released there instead
            if pending is not None and pending[0] == p:
                _, gains, hots, slots, keep = pending
                for s, g, h in zip(slots, gains, hots):
                    self.gain[s] = g
                    self.hot[s] = h
                    self.zero[s] = False
                    mute[s] = False
                    fresh[s] = True
                self.kept += sum(1 for b, k in zip(self.backoff, keep) if b and k)
                self.backoff = [b and k for b, k in zip(self.backoff, keep)]
                applied = True
                pending = None
                self.applies += 1
            elif p in instants and period.manual and not period.hold:
                self.backoff = [False] * SLOTS
            if p in instants:
                self.thresholds.append([None if self.zero[s] else self.hot[s]
                                        for s in range(SLOTS)])

            # end of block
            if p % block_len == block_len - 1:
                instants.add(p + APPLY_DELAY)
                usable = not block_spoilt
                if usable:
                    done_power = list(block_sum)
                    if not period.manual:
                        gains, hots, slots = [], [], []
                        keep = []
                        for s in range(SLOTS):
                            hot = self.hot[s]
                            if c.enabled(s):
                                g, hot = controller(c.targets[s], block_sum[s], block_len,
                                                    c.margin, c.gain_min, c.gain_max)
                                slots.append(s)
                                gains.append(g)
                                hots.append(hot)
                            # the backoff hold, for disabled slots too
                            keep.append(block_sum[s] > hot * (block_len // WINDOW))
                        pending = (p + APPLY_DELAY, gains, hots, slots, keep)

            # feedback decision for window w at the end of period 64 w + 95
            if p % WINDOW == 31 and p >= WINDOW:
                w = window - 1
                usable = not hold_in_window.get(w) and not hold_in_window.get(window)
                if usable and period.feedback:
                    if (energy.get(w, 0) >> 16) > c.fb_budget:
                        self.decisions += 1
                        for s in range(SLOTS):
                            if c.enabled(s) and not self.zero[s] and short_done[w][s] > self.hot[s]:
                                if not self.backoff[s]:
                                    self.backoff_events += 1
                                self.backoff[s] = True

            # host writes after the period are staged in manual mode
            for s, value in period.host_writes:
                if period.manual:
                    self.staged[s] = value
            if period.commit:
                commit_armed = True

            if period.readback is not None:
                s = period.readback
                gain = 0 if self.zero[s] else self.gain[s]
                power = done_power[s] >> 4 if done_power is not None else 0
                self.readbacks.append((s, gain, int(self.backoff[s]), power))
