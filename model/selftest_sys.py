# Quick checks of the link, AGC, chain and vector writer
import os
import sys
import tempfile
import traceback

import numpy as np

if __package__ in (None, ""):
    sys.path.insert(0, os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
    __package__ = "model"

from . import dsp, link, stimulus
from .agc import GainControl, SlotConfig, block_gain
from .chain import Chain

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
RESULTS = []


def check(name):
    def wrap(function):
        def run():
            try:
                function()
                RESULTS.append((name, True))
                print(f"pass  {name}", flush=True)
            except Exception:
                RESULTS.append((name, False))
                print(f"FAIL  {name}", flush=True)
                traceback.print_exc()
        run.__name__ = function.__name__
        TESTS.append(run)
        return run
    return wrap


TESTS = []


def random_periods(frames, seed, preamble=8):
    rng = np.random.default_rng(seed)
    samples = rng.integers(-2047, 2048, (frames * 5, 52, 2))
    samples[: preamble * 5] = 0
    return samples


def wire_for(samples, skews=None, extra=0):
    stream = link.transmit(samples)
    skews = [0] * link.LANES if skews is None else skews
    wire = link.Wire(stream.shape[1] + extra)
    wire.place(stream, 0, skews, 0)
    return wire


# link
@check("CRC-4 known answers, zero payload gives 0000, matrix CRC equals the serial one")
def crc():
    assert link.crc4(np.zeros(312, dtype=np.uint8)).tolist() == [0, 0, 0, 0]

    # x^4, x^5, x^6 and x^7 modulo x^4 + x + 1, from a single one near the payload end
    expected = {311: [0, 0, 1, 1], 310: [0, 1, 1, 0], 309: [1, 1, 0, 0], 308: [1, 0, 1, 1]}
    for position, crc_bits in expected.items():
        unit = np.zeros(312, dtype=np.uint8)
        unit[position] = 1
        assert link.crc4(unit).tolist() == crc_bits, position
    rng = np.random.default_rng(1)
    for _ in range(50):
        bits = rng.integers(0, 2, 312, dtype=np.uint8)
        assert link.crc4(bits).tolist() == link.crc4_serial(bits)


@check("transmitted frames follow the alignment pattern and carry their own CRC")
def frame_layout():
    pattern = [[1, 1, 0, 1], [0, 0, 1, 0], [0, 0, 1, 0], [0, 0, 1, 0]]
    bits = link.transmit(random_periods(16, 2, preamble=0)).reshape(link.LANES, 16, 320)
    for frame in range(16):
        assert np.all(bits[:, frame, :4] == pattern[frame % 4]), frame
    later = link.transmit(random_periods(3, 2, preamble=0), first_frame=13).reshape(link.LANES, 3, 320)
    for frame in range(3):
        assert np.all(later[:, frame, :4] == pattern[(13 + frame) % 4]), frame
    assert np.array_equal(link.crc4(bits[:, :, 4:316]), bits[:, :, 316:])


@check("transmitter to receiver round trip with lane skews")
def round_trip():
    samples = random_periods(30, 3)
    skews = [(5 * lane) % 8 for lane in range(link.LANES)]
    receiver = link.Receiver(wire_for(samples, skews)).run()
    assert not [e for e in receiver.events if e["kind"] == "loss"]
    assert len(receiver.frames) >= 25
    for frame in receiver.frames:
        f = frame["source"][1]
        assert np.array_equal(frame["samples"], samples[5 * f: 5 * f + 5])
    assert receiver.frames[0]["source"] == (0, 3)


@check("link.hex lines read back to the same wire")
def hex_round_trip():
    wire = wire_for(random_periods(6, 4))
    wire.stop_clock(800, 1200)
    lines = wire.hex_lines()
    assert lines[0] == "d" * 20 and lines[200] == "-"
    again = link.Wire.from_hex(lines)
    assert np.array_equal(again.bits, wire.bits) and np.array_equal(again.clock, wire.clock)


@check("one flipped bit gives one bad frame of zeros and no loss")
def crc_error():
    samples = random_periods(30, 5)
    wire = wire_for(samples)
    wire.flip(6, 20 * 320 + 77)
    receiver = link.Receiver(wire).run()
    assert receiver.lane_errors.tolist() == [0] * 6 + [1] + [0] * 13
    assert not [e for e in receiver.events if e["kind"] == "loss"]
    frame = next(f for f in receiver.frames if f["source"] == (0, 20))
    assert frame["bad"][6] and frame["bad"].sum() == 1
    expected = link.frames_from_periods(samples[100:105])[0]
    expected[6] = 0
    assert np.array_equal(frame["samples"], link.periods_from_frames(expected[None]))


@check("loss of framing at 324 and 644 ticks for one lane at 1 and 0, 324 for all lanes, 96 for the clock")
def loss_ticks():
    samples = random_periods(30, 6)
    wire = wire_for(samples)
    wire.stuck(3, 20 * 320 + 4, value=1)
    loss = [e for e in link.Receiver(wire).run().events if e["kind"] == "loss"]
    assert loss[0]["tick"] == 20 * 320 + 324 and loss[0]["reason"] == "both_checks"

    wire = wire_for(samples)
    wire.stuck(3, 20 * 320 + 4, value=0)
    loss = [e for e in link.Receiver(wire).run().events if e["kind"] == "loss"]
    assert loss[0]["tick"] == 20 * 320 + 644 and loss[0]["reason"] == "consecutive"

    wire = wire_for(samples)
    for lane in range(link.LANES):
        wire.stuck(lane, 20 * 320 + 4, value=0)
    loss = [e for e in link.Receiver(wire).run().events if e["kind"] == "loss"]
    assert loss[0]["tick"] == 20 * 320 + 324 and loss[0]["reason"] == "lanes"

    wire = wire_for(samples)
    wire.stop_clock(20 * 320 + 100, 20 * 320 + 2000)
    loss = [e for e in link.Receiver(wire).run().events if e["kind"] == "loss"]
    assert loss[0]["tick"] == 20 * 320 + 196 and loss[0]["reason"] == "clock"


@check("receiver hunts again after a clock restart at another phase")
def clock_restart():
    samples = random_periods(40, 7)
    stream = link.transmit(samples)
    wire = link.Wire(stream.shape[1] + 4000)
    wire.place(stream[:, :6400], 0, [0] * link.LANES, 0)
    wire.stop_clock(6400, 8000)
    wire.place(stream, 8000 + 131, [0] * link.LANES, 1)
    receiver = link.Receiver(wire).run()
    ups = [e for e in receiver.events if e["kind"] == "link_in_frame"]
    assert len(ups) == 2 and ups[1]["start"] == 8000 + 131 + 3 * 320
    later = [f for f in receiver.frames if f["source"][0] == 1]
    assert later and all(np.array_equal(f["samples"], samples[5 * f["source"][1]: 5 * f["source"][1] + 5])
                         for f in later)


@check("receiver hunts again after a loss that lane 0 declares from both checks of every lane")
def both_checks_restart():
    samples = random_periods(40, 8)
    stream = link.transmit(samples)
    wire = link.Wire(stream.shape[1] + 6000)
    wire.place(stream[:, :20 * 320 + 140], 0, [0] * link.LANES, 0)
    wire.place(stream, 8000 + 131, [0] * link.LANES, 1)
    receiver = link.Receiver(wire).run()
    loss = [e for e in receiver.events if e["kind"] == "loss"]
    assert len(loss) == 1 and loss[0]["reason"] == "both_checks" and loss[0]["lane"] == 0
    ups = [e for e in receiver.events if e["kind"] == "link_in_frame"]
    assert len(ups) == 2 and ups[1]["start"] == 8000 + 131 + 3 * 320, ups
    later = [f for f in receiver.frames if f["source"][0] == 1]
    assert len(later) >= 30


# AGC
@check("AGC settles on a constant-power slot and holds its gain")
def agc_constant():
    config = SlotConfig(np.arange(52) < 1, np.zeros(52, dtype=np.int64), np.full(52, 1 << 20))
    control = GainControl({"block_length": 1024, "fb_enable": False}, [(0, config)])
    samples = np.zeros((6 * 1024, 52, 2), dtype=np.int64)
    phase = np.arange(samples.shape[0]) * 0.7
    samples[:, 0, 0] = np.round(300 * np.cos(phase))
    samples[:, 0, 1] = np.round(300 * np.sin(phase))
    for first in range(0, samples.shape[0], 64):
        control.accumulate(first, samples[first: first + 64])
    gains = control.gains(0, samples.shape[0])
    assert np.all(gains[:2048, 0] == 0)
    settled = gains[2048:, 0]
    assert np.all(settled == settled[0])
    power = np.mean(samples[..., 0, 0].astype(float) ** 2 + samples[..., 0, 1] ** 2)
    output = power * settled[0] ** 2 / 65536
    assert abs(10 * np.log10(output / (1 << 20))) < 0.05, output


@check("a backoff decided after its period was used raises")
def agc_late_decision():
    config = SlotConfig(np.ones(52, dtype=bool), np.zeros(52, dtype=np.int64), np.full(52, 100))
    settings = {"block_length": 1024, "fb_budget": 0, "manual": True, "gains": np.full(52, 4096)}
    control = GainControl(settings, [(0, config)])
    samples = np.full((128, 52, 2), 1000, dtype=np.int64)
    control.accumulate(0, samples)
    control.gains(0, 128)
    try:
        control.feedback(0, 1 << 30)
    except RuntimeError:
        return
    raise AssertionError("late decision was accepted")


@check("backoff from window w starts at 64 w + 96 and ends at the next update")
def agc_backoff():
    config = SlotConfig(np.arange(52) < 2, np.zeros(52, dtype=np.int64), np.full(52, 1 << 16))
    control = GainControl({"block_length": 1024, "fb_budget": 0, "backoff_shift": 3}, [(0, config)])
    samples = np.zeros((4096, 52, 2), dtype=np.int64)
    samples[:, 0, 0] = 200
    samples[:, 1, 0] = 200
    samples[2048:, 1, 0] = 2000
    gains = []
    for first in range(0, 4096, 32):
        control.accumulate(first, samples[first: first + 32])
        if (first + 32) % 64 == 0:
            control.feedback((first + 32) // 64 - 1, 1 << 20)
        gains.append(control.gains(first, 32))
    gains = np.concatenate(gains)
    first = gains[2048, 1]
    assert gains[2047, 1] == 0 and first > 0
    assert gains[2048 + 95, 1] == first and gains[2048 + 96, 1] == first >> 3
    assert gains[3071, 1] == first >> 3 and gains[3072, 1] == first
    assert np.all(gains[2048:, 0] == gains[2048, 0])


@check("a slot still hot at an update keeps its backoff, a cooled one is released")
def agc_hold_hot():
    config = SlotConfig(np.arange(52) < 2, np.zeros(52, dtype=np.int64), np.full(52, 1 << 16))
    control = GainControl({"block_length": 1024, "fb_budget": 0, "g_min": 4096}, [(0, config)])
    samples = np.zeros((5120, 52, 2), dtype=np.int64)
    samples[:, :2, 0] = 2000
    samples[2048:, 1, 0] = 20
    gains = []
    for first in range(0, 5120, 32):
        control.accumulate(first, samples[first: first + 32])
        if (first + 32) % 64 == 0:
            window = (first + 32) // 64 - 1
            control.feedback(window, (1 << 20) if window < 40 else 0)
        gains.append(control.gains(first, 32))
    gains = np.concatenate(gains)

    # check both slots held at g_min far above their thresholds, slot 1 cooled from block 2 on
    assert np.all(gains[2048:2080, :2] == 4096)
    assert np.all(gains[2080:4096, :2] == 512), np.unique(gains[2080:4096, :2])
    assert np.all(gains[4096:, 0] == 512), np.unique(gains[4096:, 0])
    assert np.all(gains[4096:, 1] == 4096) and not control.backoff[1]


# chain
@check("chunked chain equals the whole-array signal path, with generator overflow")
def chain_exact():
    tables = dsp.default_tables()
    rng = np.random.default_rng(9)
    periods = 400
    slots = 40
    samples = np.zeros((periods, 52, 2), dtype=np.int64)
    samples[:, :slots] = rng.integers(-700, 700, (periods, slots, 2))
    enables = np.arange(52) < slots
    slot_map = np.arange(52) - 20
    targets = np.full(52, 2_000_000)
    gains = np.full(52, 4096)
    thresholds = (15000, 17000)
    chain = Chain({"manual": True, "gains": gains, "fb_enable": False},
                  [(0, SlotConfig(enables, slot_map, targets))], thresholds=thresholds,
                  ramp_step=65536, keep=("dac",))
    chain.run(samples, periods)
    dac = chain.collected("dac")

    xi, xq = dsp.gain_apply(samples[..., 0], samples[..., 1], gains)
    frames = dsp.frame_assemble((xi, xq), enables, slot_map, 0)
    z = dsp.polyphase(dsp.ifft64(frames), tables["h"])
    pulse = dsp.pulse_build(targets, enables, slot_map, tables["w"], tables["L"])
    whole = dsp.composite_to_dac(z, tables, thresholds, pulse)
    assert whole["peaks1"]["generator"].min() < 0, "no overflow exercised"
    assert np.array_equal(dac, whole["dac"][: len(dac)])
    assert len(dac) > 60 * (periods - 12)


@check("a commit takes effect at the builder's end in manual mode and at a gain update in AGC mode")
def commits():
    rng = np.random.default_rng(10)
    periods = 1200
    samples = np.zeros((periods, 52, 2), dtype=np.int64)
    samples[:, :8] = rng.integers(-500, 500, (periods, 8, 2))
    enables = np.arange(52) < 8
    first = SlotConfig(enables, np.arange(52) - 4, np.full(52, 1 << 22), gains=np.full(52, 3000))
    second = SlotConfig(enables, (np.arange(52) * 3) % 40 - 20, np.full(52, 1 << 21),
                        gains=np.full(52, 2000), thresholds=(9000, 9500))
    settings = {"manual": True, "fb_enable": False}

    def run(**options):
        chain = Chain(settings, options.pop("schedule", [(0, first)]), ramp_step=65536,
                      thresholds=(12000, 12500), keep=("dac",), **options)
        chain.run(samples, periods)
        return chain, chain.collected("dac")
    with_commit, a = run(commits=[(100, second)])
    scheduled, b = run(schedule=[(0, first), (800, second)])
    _, c = run()
    assert [start for start, _ in with_commit.schedule] == [0, 800]
    assert np.array_equal(a, b)
    assert np.array_equal(a[: 64 * 790], c[: 64 * 790]) and not np.array_equal(a, c)

    # AGC mode: after the ramp has started, the gain update of the first block that ends
    # after the builder has finished, computed with the new targets
    agc_settings = {"block_length": 1024, "fb_enable": False}
    long = np.tile(samples, (4, 1, 1))
    chain = Chain(agc_settings, [(0, first)], commits=[(2000, second)], keep=())
    assert [start for start, _ in chain.schedule] == [0, 4096]
    chain.run(long, 4200)
    update = next(u for u in chain.agc.update_log if u["period"] == 4096)
    expected = block_gain(second.targets[0], update["sum"][0], 1024, 256, 131071)
    assert update["gain"][0] == expected
    early = Chain(agc_settings, [(0, first)], commits=[(100, second)])
    assert [start for start, _ in early.schedule] == [0, 800]


# vectors
@check("stimulus writes the smoke case and its link file decodes to the same payload")
def smoke_vectors():
    with tempfile.TemporaryDirectory() as outdir:
        meta = stimulus.generate(os.path.join(ROOT, "tests", "cases", "smoke"), outdir, progress=lambda _: None)
        with open(os.path.join(outdir, "link.hex")) as handle:
            lines = handle.read().split()
        assert len(lines) == meta["link_cycles"]
        receiver = link.Receiver(link.Wire.from_hex(lines)).run()
        assert not [e for e in receiver.events if e["kind"] == "loss"]
        with open(os.path.join(outdir, "dac.hex")) as handle:
            codes = handle.read().split()
        assert len(codes) == meta["segments"][0]["dac_samples"]
        assert all(len(code) == 4 for code in codes)
        assert any(code != "0000" for code in codes)
        for name in meta["segments"][0]["files"].values():
            assert os.path.exists(os.path.join(outdir, name))


@check("reference files repeat with the alignment frame modulo 6 and differ between phases")
def phases():
    tables = dsp.default_tables()
    case = stimulus.load_case(os.path.join(ROOT, "tests", "cases", "slots48"))
    plan = stimulus.slot_plan(case, tables)
    segments, _ = stimulus.build_segments(case, plan, tables)
    samples = segments[0]["samples"]
    gains = stimulus.manual_gains(samples[np.any(samples != 0, axis=(1, 2))], plan["targets"],
                                  plan["enables"])
    settings = stimulus.chain_settings(stimulus.registers(case, plan, gains, tables))
    schedule = [(0, SlotConfig(plan["enables"], plan["slot_map"], plan["targets"]))]
    thresholds = (20000, 21000)

    def reference(align):
        return stimulus.reference_dac(samples, settings, schedule, thresholds, 512, align, 16)[0]
    first = reference(0)
    assert np.array_equal(first, reference(6))
    assert not np.array_equal(first, reference(1))
    assert not np.array_equal(first, reference(2))


def main():
    for test in TESTS:
        test()
    passed = sum(1 for _, ok in RESULTS if ok)
    failed = sum(1 for _, ok in RESULTS if not ok)
    print(f"{passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
