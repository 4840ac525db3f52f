# Gain controller, feedback and commit timing
import numpy as np
import pytest

from model import agc
from model.agc import GainControl, SlotConfig

SLOTS = 52


def config(targets, enables=None):
    targets = np.asarray(targets, dtype=np.int64)
    enables = np.ones(SLOTS, dtype=bool) if enables is None else np.asarray(enables, dtype=bool)
    return SlotConfig(enables, np.arange(SLOTS) % 52 - 26, targets)


def steady(periods, levels):
    """Constant I per slot and Q = 0, so e = I * I every period."""
    samples = np.zeros((periods, SLOTS, 2), dtype=np.int64)
    samples[:, :, 0] = np.asarray(levels, dtype=np.int64)
    return samples


def test_block_gain_known_answers():
    # q = ((T << 16) N_b) // A, g = clamp(isqrt(q), g_min, g_max)
    assert agc.block_gain(160000, 1024 * 10000, 1024, 256, 131071) == 1024
    assert agc.block_gain(160001, 1024 * 10000, 1024, 256, 131071) == 1024
    assert agc.block_gain(1000, 1024 * 10000, 1024, 256, 131071) == 256         # isqrt 80, clamped up
    assert agc.block_gain(1000, 0, 3072, 256, 131071) == 131071                  # A = 0 gives 2**40
    assert agc.block_gain(1000, 0, 3072, 256, 2 ** 21) == 2 ** 20
    assert agc.block_gain(2 ** 30, 1, 4096, 0, 2 ** 40) == 2 ** 29                 # isqrt(2**58)


def test_hot_threshold():
    assert agc.hot_threshold(160000, 1024, 2) == (160000 << 24) // (1024 * 1024)
    assert agc.hot_threshold(160000, 1024, 0) == (160000 << 22) // (1024 * 1024)
    assert agc.hot_threshold(5, 0, 2) == agc.NO_THRESHOLD


def test_block_length_register():
    assert [agc.block_periods(bl) for bl in (1, 2, 3, 4)] == [1024, 2048, 3072, 4096]
    for bad in (0, 5):
        with pytest.raises(ValueError):
            agc.block_periods(bad)


@pytest.mark.parametrize("request_period, immediate, expected", [
    (0, False, 4096), (2372, False, 4096), (2373, False, 7168), (5444, False, 7168),
    (5445, False, 10240), (100, True, 800),
])
def test_commit_instant(request_period, immediate, expected):
    assert agc.commit_instant(request_period, 3072, immediate) == expected


@pytest.mark.parametrize("request_period, manual_from, expected", [
    (100, 500, 800), (100, 2000, 2000), (100, 3072, 3072), (2372, 3000, 3072),
    (2372, 3072, 3072), (2373, 3074, 3074), (2373, 6144, 6144), (100, 3074, 3074),
    (100, 4096, 4096), (100, 4098, 4096), (100, 9000, 4096),
])
def test_commit_instant_after_change_to_manual(request_period, manual_from, expected):
    # a commit waiting for its block end or update switches with the mode, not before its build ends
    assert agc.commit_instant(request_period, 3072, False, manual_from) == expected


@pytest.mark.parametrize("manual_from", [3073, 4097])
def test_commit_instant_mode_change_after_block_end_or_update_is_refused(manual_from):
    with pytest.raises(ValueError):
        agc.commit_instant(100, 3072, False, manual_from)


def test_apply_period_and_first_gain():
    targets = np.zeros(SLOTS, dtype=np.int64)
    targets[0] = 160000
    targets[1] = 1000
    levels = np.zeros(SLOTS, dtype=np.int64)
    levels[0] = 100
    levels[1] = 100
    control = GainControl({"block_length": 1024}, [(0, config(targets))])
    control.accumulate(0, steady(3200, levels))
    gains = control.gains(0, 3200)
    assert not gains[:2048].any()
    assert gains[2048, 0] == 1024 and gains[2048, 1] == 256
    assert gains[2048, 2] == 131071                           # enabled with A = 0
    assert (gains[2048:3072] == gains[2048]).all()
    assert gains[3072, 0] == 1024


def test_bad_and_lost_blocks_are_skipped():
    targets = np.full(SLOTS, 160000, dtype=np.int64)
    levels = np.full(SLOTS, 100, dtype=np.int64)
    for kind in ("bad", "lost"):
        control = GainControl({"block_length": 1024}, [(0, config(targets))])
        flags = np.zeros(2048, dtype=bool)
        flags[700] = True
        if kind == "bad":
            control.accumulate(0, steady(2048, levels), bad=flags)
        else:
            control.accumulate(0, steady(2048, levels), lost=flags)
        gains = control.gains(0, 3100)
        assert not gains[:3072].any(), kind
        assert (gains[3072] == 1024).all(), kind


def test_lost_periods_add_nothing():
    targets = np.full(SLOTS, 160000, dtype=np.int64)
    control = GainControl({"block_length": 1024}, [(0, config(targets))])
    lost = np.zeros(1024, dtype=bool)
    lost[:512] = True
    control.accumulate(0, steady(1024, np.full(SLOTS, 100)), lost=lost)
    assert control.update_log[0].get("skipped")


def test_disabled_slot_keeps_its_gain():
    targets = np.full(SLOTS, 160000, dtype=np.int64)
    enables = np.ones(SLOTS, dtype=bool)
    enables[4] = False
    start = np.full(SLOTS, 777, dtype=np.int64)
    control = GainControl({"block_length": 1024}, [(0, config(targets, enables))], gains=start)
    control.accumulate(0, steady(1100, np.full(SLOTS, 100)))
    gains = control.gains(0, 2100)
    assert gains[2047, 4] == 777 and gains[2048, 4] == 777 and gains[2048, 3] == 1024


def backoff_setup(g_min=256, **extra):
    targets = np.zeros(SLOTS, dtype=np.int64)
    targets[0] = 160000      # gain 1024 matches its input, never hot after the update
    targets[1] = 1000        # beyond the AGC range: clamped at g_min and hot
    targets[2] = 3000
    targets[3] = 160000
    enables = np.zeros(SLOTS, dtype=bool)
    enables[:4] = True
    start = np.array([4096, 256, 256, 0] + [0] * (SLOTS - 4), dtype=np.int64)
    levels = np.zeros(SLOTS, dtype=np.int64)
    levels[:4] = 100
    settings = {"block_length": 1024, "fb_budget": 0, "fb_enable": True, "backoff_shift": 3,
                "margin": 2, "g_min": g_min, **extra}
    return GainControl(settings, [(0, config(targets, enables))], gains=start), levels


def test_backoff_start_release_and_hold():
    control, levels = backoff_setup()
    control.accumulate(0, steady(2200, levels))

    # S = 640000 per window; H = T << 24 // g**2: slot 0 160000, slot 1 256000, slot 2 768000
    control.feedback(0, 1 << 16)
    assert control.window_log[0]["slots"] == [0, 1]
    gains = control.gains(0, 2200)
    assert gains[95, 0] == 4096 and gains[96, 0] == 512
    assert gains[95, 1] == 256 and gains[96, 1] == 32
    assert gains[96, 2] == 256 and gains[96, 3] == 0

    # At the update slot 0 is released; slot 1 has A = 10240000 > 16 * 256000 and stays backed off
    assert gains[2047, 0] == 512 and gains[2048, 0] == 1024
    assert gains[2047, 1] == 32 and gains[2048, 1] == 32


def test_backoff_needs_budget_exceeded():
    control, levels = backoff_setup()
    control.settings["fb_budget"] = 1
    control.accumulate(0, steady(200, levels))
    control.feedback(0, (2 << 16) - 1)
    assert not control.window_log[0]["slots"]
    control.feedback(1, 2 << 16)
    assert control.window_log[1]["slots"] == [0, 1]
    gains = control.gains(0, 200)
    assert gains[159, 0] == 4096 and gains[160, 0] == 512


def test_decision_uses_threshold_in_force_at_backoff_period():
    # g_min 4096 gives slot 2 H = 3000 after the update at 2048, against 768000 before it
    control, levels = backoff_setup(g_min=4096)
    control.accumulate(0, steady(2200, levels))
    control.feedback(30, 1 << 16)
    control.feedback(31, 1 << 16)
    assert 2 not in control.window_log[0]["slots"]
    assert 2 in control.window_log[1]["slots"]
    gains = control.gains(0, 2200)
    assert gains[2079, 2] == 4096 and gains[2080, 2] == 512


def test_manual_mode_releases_every_backoff_at_apply():
    control, levels = backoff_setup()
    control.settings["manual"] = True
    control.accumulate(0, steady(2200, levels))
    control.feedback(0, 1 << 16)
    gains = control.gains(0, 2200)
    assert gains[96, 1] == 32 and gains[2047, 1] == 32
    assert gains[2048, 1] == 256 and gains[2048, 0] == 4096


def test_update_pending_at_link_loss_is_dropped():
    # Gain control and feedback, Blocks and link loss: an update computed but not yet applied
    # when the link is lost is dropped, and gains hold through the loss
    targets = np.full(SLOTS, 160000, dtype=np.int64)
    start = np.full(SLOTS, 777, dtype=np.int64)
    control = GainControl({"block_length": 1024}, [(0, config(targets))], gains=start)
    lost = np.zeros(2200, dtype=bool)
    lost[1500:1600] = True
    control.accumulate(0, steady(2200, np.full(SLOTS, 100)), lost=lost)
    gains = control.gains(0, 2200)
    assert (gains[1500:2200] == 777).all()


def test_backoff_held_into_next_segment():
    # Gain control and feedback, Blocks and link loss: backoffs hold through a loss. The next
    # segment starts muted (gains of zero) with the held backoffs, and its first update keeps
    # the backoff of a slot that is still hot and releases the others.
    targets = np.zeros(SLOTS, dtype=np.int64)
    targets[0] = 160000
    targets[1] = 1000
    enables = np.zeros(SLOTS, dtype=bool)
    enables[:2] = True
    levels = np.zeros(SLOTS, dtype=np.int64)
    levels[:2] = 100
    held = np.zeros(SLOTS, dtype=bool)
    held[:2] = True
    settings = {"block_length": 1024, "fb_enable": False, "backoff_shift": 3, "margin": 2}
    control = GainControl(settings, [(0, config(targets, enables))], backoff=held)
    control.accumulate(0, steady(2100, levels))
    gains = control.gains(0, 2100)
    assert (gains[:2048, :2] == 0).all()
    assert control.backoff[1] and not control.backoff[0]
    assert gains[2048, 0] == 1024 and gains[2048, 1] == 256 >> 3


@pytest.mark.parametrize("manual_from, applied", [(2049, True), (2048, False), (1500, False)])
def test_change_to_manual_drops_pending_update(manual_from, applied):
    targets = np.full(SLOTS, 160000, dtype=np.int64)
    start = np.full(SLOTS, 777, dtype=np.int64)
    settings = {"block_length": 1024, "manual_from": manual_from}
    control = GainControl(settings, [(0, config(targets))], gains=start)
    control.accumulate(0, steady(3200, np.full(SLOTS, 100)))
    gains = control.gains(0, 3200)
    assert (gains[2047] == 777).all()
    assert (gains[2048] == (1024 if applied else 777)).all()
    assert (gains[3199] == gains[2048]).all()


def test_change_to_manual_releases_backoffs_at_each_instant():
    control, levels = backoff_setup(manual_from=1000)
    control.accumulate(0, steady(2200, levels))
    control.feedback(0, 1 << 16)
    gains = control.gains(0, 2200)
    assert gains[96, 1] == 32 and gains[2047, 1] == 32
    assert gains[2048, 1] == 256 and gains[2048, 0] == 4096
