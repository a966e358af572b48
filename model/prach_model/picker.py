import numpy as np

from .arithmetic import MASK24

POWER_SHIFT = 7


def local_maxima(values):
    values = np.asarray(values, dtype=np.int64)
    left = np.roll(values, 1)
    right = np.roll(values, -1)
    return np.nonzero((values > left) & (values >= right))[0]


def candidate_power(value):
    return min(int(value) >> POWER_SHIFT, MASK24)


def candidate_word(lag, value):
    return ((int(lag) & 0xFF) << 24) | candidate_power(value)


def pick(values, peaks):
    """Candidate words of one picking segment, strongest first, 0 for unused entries."""
    maxima = sorted(local_maxima(values), key=lambda lag: (-int(values[lag]), int(lag)))
    words = [candidate_word(lag, values[lag]) for lag in maxima[:peaks]]
    return words + [0] * (peaks - len(words))


def word_lag(word):
    return (word >> 24) & 0xFF


def word_power(word):
    return word & MASK24
