# Slot plan, carriers and vector files
import numpy as np
import pytest

from model import dsp, stimulus


def case(**overrides):
    values = dict(stimulus.CASE_DEFAULTS)
    values.update(overrides)
    values["name"] = "unit"
    return values


def test_slot_plan_targets_and_bins():
    tables = dsp.default_tables()
    plan = stimulus.slot_plan(case(), tables)
    assert plan["enables"].tolist() == [True] * 48 + [False] * 4
    assert plan["slot_map"][:48].tolist() == list(range(-24, 24))
    y_rms = 32767 * 10 ** (-12 / 20)
    assert abs(plan["targets"].sum() / (2 * y_rms ** 2) - 1) < 1e-3
    levels = 10 * np.log10(plan["targets"][:48] / plan["targets"][:48].max())
    assert abs(levels.min() + 30) < 0.01
    with pytest.raises(ValueError):
        stimulus.slot_plan(case(slots=2, bins=[0, 26]), tables)


def test_carriers_are_12_bit_at_the_requested_level():
    samples = stimulus.carriers(4096, [-20.0, -6.0], seed=3, occupied_mhz=3.6)
    assert samples.shape == (4096, 52, 2)
    assert np.abs(samples).max() <= 2047
    assert not samples[:, 2:].any()
    power = np.mean(samples[:, 0, 0].astype(float) ** 2 + samples[:, 0, 1] ** 2)
    assert abs(10 * np.log10(power / 2 / 2048 ** 2) + 20) < 0.2
    spectrum = np.abs(np.fft.fft(samples[:, 0, 0] + 1j * samples[:, 0, 1])) ** 2
    frequency = np.fft.fftfreq(4096, 1 / 7.68)
    assert spectrum[np.abs(frequency) > 2.0].sum() < 1e-3 * spectrum.sum()


def test_write_hex_twos_complement(tmp_path):
    path = tmp_path / "dac.hex"
    stimulus.write_hex(path, [0, 1, -1, 32767, -32768])
    assert path.read_text().split() == ["0000", "0001", "ffff", "7fff", "8000"]


def test_manual_gains_match_target_power():
    rng = np.random.default_rng(4)
    samples = rng.integers(-500, 501, (2000, 52, 2))
    targets = np.full(52, 10 ** 7, dtype=np.int64)
    enables = np.ones(52, dtype=bool)
    gains = stimulus.manual_gains(samples, targets, enables)
    xi, xq = dsp.gain_apply(samples[..., 0], samples[..., 1], np.broadcast_to(gains, (2000, 52)))
    power = np.mean(xi.astype(float) ** 2 + xq.astype(float) ** 2, axis=0)
    assert np.all(np.abs(10 * np.log10(power / 10 ** 7)) < 0.05)


def test_mode_change_needs_the_period_and_a_plain_mode_write():
    config = {"MANUAL_GAIN": 0, "FB_ENABLE": 0}
    case = {"testbench": {"writes": [{"frame": 600, "address": 2, "data": 0xA}]}}
    assert stimulus.mode_change(case, config, {"manual_period": 3062}) == 3062
    assert stimulus.mode_change({"testbench": {}}, config, {"manual_period": None}) is None
    with pytest.raises(ValueError):
        stimulus.mode_change(case, config, {"manual_period": None})
    with pytest.raises(ValueError):
        stimulus.mode_change(case, config, {"manual_period": 3000})
    with pytest.raises(ValueError):
        stimulus.mode_change({"testbench": {}}, config, {"manual_period": 3062})
    for data in (0xB, 0xE, 0x2, 0x8):
        bad = {"testbench": {"writes": [{"frame": 600, "address": 2, "data": data}]}}
        with pytest.raises(ValueError):
            stimulus.mode_change(bad, config, {"manual_period": 3062})
    assert stimulus.mode_settings({"manual": False}, 3062, 3) == {"manual": False,
                                                                  "manual_from": 3047}
