# Evaluator tile

from dataclasses import dataclass, field

from .fixed import c_add, c_conj, c_mul, c_round, c_saturate, c_scale, c_sub, clamp, round_shift
from .rate import layer_rate, sum_rate
from .rsqrt import D_MAX, rsqrt

SIZE = 8
OPERAND_BITS = 18
ACC_BITS = 36


@dataclass
class TileTrace:
    """Intermediate values of one group, integers in the formats of the tile."""

    slots: list
    pivots: list = field(default_factory=list)
    D: list = field(default_factory=list)
    R: list = field(default_factory=list)
    R2: list = field(default_factory=list)
    S: list = field(default_factory=lambda: empty_matrix())
    L: list = field(default_factory=lambda: empty_matrix())
    T: list = field(default_factory=lambda: empty_matrix())
    W: list = field(default_factory=lambda: empty_matrix())
    Q: list = field(default_factory=list)
    rates: list = field(default_factory=list)
    sum_rate: int = 0
    clamp: bool = False


def empty_matrix():
    return [[None] * SIZE for _ in range(SIZE)]


def check_operand(value):
    limit = 1 << (OPERAND_BITS - 1)
    assert -limit <= value[0] < limit and -limit <= value[1] < limit, value
    return value


def accumulate(acc, product, subtract=False):
    acc = c_sub(acc, product) if subtract else c_add(acc, product)
    return c_saturate(acc, ACC_BITS)


def multiply(a, b):
    return c_mul(check_operand(a), check_operand(b))


def extract(acc, shift):
    return c_saturate(c_round(acc, shift), OPERAND_BITS)


def load_slots(matrix):
    # Load A times 4 into the lower triangle
    slots = empty_matrix()
    for i in range(SIZE):
        for j in range(i + 1):
            slots[i][j] = c_scale(matrix[i][j], 4)
    return slots


def factor(trace, noise):
    # Run left-looking Cholesky column by column
    for j in range(SIZE):
        acc = {}
        for i in range(j, SIZE):
            acc[i] = c_scale(trace.slots[i][j], 1 << 16)
            for k in range(j):
                acc[i] = accumulate(acc[i], multiply(trace.L[i][k], c_conj(trace.L[j][k])), subtract=True)

        # Clamp the pivot at the rsqrt input
        pivot = round_shift(acc[j][0], 16)
        d = clamp(pivot, 4 * noise, D_MAX)
        r, r_squared = rsqrt(d)
        trace.pivots.append(pivot)
        trace.D.append(d)
        trace.R.append(r)
        trace.R2.append(r_squared)
        trace.clamp |= pivot < 4 * noise

        # Scale the partial column by the reciprocal
        for i in range(j + 1, SIZE):
            trace.S[i][j] = extract(acc[i], 16)
            product = multiply(trace.S[i][j], (r, 0))
            trace.L[i][j] = extract(accumulate((0, 0), product), 13)


def invert(trace):
    # Form W = L^-1 column by column
    for k in range(SIZE):
        trace.W[k][k] = (trace.R[k], 0)
        for i in range(k + 1, SIZE):
            acc = (0, 0)
            for m in range(k, i):
                acc = accumulate(acc, multiply(trace.L[i][m], trace.W[m][k]), subtract=True)
            trace.T[i][k] = extract(acc, 17)
            product = multiply(trace.T[i][k], (trace.R[i], 0))
            trace.W[i][k] = extract(accumulate((0, 0), product), 12)


def inverse_diagonal(trace):
    # Sum |W[i][k]|^2 below the diagonal onto R_k^2
    for k in range(SIZE):
        acc = (trace.R2[k], 0)
        for i in range(k + 1, SIZE):
            acc = accumulate(acc, multiply(trace.W[i][k], c_conj(trace.W[i][k])))
        trace.Q.append(max(acc[0], 0))


def evaluate(matrix, noise, cap):
    """Run one group through the tile and return its TileTrace.

    matrix[a][b] for a >= b holds the gathered 16-bit entries A[a][b].
    """
    trace = TileTrace(slots=load_slots(matrix))
    factor(trace, noise)
    invert(trace)
    inverse_diagonal(trace)
    trace.rates = [layer_rate(noise, q, cap) for q in trace.Q]
    trace.sum_rate = sum_rate(trace.rates)
    return trace
