STAT_BITS = 36
NORMAL_BITS = 24          # normalized statistics lie in [-2^24, 2^24)
DELTA = 256               # diagonal load, normalized LSBs
FRACTION = 24             # fractional bits of a ratio
RATIO_BITS = 34           # Q9.24, symmetric
SUM_BITS = 28             # normalized units, symmetric
WORD_FRACTION = 10
WORD_BITS = 12
DIVIDE_STEPS = 34         # quotient bits before rounding


class Abort(Exception):
    pass


# INDEXING

def word_count(older_taps):
    return 16 + 4 * older_taps


def stat_count(older_taps):
    return 14 + 16 * older_taps


def r0_index(p, q):
    if p > q:
        p, q = q, p
    return [0, 4, 7, 9][p] + q - p


def lag_index(m, p, q, older_taps):
    """Index of R_m[p][q], m = 1..L, and of r_p(L+1) for m = L+1, p = q."""
    if m == older_taps + 1:
        assert p == q
        return 10 + 16 * older_taps + p
    return 10 + 16 * (m - 1) + 4 * p + q


def own_lag_index(p, m, older_taps):
    """Index of r_p(m), m = 0..L+1."""
    if m == 0:
        return r0_index(p, p)
    return lag_index(m, p, p, older_taps)


# ARITHMETIC

def round_shift(value, shift):
    """Arithmetic right shift, rounding half up."""
    return (value + (1 << (shift - 1))) >> shift


def check(value, bits, reason):
    """Symmetric range check of a stored value: |value| < 2^(bits-1)."""
    if not -(1 << (bits - 1)) < value < (1 << (bits - 1)):
        raise Abort(reason)
    return value


def divide(numerator, divisor):
    """Ratio numerator / divisor with FRACTION bits, nearest, ties away from zero."""
    assert divisor > 0
    magnitude = abs(numerator)
    if (magnitude >> (DIVIDE_STEPS - FRACTION - 1)) >= divisor:
        raise Abort("quotient")
    truncated = (magnitude << (FRACTION + 1)) // divisor
    rounded = (truncated + 1) >> 1
    quotient = -rounded if numerator < 0 else rounded
    return check(quotient, RATIO_BITS, "quotient")


def dot(init, init_shift, terms, out_shift, bits):
    """Exact init * 2^init_shift - sum of products, then one rounding shift."""
    accumulator = init << init_shift
    for ratio, other in terms:
        accumulator -= ratio * other
    reason = "ratio" if bits == RATIO_BITS else "sum"
    return check(round_shift(accumulator, out_shift), bits, reason)


def to_word(ratio):
    word = round_shift(ratio, FRACTION - WORD_FRACTION)
    if not -(1 << (WORD_BITS - 1)) <= word < (1 << (WORD_BITS - 1)):
        raise Abort("word")
    return word


# NORMALIZATION

def normal_shift(stats):
    merged = 0
    for value in stats:
        merged |= value if value >= 0 else ~value
    return max(0, merged.bit_length() - NORMAL_BITS)


# FACTOR AND SOLVE

def factor(size, element):
    """Row-oriented LDL^T of the matrix element(i, j) + DELTA I."""
    lower = {}
    pivot = []
    for i in range(size):
        partial = []
        for j in range(i):
            terms = [(lower[j, k], partial[k]) for k in range(j)]
            partial.append(dot(element(i, j), FRACTION, terms, FRACTION, SUM_BITS))
            lower[i, j] = divide(partial[j], pivot[j])
        terms = [(lower[i, k], partial[k]) for k in range(i)]
        value = dot(element(i, i) + DELTA, FRACTION, terms, FRACTION, SUM_BITS)
        if value <= 0:
            raise Abort("pivot")
        pivot.append(value)
    return lower, pivot


def substitute(lower, pivot, right):
    """Forward, divide and back substitution. Returns ratios with FRACTION bits."""
    size = len(pivot)
    vector = []
    for i in range(size):
        terms = [(lower[i, k], vector[k]) for k in range(i)]
        vector.append(dot(right[i], FRACTION, terms, FRACTION, SUM_BITS))
    for i in reversed(range(size)):
        scaled = divide(vector[i], pivot[i])
        terms = [(lower[k, i], vector[k]) for k in range(i + 1, size)]
        vector[i] = dot(scaled, FRACTION, terms, FRACTION, RATIO_BITS)
        to_word(vector[i])
    return vector


def solve(stats, older_taps):
    """Return (aborted, words) for 14 + 16L raw sums in statistic-index order.

    words holds the signed values of the 16 + 4L coefficient words in
    word-index order, each in [-2048, 2047]. It is empty after an abort.
    """
    reason, words = solve_with_reason(stats, older_taps)
    return reason is not None, words


def solve_with_reason(stats, older_taps):
    """As solve, but the first element names the abort ("pivot", "quotient",
    "sum", "ratio", "word") or is None."""
    assert 2 <= older_taps <= 5
    assert len(stats) == stat_count(older_taps)
    for value in stats:
        assert -(1 << (STAT_BITS - 1)) <= value < (1 << (STAT_BITS - 1))
    try:
        return None, _solve(stats, older_taps)
    except Abort as abort:
        return abort.args[0], []


def _solve(stats, older_taps):
    taps = older_taps
    shift = normal_shift(stats)
    normal = [value >> shift for value in stats]
    words = [0] * word_count(taps)

    lower, pivot = factor(4, lambda i, j: normal[r0_index(i, j)])
    for p in range(4):
        right = [normal[lag_index(1, p, q, taps)] for q in range(4)]
        row = substitute(lower, pivot, right)
        for q in range(4):
            words[4 * p + q] = to_word(row[q])

    for p in range(4):
        lower, pivot = factor(taps, lambda i, j: normal[own_lag_index(p, abs(i - j), taps)])
        right = []
        for l in range(2, taps + 2):
            terms = [(words[4 * p + q], normal[lag_index(l - 1, q, p, taps)]) for q in range(4)]
            own = normal[own_lag_index(p, l, taps)]
            right.append(dot(own, WORD_FRACTION, terms, WORD_FRACTION, SUM_BITS))
        taps_solution = substitute(lower, pivot, right)
        for l in range(2, taps + 2):
            words[16 + taps * p + l - 2] = to_word(taps_solution[l - 2])
    return words

