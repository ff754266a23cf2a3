import re
from pathlib import Path

from axc_solver_model import solve

PAIRS = 4
SAMPLE_BITS = 12
CAPTURE_BITS = 16
SUM_BITS = 36
CAPTURE_ROWS = 4096
DEFAULT_OLDER_TAPS = 3

REPOSITORY = Path(__file__).resolve().parent.parent


# FORMATS

def wrap(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def level(index):
    return 256 * index - 1920


def soft_value(sample, prediction_sum):
    return wrap((1024 * sample - prediction_sum + 512) >> 10, SAMPLE_BITS)


def decision(soft):
    return ((soft & 0xfff) >> 8) ^ 8


def error(sample, level_index):
    return wrap(sample - level(level_index), SAMPLE_BITS)


def pack(values, bits):
    word = 0
    for index, value in enumerate(values):
        word |= (value & ((1 << bits) - 1)) << (bits * index)
    return word


def unpack(word, bits, count=PAIRS):
    return [wrap(word >> (bits * index), bits) for index in range(count)]


# COEFFICIENT WORDS

def word_count(older_taps):
    return 16 + 4 * older_taps


def matrix_index(p, q):
    return 4 * p + q


def tap_index(p, lag, older_taps):
    return 16 + older_taps * p + lag - 2


def older_taps_of_rtl(path=None):
    path = Path(path) if path else REPOSITORY / "rtl" / "axc.sv"
    if not path.exists():
        return DEFAULT_OLDER_TAPS
    match = re.search(r"parameter\b[^;=]*?\bOLDER_TAPS\s*=\s*(\d+)", path.read_text())
    if not match:
        raise ValueError(f"{path}: no OLDER_TAPS default")
    return int(match.group(1))


# PREDICTION LOOP

class Canceller:
    def __init__(self, older_taps):
        self.older_taps = older_taps
        self.active = [0] * word_count(older_taps)
        self.shadow = [0] * word_count(older_taps)
        self.swap_armed = False
        self.cancel_enable = False
        self.override = False
        self.swap_count = 0
        self.history = [[0] * PAIRS for _ in range(older_taps + 1)]   # e(k-1) first

    # register writes
    def write_control(self, value):
        self.cancel_enable = bool(value & 1)
        self.override = bool(value & 2)
        if self.override:
            self.swap_armed = False

    def write_shadow(self, index, value):
        self.shadow[index] = wrap(value, 12)
        self.swap_armed = False

    def arm_swap(self):
        self.swap_armed = True

    def load(self, aborted, words):
        """Apply an update's result. Returns the status flag it sets."""
        if self.override:
            return "DROPPED"
        if aborted:
            return "ABORTED"
        assert len(words) == len(self.shadow)
        self.shadow = [wrap(word, 12) for word in words]
        self.swap_armed = True
        return "DONE"

    def prediction_sums(self):
        if not self.cancel_enable:
            return [0] * PAIRS
        words = self.active
        previous = self.history[0]
        sums = []
        for p in range(PAIRS):
            total = 0
            for q in range(PAIRS):
                total += words[matrix_index(p, q)] * previous[q]
            for lag in range(2, self.older_taps + 2):
                total += words[tap_index(p, lag, self.older_taps)] * self.history[lag - 1][p]
            sums.append(total)
        return sums

    def step(self, samples, frame=False):
        """One accepted vector. Returns (decisions, errors, soft values), pair order."""
        sums = self.prediction_sums()
        softs = [soft_value(samples[p], sums[p]) for p in range(PAIRS)]
        decisions = [decision(soft) for soft in softs]
        errors = [error(samples[p], decisions[p]) for p in range(PAIRS)]
        self.history = [errors] + self.history[:-1]

        # The flagged vector was predicted with the old set above.
        if frame and self.swap_armed:
            self.active = list(self.shadow)
            self.swap_armed = False
            self.swap_count += 1
        return decisions, errors, softs


def sample_for_soft(soft, prediction_sum):
    """The sample that gives this soft value under this prediction sum."""
    return wrap(soft - ((512 - prediction_sum) >> 10), SAMPLE_BITS)


# UPDATE

def capture_word(error_value):
    return error_value & ((1 << CAPTURE_BITS) - 1)


def stat_count(older_taps):
    return 14 + 16 * older_taps


def statistics(rows, older_taps):
    """The engine's 14 + 16L sums over capture rows of four 16-bit words."""
    taps = older_taps
    sums = [0] * stat_count(taps)
    history = [[0] * PAIRS for _ in range(taps + 1)]   # rows k-1 .. k-L-1
    for row in rows:
        current = [wrap(word, CAPTURE_BITS) for word in row]

        index = 0
        for p in range(PAIRS):
            for q in range(p, PAIRS):
                sums[index] += current[p] * current[q]
                index += 1

        for m in range(1, taps + 1):
            older = history[m - 1]
            base = 10 + 16 * (m - 1)
            for p in range(PAIRS):
                for q in range(PAIRS):
                    sums[base + 4 * p + q] += current[p] * older[q]

        oldest = history[taps]
        for p in range(PAIRS):
            sums[10 + 16 * taps + p] += current[p] * oldest[p]

        history = [current] + history[:-1]
    return [wrap(total, SUM_BITS) for total in sums]


def update(rows, older_taps):
    """Statistics and solver result of one capture. Returns (stats, aborted, words)."""
    if len(rows) != CAPTURE_ROWS:
        raise ValueError(f"a capture has {CAPTURE_ROWS} rows, not {len(rows)}")
    stats = statistics(rows, older_taps)
    aborted, words = solve(stats, older_taps)
    if not aborted:
        if len(words) != word_count(older_taps):
            raise ValueError(f"solver returned {len(words)} words")
        for word in words:
            if not -2048 <= word <= 2047:
                raise ValueError(f"solver word {word} outside 12 bits")
    return stats, aborted, words
