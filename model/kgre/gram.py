# Correlation builder

import numpy as np

from .fixed import round_shift, saturate

USERS = 64
BEAMS = 32
NOISE_FLOOR = 64
NOISE_CEILING = 16384


def correlations(channel):
    # Form P[i][j] = sum of conj(h_i[b]) h_j[b], exact in int64
    h_re = channel[:, :, 0].astype(np.int64)
    h_im = channel[:, :, 1].astype(np.int64)
    p_re = h_re @ h_re.T + h_im @ h_im.T
    p_im = h_re @ h_im.T - h_im @ h_re.T
    return p_re, p_im


def build_gram(channel, scale, noise, conjugate_lower=True):
    """Return the 64 by 64 Gram as an int64 array of (real, imaginary) pairs.

    With conjugate_lower False the builder rounds P[j][i] for i < j instead,
    which is the wrong orientation and only serves the tests.
    """
    assert 0 <= scale <= 31
    assert NOISE_FLOOR <= noise <= NOISE_CEILING
    p_re, p_im = correlations(channel)
    gram = np.zeros((USERS, USERS, 2), dtype=np.int64)

    # Round and saturate each pair once, then copy its conjugate
    for i in range(USERS):
        for j in range(i + 1, USERS):
            sign = 1 if conjugate_lower else -1
            re = saturate(round_shift(int(p_re[i, j]), scale), 16)
            im = saturate(round_shift(sign * int(p_im[i, j]), scale), 16)
            im *= sign
            gram[i, j] = (re, im)
            gram[j, i] = (re, -im)

    # Add the noise term to each diagonal before its saturation
    for i in range(USERS):
        gram[i, i] = (saturate(round_shift(int(p_re[i, i]), scale) + noise, 16), 0)
    return gram


def saturated_entries(gram):
    return int(np.count_nonzero(np.abs(gram) == 32767))
