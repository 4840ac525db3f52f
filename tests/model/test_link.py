# Lane frame, CRC-4 and sample order
import numpy as np
import pytest

from model import link


def remainder(bits):
    """Remainder of a bit string (MSB first) divided by x^4 + x + 1."""
    value = 0
    for bit in bits:
        value = (value << 1) | int(bit)
    for position in range(value.bit_length() - 1, 3, -1):
        if value >> position & 1:
            value ^= 0b10011 << (position - 4)
    return [value >> 3 & 1, value >> 2 & 1, value >> 1 & 1, value & 1]


def crc_by_division(bits):
    return remainder(list(bits) + [0, 0, 0, 0])


def unit_payload(position):
    bits = np.zeros(312, dtype=np.uint8)
    bits[position] = 1
    return bits


@pytest.mark.parametrize("payload, expected", [
    (np.zeros(312, dtype=np.uint8), [0, 0, 0, 0]),
    (unit_payload(311), [0, 0, 1, 1]),      # x^4 = x + 1
    (unit_payload(310), [0, 1, 1, 0]),      # x^5 = x^2 + x
    (unit_payload(308), [1, 0, 1, 1]),      # x^7 = x^3 + x + 1
    (unit_payload(296), [0, 0, 1, 1]),      # x^19 = x^4, because x^15 = 1
])
def test_crc_known_answers(payload, expected):
    assert link.crc4(payload).tolist() == expected
    assert link.crc4_serial(payload) == expected
    assert crc_by_division(payload) == expected


def test_crc_random_payloads():
    rng = np.random.default_rng(3)
    payloads = rng.integers(0, 2, (200, 312), dtype=np.uint8)
    got = link.crc4(payloads)
    for bits, crc in zip(payloads, got):
        assert crc.tolist() == crc_by_division(bits)


def test_crc_of_payload_and_crc_is_zero():
    rng = np.random.default_rng(4)
    bits = list(rng.integers(0, 2, 312, dtype=np.uint8))
    assert remainder(bits + link.crc4(np.array(bits)).tolist()) == [0, 0, 0, 0]


def period_samples(periods=5):
    """Unique I and Q per period and slot so every position can be traced."""
    samples = np.zeros((periods, 52, 2), dtype=np.int64)
    for p in range(periods):
        for s in range(52):
            samples[p, s, 0] = p * 100 + s - 1000
            samples[p, s, 1] = -(p * 100 + s) + 1000
    return samples


def test_sample_order():
    samples = period_samples(10)
    lanes = link.frames_from_periods(samples)
    assert lanes.shape == (2, 20, 13, 2)
    for F in range(2):
        for L in range(20):
            for j in range(13):
                g = 20 * j + L
                assert lanes[F, L, j].tolist() == samples[5 * F + g // 52, g % 52].tolist()
    assert np.array_equal(link.periods_from_frames(lanes), samples)


@pytest.mark.parametrize("value, bits", [
    (0, "000000000000"), (-1, "111111111111"), (2047, "011111111111"), (-2048, "100000000000"),
    (1, "000000000001"), (-2047, "100000000001"),
])
def test_sample_bits(value, bits):
    assert "".join(str(b) for b in link.sample_bits(value)) == bits
    assert int(link.bits_sample(link.sample_bits(value))) == value


def test_lane_frame_layout():
    samples = period_samples(5)
    bits = link.lane_frames(link.frames_from_periods(samples))
    assert bits.shape == (1, 20, 320)
    for L in range(20):
        frame = bits[0, L]
        assert frame[:4].tolist() == [1, 1, 0, 1]
        for j in range(13):
            g = 20 * j + L
            i, q = samples[g // 52, g % 52]
            field = frame[4 + 24 * j: 4 + 24 * (j + 1)]
            assert "".join(map(str, field[:12])) == format(int(i) & 0xFFF, "012b")
            assert "".join(map(str, field[12:])) == format(int(q) & 0xFFF, "012b")
        assert frame[316:].tolist() == crc_by_division(frame[4:316])


def test_transmit_tick_order():
    samples = period_samples(10)
    stream = link.transmit(samples)
    frames = link.lane_frames(link.frames_from_periods(samples))
    assert stream.shape == (20, 640)
    for F in range(2):
        for L in range(20):
            assert np.array_equal(stream[L, 320 * F: 320 * F + 320], frames[F, L])


ALIGN_PATTERN = ["1101", "0010", "0010", "0010"]


def test_alignment_word_follows_the_pattern_of_the_transmitter_frame():
    samples = period_samples(50)
    for first_frame in (0, 1, 2, 3, 5):
        stream = link.transmit(samples, first_frame).reshape(20, 10, 320)
        for f in range(10):
            word = [int(b) for b in ALIGN_PATTERN[(first_frame + f) % 4]]
            assert np.all(stream[:, f, :4] == word), (first_frame, f)


def test_receiver_releases_clean_frames_and_zeroes_a_bad_one():
    rng = np.random.default_rng(5)
    samples = rng.integers(-2047, 2048, (5 * 12, 52, 2))
    stream = link.transmit(samples)
    wire = link.Wire(stream.shape[1])
    wire.place(stream, 0, [0] * 20, 0)
    wire.flip(7, 320 * 9 + 100)
    receiver = link.Receiver(wire).run()
    assert not [e for e in receiver.events if e["kind"] == "loss"]
    released = {f["source"][1]: f for f in receiver.frames}
    assert len(released) >= 5
    for index, frame in released.items():
        expected = samples[5 * index: 5 * index + 5].copy()
        if index == 9:
            assert frame["bad"].tolist() == [lane == 7 for lane in range(20)]
            g = 20 * np.arange(13) + 7
            expected[g // 52, g % 52] = 0
        else:
            assert not frame["bad"].any()
        assert np.array_equal(frame["samples"], expected)
    assert receiver.lane_errors[7] == 1


@pytest.mark.parametrize("flips, reason", [
    ([(3, 320 * 8 + 50), (4, 320 * 8 + 60)], "lanes"),
    ([(3, 320 * 8 + 50), (3, 320 * 9 + 50)], "consecutive"),
])
def test_receiver_loss_of_framing(flips, reason):
    rng = np.random.default_rng(6)
    samples = rng.integers(-2047, 2048, (5 * 12, 52, 2))
    stream = link.transmit(samples)
    wire = link.Wire(stream.shape[1])
    wire.place(stream, 0, [0] * 20, 0)
    for lane, tick in flips:
        wire.flip(lane, tick)
    receiver = link.Receiver(wire).run()
    losses = [e for e in receiver.events if e["kind"] == "loss"]
    assert losses and losses[0]["reason"] == reason


def hunt_from(stream, bit):
    """A wire that starts at a bit of the stream, so the hunt begins there."""
    wire = link.Wire(stream.shape[1] - bit)
    wire.place(stream[:, bit:], 0, [0] * 20, 0)
    return wire


def false_takes(receiver, bit):
    """Lanes in frame at a start that is not a frame start of the stream."""
    return [(e["lane"], e["start"]) for e in receiver.events
            if e["kind"] == "lane_in_frame" and (e["start"] + bit) % 320]


def test_receiver_drops_a_static_payload_word_that_passes_the_crc():
    # slot 32 at I = 1247, Q = 256 puts 1101 at bit 296 of every lane 0 frame
    samples = np.zeros((5 * 30, 52, 2), dtype=np.int64)
    samples[:, 32] = (1247, 256)
    stream = link.transmit(samples)
    assert stream[0, 296:300].tolist() == [1, 1, 0, 1]
    assert stream[0, 616:620].tolist() == [1, 1, 0, 1]

    # that framing passes the CRC where the frame after holds 1101, as frame 4 does
    for frame in range(8):
        start = 320 * frame + 300
        passes = link.crc4(stream[0, start: start + 312]).tolist() == \
            stream[0, start + 312: start + 316].tolist()
        assert passes == (frame % 4 == 3), frame

    # hunt from just ahead of the payload word, which 1101 a frame back never makes a candidate
    receiver = link.Receiver(hunt_from(stream, 320 * 2 + 292)).run()
    starts = [e["start"] for e in receiver.events if e["kind"] == "lane_in_frame" and e["lane"] == 0]
    assert starts and not false_takes(receiver, 320 * 2 + 292)
    assert not link.pair_starts(receiver.word)[0, 296::320].any()


def test_static_0010_fails_the_second_check_after_the_take():
    flywheel = link.PatternFlywheel(1, 1)
    assert flywheel.check(1)
    assert not flywheel.check(1)


RUNS = {(0, 1, 1): 2, (1, 1, 1): 3, (1, 1, 0): 0, (1, 0, 1): 1}


@pytest.mark.parametrize("run", [(a, b, c) for a in (0, 1) for b in (0, 1) for c in (0, 1)])
def test_first_check_after_the_take_passes_only_a_run_of_the_pattern(run):
    if run[:2] == (0, 0):
        # 1101 never follows 1101, so no take holds that pair
        with pytest.raises(ValueError):
            link.PatternFlywheel(run[0], run[1])
        return
    flywheel = link.PatternFlywheel(run[0], run[1])
    assert flywheel.check(run[2]) == (run in RUNS)
    if run in RUNS:
        place = RUNS[run]
        for step in range(1, 6):
            assert flywheel.check(int(link.ALIGN_PATTERN[(place + step) % 4]))


def test_receiver_hunts_on_after_a_third_word_that_is_no_run():
    rng = np.random.default_rng(12)
    samples = rng.integers(-2047, 2048, (5 * 120, 52, 2))
    stream = link.transmit(samples)
    # lane 3 reads 1101, 0010, 1101 in frames 0 to 2
    stream[3, 320 * 2: 320 * 2 + 4] ^= 1
    wire = link.Wire(stream.shape[1])
    wire.place(stream, 0, [0] * 20, 0)
    receiver = link.Receiver(wire).run()
    first = {}
    for e in receiver.events:
        if e["kind"] == "lane_in_frame":
            first.setdefault(e["lane"], e["start"])
    assert set(first) == set(range(20))
    assert all(start % 320 == 0 for start in first.values())
    assert first[3] > 320 * 3 and first[0] == 320 * 3


@pytest.mark.parametrize("first_frame", range(4))
def test_receiver_takes_the_pattern_at_every_place(first_frame):
    rng = np.random.default_rng(20 + first_frame)
    samples = rng.integers(-2047, 2048, (5 * 16, 52, 2))
    samples[:10] = 0
    stream = link.transmit(samples, first_frame)
    wire = link.Wire(stream.shape[1])
    wire.place(stream, 0, [0] * 20, 0, first_frame)
    receiver = link.Receiver(wire).run()
    assert not [e for e in receiver.events if e["kind"] in ("loss", "bad_frame")]
    assert receiver.frames and receiver.frames[0]["source"] == (0, first_frame + 3)
    for frame in receiver.frames:
        f = frame["source"][1] - first_frame
        assert np.array_equal(frame["samples"], samples[5 * f: 5 * f + 5])


@pytest.mark.parametrize("frame", [12, 13])
def test_receiver_keeps_its_place_in_the_pattern_over_a_wrong_word(frame):
    rng = np.random.default_rng(9)
    samples = rng.integers(-2047, 2048, (5 * 24, 52, 2))
    stream = link.transmit(samples)
    # lane 5 sends the other alignment word, a valid word at the wrong place
    stream[5, 320 * frame: 320 * frame + 4] ^= 1
    wire = link.Wire(stream.shape[1])
    wire.place(stream, 0, [0] * 20, 0)
    receiver = link.Receiver(wire).run()
    assert not [e for e in receiver.events if e["kind"] == "loss"]
    bad = [(e["lane"], e["start"]) for e in receiver.events if e["kind"] == "bad_frame"]
    assert bad == [(5, 320 * (frame - 1))]
    assert receiver.lane_errors.tolist() == [1 if lane == 5 else 0 for lane in range(20)]
