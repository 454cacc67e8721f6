# Layer rate and sum rate

import math

from .fixed import clamp, round_real

LOG = [round_real(512 * math.log2(1 + (x + 0.5) / 128)) for x in range(128)]
SUM_MAX = 32767


def layer_rate(noise, q, cap):
    """Return -log2(N Q 2^-40) in Q7.9, clamped to [0, cap]."""
    product = noise * q
    if product == 0:
        return cap
    e = product.bit_length() - 1
    x = ((product << 7) >> e) & 0x7F
    rate = (40 - e) * 512 - LOG[x]
    return clamp(rate, 0, cap)


def sum_rate(rates):
    return min(sum(rates), SUM_MAX)
