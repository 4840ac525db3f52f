# Rounding, saturation and square root
import math

import numpy as np
import pytest

from model.fixed import R, SAT, clamp, isqrt


@pytest.mark.parametrize("x, s, expected", [
    (5, 1, 3), (-5, 1, -2), (3, 1, 2), (-3, 1, -1), (-6, 2, -1), (-7, 2, -2), (6, 2, 2),
    (7, 0, 7), (-7, 0, -7), (0x8000, 16, 1), (0x7FFF, 16, 0), (-0x8000, 16, 0), (-0x8001, 16, -1),
    ((1 << 40) + (1 << 15), 16, (1 << 24) + 1),
])
def test_round_half_up(x, s, expected):
    assert R(x, s) == expected
    assert R(np.array([x], dtype=np.int64), s).tolist() == [expected]


@pytest.mark.parametrize("x, w, expected", [
    (131071, 18, 131071), (131072, 18, 131071), (-131071, 18, -131071), (-131072, 18, -131071),
    (-200000, 18, -131071), (32768, 16, 32767), (-32768, 16, -32767), (0, 16, 0), (-1, 16, -1),
])
def test_symmetric_saturation(x, w, expected):
    assert SAT(x, w) == expected
    assert SAT(np.array([x], dtype=np.int64), w).tolist() == [expected]


def test_negation_is_exact_after_saturation():
    values = np.arange(-140000, 140000, 97, dtype=np.int64)
    assert np.array_equal(-SAT(values, 18), SAT(-values, 18))


def test_clamp_edges():
    assert clamp(40000, -32768, 32767) == 32767
    assert clamp(-40000, -32768, 32767) == -32768
    assert clamp(np.array([-32768, 32767]), -32768, 32767).tolist() == [-32768, 32767]


def test_isqrt_edges():
    for x, expected in [(0, 0), (1, 1), (2, 1), (3, 1), (4, 2), (2 ** 31 - 1, 46340), (2 ** 40, 2 ** 20)]:
        assert isqrt(x) == expected
    roots = np.array([1, 46340, 46341, 2 ** 26 + 1, 2 ** 31 - 1], dtype=np.int64)
    squares = roots * roots
    assert np.array_equal(isqrt(squares), roots)
    assert np.array_equal(isqrt(squares - 1), roots - 1)
    assert np.array_equal(isqrt(squares + 1), roots)
    rng = np.random.default_rng(7)
    values = rng.integers(0, 2 ** 62, 5000)
    assert isqrt(values).tolist() == [math.isqrt(int(v)) for v in values]


def test_isqrt_refuses_negative():
    with pytest.raises(ValueError):
        isqrt(np.array([4, -1]))
