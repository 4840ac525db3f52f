# Fixed-point functions
import math

import numpy as np


def R(x, s):
    if s == 0:
        return x
    return (x + (1 << (s - 1))) >> s


def SAT(x, w):
    limit = (1 << (w - 1)) - 1
    if isinstance(x, np.ndarray):
        return np.clip(x, -limit, limit)
    return max(-limit, min(limit, x))


def clamp(x, low, high):
    if isinstance(x, np.ndarray):
        return np.clip(x, low, high)
    return max(low, min(high, x))


def isqrt(x):
    if not isinstance(x, np.ndarray):
        return math.isqrt(int(x))

    x = np.asarray(x, dtype=np.int64)
    if np.any(x < 0):
        raise ValueError("isqrt of a negative value")
    root = np.floor(np.sqrt(x.astype(np.float64))).astype(np.int64)

    # Correct the float estimate, which can be one off near perfect squares
    root = np.where(root * root > x, root - 1, root)
    root = np.where((root + 1) * (root + 1) <= x, root + 1, root)
    return root
