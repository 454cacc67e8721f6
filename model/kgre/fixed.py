# Fixed-point helpers

import math


def round_shift(value, shift):
    if shift == 0:
        return value
    return (value + (1 << (shift - 1))) >> shift


def saturate(value, bits):
    limit = (1 << (bits - 1)) - 1
    return max(-limit, min(limit, value))


def clamp(value, low, high):
    return max(low, min(high, value))


def round_real(value):
    return math.floor(value + 0.5)


def to_signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


# Complex values are (real, imaginary) pairs of integers

def c_mul(a, b):
    return (a[0] * b[0] - a[1] * b[1], a[0] * b[1] + a[1] * b[0])


def c_conj(a):
    return (a[0], -a[1])


def c_add(a, b):
    return (a[0] + b[0], a[1] + b[1])


def c_sub(a, b):
    return (a[0] - b[0], a[1] - b[1])


def c_round(a, shift):
    return (round_shift(a[0], shift), round_shift(a[1], shift))


def c_saturate(a, bits):
    return (saturate(a[0], bits), saturate(a[1], bits))


def c_scale(a, factor):
    return (a[0] * factor, a[1] * factor)
