import math

import numpy as np

ZC_LENGTH = 139
FFT_SIZE = 256
FIRST_SUBCARRIER_BIN = 187
LAST_SUBCARRIER_BIN = 69
HALF = 70  # 1/2 mod 139


def digrev(address):
    digits = [(address >> (2 * position)) & 3 for position in range(4)]
    return (digits[0] << 6) | (digits[1] << 4) | (digits[2] << 2) | digits[3]


def rev3(index):
    digits = [(index >> (2 * position)) & 3 for position in range(3)]
    return (digits[0] << 4) | (digits[1] << 2) | digits[2]


DIGREV = np.array([digrev(address) for address in range(256)], dtype=np.int64)
REV3 = np.array([rev3(index) for index in range(64)], dtype=np.int64)


def _check_no_tie(scaled):
    fraction = scaled - math.floor(scaled)
    if min(fraction, 1.0 - fraction) < 1e-9:
        raise ArithmeticError("table entry too close to a rounding boundary")


def table_entry(angle):
    cosine = 16384.0 * math.cos(angle) + 0.5
    sine = 16384.0 * math.sin(angle) + 0.5
    _check_no_tie(cosine)
    _check_no_tie(sine)
    return math.floor(cosine), math.floor(sine)


TWIDDLE_COS = np.zeros(256, dtype=np.int64)
TWIDDLE_SIN = np.zeros(256, dtype=np.int64)
for _exponent in range(256):
    TWIDDLE_COS[_exponent], TWIDDLE_SIN[_exponent] = table_entry(2.0 * math.pi * _exponent / FFT_SIZE)

ZC_COS = np.zeros(ZC_LENGTH, dtype=np.int64)
ZC_SIN = np.zeros(ZC_LENGTH, dtype=np.int64)
for _phase in range(ZC_LENGTH):
    ZC_COS[_phase], ZC_SIN[_phase] = table_entry(2.0 * math.pi * _phase / ZC_LENGTH)


def subcarrier_of_bin(bin_index):
    if bin_index <= LAST_SUBCARRIER_BIN:
        return bin_index + 69
    if bin_index >= FIRST_SUBCARRIER_BIN:
        return bin_index - 187
    return None


def bin_of_subcarrier(subcarrier):
    return (subcarrier - 69) % FFT_SIZE


def zc_step(root):
    """Second difference of the phase index, -1/u mod 139 (0 for root 0)."""
    root %= ZC_LENGTH
    if root == 0:
        return 0
    return -pow(root, -1, ZC_LENGTH) % ZC_LENGTH


def zc_first_delta(root):
    step = zc_step(root)
    return (step - 1) * HALF % ZC_LENGTH if step else 0


def zc_phases(root):
    step = zc_step(root)
    delta = zc_first_delta(root)
    phases = []
    phase = 0
    for _subcarrier in range(ZC_LENGTH):
        phases.append(phase)
        phase = (phase + delta) % ZC_LENGTH
        delta = (delta + step) % ZC_LENGTH
    return phases


def zc_phase_closed(root, subcarrier):
    step = zc_step(root)
    if step == 0:
        return 0
    return HALF * subcarrier * (step * subcarrier - 1) % ZC_LENGTH
