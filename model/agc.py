# Power detectors, gain controller and gain feedback
import numpy as np

from .fixed import clamp, isqrt

SLOTS = 52
WINDOW = 64
BLOCK_UNIT = 1024
APPLY_DELAY = 1024
BACKOFF_DELAY = 96
BUILD_PERIODS = 700
NO_THRESHOLD = (1 << 63) - 1
DEFAULT_BL = 3


def block_periods(bl):
    """AGC block length in periods for the BLOCK_LENGTH register value BL."""
    if int(bl) not in range(1, 5):
        raise ValueError(f"BLOCK_LENGTH {bl} is outside 1 to 4")
    return BLOCK_UNIT * int(bl)


DEFAULTS = {
    "block_length": block_periods(DEFAULT_BL),
    "g_min": 256,
    "g_max": 131071,
    "margin": 2,
    "backoff_shift": 3,
    "fb_enable": True,
    "fb_budget": 0xFFFFFFFF,
    "manual": False,
}


def settings_with_defaults(settings):
    merged = dict(DEFAULTS)
    merged.update(settings or {})
    return merged


def hot_threshold(target, gain, margin):
    if gain == 0:
        return NO_THRESHOLD
    return (int(target) << (22 + margin)) // (int(gain) * int(gain))


def block_gain(target, block_sum, block_length, g_min, g_max):
    q = (1 << 40) if block_sum == 0 else ((int(target) << 16) * block_length) // int(block_sum)
    return int(clamp(isqrt(q), g_min, g_max))


def apply_instant(block, block_length):
    return (block + 1) * block_length + APPLY_DELAY


def commit_instant(request, block_length, immediate=False, manual_from=None):
    """Period at which a commit requested at period request takes effect.

    The builder finishes BUILD_PERIODS later.  In manual gain mode, and while the output is at
    zero, the commit applies then; otherwise at the first apply instant whose block ended at or
    after that.  manual_from is the first period in manual gain mode after CONTROL switched it
    from automatic.  A commit still waiting for its block end or its update then applies at
    manual_from, or when the builder finishes if that is later.
    """
    ready = request + BUILD_PERIODS
    if immediate:
        return ready
    block = max(0, -(-ready // block_length) - 1)
    block_end = (block + 1) * block_length
    instant = apply_instant(block, block_length)
    if manual_from is not None:
        if manual_from <= block_end:
            return max(ready, manual_from)

        # The block end and the update reach the commit control in mid-period, so a mode
        # change in the period after either can meet the commit on both sides of it.
        for edge, name in ((block_end, "block end"), (instant, "update")):
            if manual_from == edge + 1:
                raise ValueError(f"manual gain mode from period {manual_from}, right after the "
                                 f"commit's {name} at {edge}: the cycle decides the switch")
        if manual_from <= instant:
            return manual_from
    return instant


class SlotConfig:
    """Shadow values that one commit puts in force: map, enables, targets, manual gains and
    stage thresholds (None keeps the values in force)."""

    def __init__(self, enables, slot_map, targets, gains=None, thresholds=None):
        self.enables = np.asarray(enables, dtype=bool).copy()
        self.slot_map = np.asarray(slot_map, dtype=np.int64).copy()
        self.targets = np.asarray(targets, dtype=np.int64).copy()
        self.gains = None if gains is None else np.asarray(gains, dtype=np.int64).copy()
        self.thresholds = None if thresholds is None else tuple(int(t) for t in thresholds)


class GainControl:
    """Slot gains per period for one alignment of the link.

    Periods are counted from the datapath's period 0.  The caller asks for gains in period
    order and must report every window's cancellation energy before the gains of that window's
    backoff period are asked for, so a late decision raises instead of being lost.
    """

    def __init__(self, settings, config_schedule, gains=None, hot=None, backoff=None):
        self.settings = settings_with_defaults(settings)
        self.manual_from = self.settings.get("manual_from")
        self.block_length = int(self.settings["block_length"])
        if self.block_length not in [block_periods(bl) for bl in range(1, 5)]:
            raise ValueError(f"AGC block of {self.block_length} periods is not 1024 BL")
        self.schedule = sorted(config_schedule, key=lambda item: item[0])
        if self.schedule[0][0] != 0:
            raise ValueError("the configuration schedule must start at period 0")

        first = self.config_at(0)
        if gains is None and self.settings["manual"]:
            gains = first.gains if first.gains is not None else self.settings.get("gains")
        self.gain = np.zeros(SLOTS, dtype=np.int64) if gains is None else \
            np.asarray(gains, dtype=np.int64).copy()
        if hot is None:
            hot = [hot_threshold(first.targets[s], self.gain[s], self.settings["margin"])
                   for s in range(SLOTS)]
        self.hot = np.asarray(hot, dtype=np.int64).copy()
        self.backoff = np.zeros(SLOTS, dtype=bool) if backoff is None else \
            np.asarray(backoff, dtype=bool).copy()

        # accumulators and schedules
        self.block_sum = np.zeros(SLOTS, dtype=np.int64)
        self.block_usable = True
        self.block = 0
        self.short_sum = {}
        self.updates = []
        self.horizon = 0
        self.accumulated = 0

        # records
        self.update_log = []
        self.backoff_log = []
        self.window_log = []

        # manual gains and targets committed later take effect with their configuration
        if self.settings["manual"]:
            for start, config in self.schedule[1:]:
                self._schedule(start, ("manual", config))

    def config_at(self, period):
        current = self.schedule[0][1]
        for start, config in self.schedule:
            if start <= period:
                current = config
        return current

    # power detectors and block updates
    def accumulate(self, first, samples, bad=None, lost=None):
        if first != self.accumulated:
            raise ValueError(f"power detector fed period {first}, expected {self.accumulated}")
        samples = np.asarray(samples, dtype=np.int64)
        count = samples.shape[0]
        energy = samples[..., 0] ** 2 + samples[..., 1] ** 2
        bad = np.zeros(count, dtype=bool) if bad is None else np.asarray(bad, dtype=bool)
        lost = np.zeros(count, dtype=bool) if lost is None else np.asarray(lost, dtype=bool)
        energy = np.where(lost[:, None], 0, energy)

        # short sums per window
        periods = first + np.arange(count)
        windows = periods // WINDOW
        for w in np.unique(windows):
            part = energy[windows == w].sum(axis=0)
            self.short_sum[int(w)] = self.short_sum.get(int(w), 0) + part

        # block sums, one update per block end
        offset = 0
        while offset < count:
            block_end = (self.block + 1) * self.block_length
            take = min(count - offset, block_end - (first + offset))
            self.block_sum += energy[offset: offset + take].sum(axis=0)
            if np.any(bad[offset: offset + take]) or np.any(lost[offset: offset + take]):
                self.block_usable = False
            offset += take
            if first + offset == block_end:
                self._end_block()
        self.accumulated = first + count

        # drop every gain update still pending when the link is lost
        if lost.any():
            loss = first + int(np.argmax(lost))
            self.updates = [(period, action) for period, action in self.updates
                            if not (action[0] == "update" and period > loss >= action[4])]

    def _end_block(self):
        instant = apply_instant(self.block, self.block_length)
        if self.settings["manual"]:
            self._schedule(instant, ("release",))
        elif self._manual_at(instant):
            # Manual gain mode drops an update that is still pending and makes none of its own,
            # but the backoffs are released at every instant as in manual mode.
            self._schedule(instant, ("release",))
            self.update_log.append({"block": self.block, "period": instant, "skipped": True,
                                    "manual": True})
        elif self.block_usable:
            config = self.config_at(instant)
            gain = self.gain.copy()
            hot = self.hot.copy()
            for s in range(SLOTS):
                if not config.enables[s]:
                    continue
                gain[s] = block_gain(config.targets[s], self.block_sum[s], self.block_length,
                                     self.settings["g_min"], self.settings["g_max"])
                hot[s] = hot_threshold(config.targets[s], gain[s], self.settings["margin"])

            # Keep the backoff of a slot whose block sum is still above its new hot threshold
            # scaled to the block (A_s > H_s N_b / 64). A slot held hot at g_min would otherwise
            # run unattenuated until the next feedback decision of every block and clip the output.
            keep = self._held(hot, self.block_sum)
            self._schedule(instant, ("update", gain, hot, keep,
                                     (self.block + 1) * self.block_length,
                                     config.enables.copy(), self.block_sum.copy()))
            self.update_log.append({"block": self.block, "period": instant,
                                    "sum": self.block_sum.copy(), "gain": gain.copy()})
        else:
            self.update_log.append({"block": self.block, "period": instant, "skipped": True})
        self.block += 1
        self.block_sum = np.zeros(SLOTS, dtype=np.int64)
        self.block_usable = True

    def _manual_at(self, period):
        return self.manual_from is not None and period >= self.manual_from

    def _held(self, hot, block_sum):
        limited = hot != NO_THRESHOLD
        scaled = np.where(limited, hot, 0) * (self.block_length // WINDOW)
        return limited & (block_sum > scaled)

    def _merge(self, data):
        """Gains, thresholds and kept backoffs of an update at its instant. A disabled slot
        keeps the gain and threshold in force then, which with BL = 1 includes the update of
        the block before, applied in the same period as this block's end."""
        gain, hot, keep, _, updated, block_sum = data
        gain = np.where(updated, gain, self.gain)
        hot = np.where(updated, hot, self.hot)
        keep = np.where(updated, keep, self._held(hot, block_sum))
        return gain, hot, keep

    def _schedule(self, period, action):
        if period < self.horizon:
            raise RuntimeError(f"gain change for period {period} after gains up to "
                               f"{self.horizon} were used")
        self.updates.append((period, action))
        self.updates.sort(key=lambda item: item[0])

    # gain feedback
    def feedback(self, window, energy):
        """Decide the backoff for window w from its cancellation energy E_w."""
        start = window * WINDOW + BACKOFF_DELAY
        settings = self.settings
        over = (int(energy) >> 16) > int(settings["fb_budget"])
        record = {"window": window, "energy": int(energy), "over": bool(over), "slots": []}
        if over and settings["fb_enable"]:
            short = self.short_sum.get(window)
            if short is None or self.accumulated < (window + 1) * WINDOW:
                raise RuntimeError(f"short sums of window {window} are not complete")

            # the thresholds in force when the backoff would start
            hot = self._hot_at(start)
            config = self.config_at(start)
            slots = [s for s in range(SLOTS)
                     if config.enables[s] and int(short[s]) > int(hot[s])]
            record["slots"] = slots
            if slots:
                self._schedule(start, ("backoff", slots))
        self.window_log.append(record)
        self.short_sum.pop(window - 2, None)

    def _manual_hot(self, config, gain):
        return np.array([hot_threshold(config.targets[s], gain[s], self.settings["margin"])
                         for s in range(SLOTS)], dtype=np.int64)

    def _hot_at(self, period):
        hot = self.hot
        gain = self.gain
        for at, (kind, *data) in self.updates:
            if at > period:
                break
            if kind == "update":
                updated = data[4]
                gain, hot = np.where(updated, data[0], gain), np.where(updated, data[1], hot)
            elif kind == "manual":
                config = data[0]
                gain = config.gains if config.gains is not None else gain
                hot = self._manual_hot(config, gain)
        return hot

    # gains per period
    def gains(self, first, count):
        """Effective gains g >> b for periods first .. first + count - 1, shape (count, 52)."""
        if first != self.horizon:
            raise ValueError(f"gains asked for period {first}, expected {self.horizon}")
        result = np.empty((count, SLOTS), dtype=np.int64)
        shift = int(self.settings["backoff_shift"])
        position = 0
        while position < count:
            period = first + position
            while self.updates and self.updates[0][0] <= period:
                at, (kind, *data) = self.updates.pop(0)
                if kind in ("update", "release"):
                    keep = np.zeros(SLOTS, dtype=bool)
                    if kind == "update":
                        self.gain, self.hot, keep = self._merge(data)
                    released = np.flatnonzero(self.backoff & ~keep).tolist()
                    self.backoff &= keep
                    if released:
                        self.backoff_log.append({"period": at, "release": released})
                elif kind == "manual":
                    config = data[0]
                    if config.gains is not None:
                        self.gain = config.gains.copy()
                    self.hot = self._manual_hot(config, self.gain)
                else:
                    started = [s for s in data[0] if not self.backoff[s]]
                    self.backoff[data[0]] = True
                    self.backoff_log.append({"period": at, "start": started})
            following = self.updates[0][0] if self.updates else first + count
            stop = min(first + count, max(following, period + 1))
            result[position: stop - first] = np.where(self.backoff, self.gain >> shift, self.gain)
            position = stop - first
        self.horizon = first + count
        return result

    def backoff_events(self):
        return sum(len(entry.get("start", [])) for entry in self.backoff_log)

    def held_state(self):
        """Gains, thresholds and backoff that a loss of the link holds."""
        return self.gain.copy(), self.hot.copy(), self.backoff.copy()
