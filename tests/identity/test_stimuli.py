# Stimulus compare of the identity run
import json

import numpy as np
import pytest

import identity
from model import link

SIDES = ("release", "head")
FRAMES = 8
START = 64
# skews off the 4-tick grid put words across two link_tb.hex lines
SKEWS = [0, 1, 2, 3, 5, -2, 7, 9, -3, 6, 0, 11, 4, -1, 2, 13, 8, 3, -4, 10]
PATTERN = ["1101", "0010", "0010", "0010"] * 2


def meta():
    return {"skews": SKEWS, "reference_lane": 0,
            "segments": [{"first_bit_tick": START + SKEWS[0], "frames": FRAMES}]}


def frame_start(lane, frame):
    return START + SKEWS[lane] + link.FRAME_BITS * frame


def wire(pattern):
    """Random payload bits of every lane with the given alignment word in each frame."""
    rng = np.random.default_rng(11)
    result = link.Wire(START + FRAMES * link.FRAME_BITS + 32)
    for lane in range(link.LANES):
        for frame in range(FRAMES):
            first = frame_start(lane, frame)
            result.bits[lane, first: first + link.FRAME_BITS] = rng.integers(0, 2, link.FRAME_BITS)
            result.bits[lane, first: first + 4] = [int(b) for b in pattern[frame]]
    return result


def tb_lines(source):
    """The wire as run_top.py writes link_tb.hex."""
    return ["1" + "0" * link.LANES if line == "-" else "0" + line for line in source.hex_lines()]


def compare(release, head):
    return identity.link_difference(tb_lines(release), tb_lines(head),
                                    identity.frame_starts(meta()), SIDES)


@pytest.fixture
def pair():
    return wire(["1101"] * FRAMES), wire(PATTERN)


def test_frame_starts_of_two_segments():
    two = {"skews": [0, 3] + [0] * 18, "reference_lane": 0,
           "segments": [{"first_bit_tick": 100, "frames": 2},
                        {"first_bit_tick": 1000, "frames": 1}]}
    starts = identity.frame_starts(two)
    assert starts[0] == {100, 420, 1000}
    assert starts[1] == {103, 423, 1003}


def test_true_pair_passes(pair):
    assert compare(*pair) == (None, 6 * link.LANES)


def test_same_files_pass(pair):
    assert compare(pair[1], pair[1]) == (None, 0)


@pytest.mark.parametrize("lane, frame, bit", [
    (7, 2, 100),        # payload
    (12, 4, 317),       # CRC
])
def test_planted_payload_bit_fails(pair, lane, frame, bit):
    release, head = pair
    tick = frame_start(lane, frame) + bit
    head.flip(lane, tick)
    reason, _ = compare(release, head)
    assert reason.startswith(f"lane {lane}, tick {tick}: a bit outside the alignment words differs")


@pytest.mark.parametrize("lane, frame, word", [
    (4, 3, "0000"),
    (9, 5, "0011"),
    (15, 7, "1111"),
])
def test_planted_wrong_word_fails(pair, lane, frame, word):
    release, head = pair
    first = frame_start(lane, frame)
    head.bits[lane, first: first + 4] = [int(b) for b in word]
    reason, _ = compare(release, head)
    assert reason == (f"lane {lane}, tick {first}: alignment word 1101 on release and "
                      f"{word} on head, where only 1101 against 0010 may differ")


def test_word_off_the_pattern_passes(pair):
    # the place in the pattern is the model's to check, this compare takes 0010 in any frame
    release, head = pair
    first = frame_start(1, 4)
    head.bits[1, first: first + 4] = [0, 0, 1, 0]
    assert compare(release, head) == (None, 6 * link.LANES + 1)


def test_reversed_word_fails(pair):
    release, head = pair
    first = frame_start(6, 3)
    release.bits[6, first: first + 4] = [0, 0, 1, 0]
    head.bits[6, first: first + 4] = [1, 1, 0, 1]
    reason, _ = compare(release, head)
    assert reason.startswith(f"lane 6, tick {first}: alignment word 0010 on release and 1101 "
                             f"on head")


def test_planted_skew_fails(pair):
    release, head = pair
    head.bits[9] = np.roll(head.bits[9], 1)
    reason, _ = compare(release, head)
    assert reason.startswith("lane 9, tick ")


def test_clock_stop_on_one_side_fails(pair):
    release, head = pair
    head.stop_clock(1200, 1600)
    reason, _ = compare(release, head)
    assert reason == "cycle 300 (tick 1200): the link clock stops on head only"


def test_clock_stop_across_a_word_passes(pair):
    release, head = pair
    # lane 2 has skew 2, so its frame 3 word starts two ticks before the stop
    stop = frame_start(2, 3) + 2
    for side in pair:
        side.stop_clock(stop, stop + 400)
    reason, words = compare(release, head)
    assert reason is None and words > 0


def test_cycle_counts_differ(pair):
    release, head = pair
    reason, _ = identity.link_difference(tb_lines(release), tb_lines(head)[:-1],
                                         identity.frame_starts(meta()), SIDES)
    assert reason.startswith("the link vectors hold ")


def test_unparsed_line_fails(pair):
    lines = tb_lines(pair[1])
    lines[5] = lines[5][:-1] + "x"
    reason, _ = identity.link_difference(tb_lines(pair[0]), lines, identity.frame_starts(meta()),
                                         SIDES)
    assert reason.startswith("head: link_tb.hex line 6: cannot parse")


def write_run(folder, source, spi, realign=(20,)):
    folder.mkdir()
    (folder / "link_tb.hex").write_text("\n".join(tb_lines(source)) + "\n")
    (folder / "spi.txt").write_text(spi)
    references = "".join(f"realign 0 {frame} {320 * frame} 320 {folder}/realign_s0_f{frame}.hex\n"
                         for frame in realign)
    (folder / "plan.txt").write_text(f"link {folder}/link_tb.hex 1 4\nbuild 52\n{references}end\n")
    (folder / "meta.json").write_text(json.dumps(meta()))
    return str(folder)


def test_run_folders_compare(pair, tmp_path):
    first = write_run(tmp_path / "release", pair[0], "w 0001 00000000\nc\n")
    second = write_run(tmp_path / "head", pair[1], "w 0001 00000000\nc\n")
    assert identity.stimuli_difference(first, second, SIDES) == (None, 6 * link.LANES)


def test_register_script_difference_fails(pair, tmp_path):
    first = write_run(tmp_path / "release", pair[0], "w 0001 00000000\nc\n")
    second = write_run(tmp_path / "head", pair[1], "w 0001 00000001\nc\n")
    assert identity.stimuli_difference(first, second, SIDES) == \
        ("spi.txt differs: 'w 0001 00000000' on release, 'w 0001 00000001' on head", 0)


@pytest.mark.parametrize("case", ["lane_loss", "clock_loss"])
def test_release_words_keep_the_wire(case, tmp_path):
    # a stuck lane, and a clock stop with a second segment, must come out of both builds alike
    import run_top

    folder = f"{run_top.ROOT}/tests/cases/{case}"
    ours, release = tmp_path / "head", tmp_path / "release"
    release.mkdir()
    meta, _ = run_top.generate(folder, str(ours))
    run_top.convert_link(str(ours), meta)
    run_top.convert_link(str(release), meta, run_top.release_word_link(folder))
    lines = [open(path / "link_tb.hex").read().split() for path in (release, ours)]
    reason, words = identity.link_difference(*lines, identity.frame_starts(meta), SIDES)
    assert reason is None
    if hasattr(link, "align_words"):
        assert words > 0


@pytest.mark.parametrize("release, head, expected", [
    ((20,), (20, 21), None),
    ((20, 21), (20,), "plan.txt differs: 'realign 0 21 6720 320 <out>/realign_s0_f21.hex' on "
                      "release, 'end' on head"),
    ((20,), (22,), "plan.txt differs: 'realign 0 20 6400 320 <out>/realign_s0_f20.hex' on "
                   "release, 'end' on head"),
])
def test_realignment_references(pair, tmp_path, release, head, expected):
    first = write_run(tmp_path / "release", pair[0], "c\n", release)
    second = write_run(tmp_path / "head", pair[1], "c\n", head)
    assert identity.stimuli_difference(first, second, SIDES)[0] == expected
