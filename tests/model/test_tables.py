# Generated tables against the figures of the specification
import math

import numpy as np

from model import dsp

TABLES = dsp.default_tables()


def naf_digits(value):
    count = 0
    value = abs(int(value))
    while value:
        if value & 1:
            count += 1
            value -= 2 - (value & 3)
        value >>= 1
    return count


def test_parameters():
    assert (TABLES["K"], TABLES["L"], TABLES["G"]) == (13, 96, 2)
    assert (TABLES["T1"], TABLES["T2"]) == (31000, 32000)


def test_prototype():
    h = TABLES["h"]
    assert len(h) == 224
    assert int(h.sum()) == 2 ** 21
    assert int(np.abs(h).max()) == 60759
    assert np.abs(h).max() <= 131071


def test_halfband_odd_phase():
    hb = TABLES["hb"]
    K = TABLES["K"]
    assert len(hb) == 2 * K
    assert np.array_equal(hb, hb[::-1])
    assert hb[K:].tolist() == [83072, -26688, 14880, -9504, 6344, -4272, 2836, -1828, 1132, -654, 351, -168, 60]
    assert int(hb.sum()) == 131122
    assert [naf_digits(v) for v in hb[K:]] == [4, 4, 4, 4, 5, 4, 5, 4, 4, 4, 4, 3, 2]


def test_window():
    w = TABLES["w"]
    L = TABLES["L"]
    assert len(w) == 2 * L + 1
    assert w[0] == 65536 and w[2 * L] == 3749
    assert np.all(np.diff(w) <= 0)


def test_trig_tables_follow_their_formulas():
    for i in range(64):
        assert TABLES["W_cos"][i] == round(65536 * math.cos(2 * math.pi * i / 64))
        assert TABLES["W_sin"][i] == round(65536 * math.sin(2 * math.pi * i / 64))
    for i in range(128):
        assert TABLES["Ec"][i] == round(65536 * math.cos(math.pi * i / 64))
        assert TABLES["Es"][i] == round(65536 * math.sin(math.pi * i / 64))
        assert TABLES["Ec"][(128 - i) % 128] == TABLES["Ec"][i]
        assert TABLES["Es"][(128 - i) % 128] == -TABLES["Es"][i]
    assert np.array_equal(TABLES["W_cos"], dsp.TRIG["W_cos"]) and np.array_equal(TABLES["Es"], dsp.TRIG["Es"])
