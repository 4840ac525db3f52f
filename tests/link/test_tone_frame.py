# Single tones against the lane alignment
import os
import sys

import numpy as np
import pytest

ROOT = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..")
sys.path.insert(0, ROOT)
sys.path.insert(0, os.path.join(ROOT, "tb", "link"))

from model import link  # noqa: E402
from link_reference import Reference  # noqa: E402


def tone_stream(cycles, amplitude, frames):
    angle = 2 * np.pi * cycles * np.arange(5 * frames)
    samples = np.zeros((5 * frames, 52, 2), dtype=np.int64)
    samples[:, 32, 0] = np.round(amplitude * np.cos(angle))
    samples[:, 32, 1] = np.round(amplitude * np.sin(angle))
    return link.transmit(samples)


def hunt_from(stream, bit):
    wire = link.Wire(stream.shape[1] - bit)
    wire.place(stream[:, bit:], 0, [0] * 20, 0)
    return wire


# Slot 32 at 0.1 cycles per sample changes the sign of its samples from frame to frame. At
# amplitude 1004 its lane 0 words at bit 304 read 0010 and 1101 in turn, and both framings there
# pass the CRC. No four words of the pattern alternate, so lane 0 must drop that framing at its
# third or fourth word. From bit 2161 lane 0 is the last lane in.
@pytest.mark.parametrize("bit", [1, 100, 200, 300, 721, 2161])
def test_no_lane_comes_into_frame_on_a_tone_that_changes_sign_every_frame(bit):
    stream = tone_stream(0.1, 1004, 48)
    receiver = link.Receiver(hunt_from(stream, bit)).run()
    in_frame = [e for e in receiver.events if e["kind"] == "lane_in_frame"]
    assert {e["lane"] for e in in_frame} == set(range(20))
    assert not [(e["lane"], e["start"]) for e in in_frame if (e["start"] + bit) % 320]

    reference = Reference(hunt_from(stream, bit)).run()
    assert reference.frames
    assert not [e for e in reference.events if e[0] == "loss"]
    for frame in reference.frames:
        assert all((start + bit) % 320 == 0 for start in frame["starts"].values())
