# Reciprocal square root

import math

from .fixed import clamp, round_real, round_shift

D_MIN = 256
D_MAX = (1 << 17) - 1
R_MAX = (1 << 17) - 1

SEED = {x: round_real(1024 / math.sqrt((x + 0.5) / 16)) for x in range(16, 64)}


def normalize(pivot):
    # Find k so that M = D * 4^k lies in [2^16, 2^18)
    for k in range(5):
        mantissa = pivot << (2 * k)
        if mantissa >= 1 << 16:
            return k, mantissa
    raise AssertionError(f"pivot {pivot} below the rsqrt range")


def rsqrt(pivot):
    """Return R = 2^20 / sqrt(D / 4) and R^2 for a 17-bit pivot D (LSB 2^-2)."""
    assert D_MIN <= pivot <= D_MAX, pivot
    k, mantissa = normalize(pivot)
    seed = SEED[mantissa >> 12]

    # Take one Newton step from the seed
    t = (mantissa * seed * seed) >> 20
    u = 3 * (1 << 16) - t
    r = clamp(round_shift(seed * u, 14 - k), 1, R_MAX)
    return r, r * r
