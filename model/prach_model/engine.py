from dataclasses import dataclass, field

import numpy as np

from .arithmetic import round_shift, sat16
from .tables import DIGREV, REV3, TWIDDLE_COS, TWIDDLE_SIN, ZC_COS, ZC_SIN, subcarrier_of_bin, zc_phases

PASSES = 9
READ_ORDER = (0, 2, 1, 3)
FORWARD_SHIFT = 2
INVERSE_SHIFT = 1
POWER_SHIFT = 5
ACCUMULATOR_MAX = (1 << 32) - 1


def butterfly_elements(stage, butterfly):
    span = 4 ** (3 - stage)
    base = (butterfly // span) * 4 * span
    index = butterfly % span
    return [base + index + position * span for position in range(4)], index, span


def butterfly_order(pass_number):
    if pass_number == 8:
        return [int(REV3[butterfly]) for butterfly in range(64)]
    return list(range(64))


def read_addresses(pass_number):
    if pass_number == 4:
        return [int(DIGREV[bin_index]) for bin_index in range(256)]
    stage = pass_number if pass_number < 4 else pass_number - 5
    addresses = []
    for butterfly in butterfly_order(pass_number):
        elements, _, _ = butterfly_elements(stage, butterfly)
        for position in READ_ORDER:
            element = elements[position]
            addresses.append(element if pass_number < 4 else int(DIGREV[element]))
    return addresses


def read_after_read_gap():
    # smallest distance, in cycles, from a pass's read of an address to the
    # next pass's read of it, with one read per cycle and no bubble
    best = None
    for pass_number in range(PASSES - 1):
        current = read_addresses(pass_number)
        following = read_addresses(pass_number + 1)
        current_cycle = {address: pass_number * 256 + cycle for cycle, address in enumerate(current)}
        for cycle, address in enumerate(following):
            gap = (pass_number + 1) * 256 + cycle - current_cycle[address]
            if best is None or gap < best[0]:
                best = (gap, pass_number, address)
    return best


def _stage_index_arrays(stage):
    span = 4 ** (3 - stage)
    butterflies = np.arange(64)
    base = (butterflies // span) * 4 * span
    index = butterflies % span
    elements = base[:, None] + index[:, None] + np.arange(4)[None, :] * span
    exponents = np.arange(4)[None, :] * index[:, None] * (64 // span)
    return elements, exponents


STAGE_ELEMENTS = []
STAGE_EXPONENTS = []
for _stage in range(4):
    _elements, _exponents = _stage_index_arrays(_stage)
    STAGE_ELEMENTS.append(_elements)
    STAGE_EXPONENTS.append(_exponents)


def radix4_stage(real, imag, stage, inverse):
    """One radix-4 stage on arrays in logical element order."""
    elements = STAGE_ELEMENTS[stage]
    exponents = STAGE_EXPONENTS[stage]
    shift = INVERSE_SHIFT if inverse else FORWARD_SHIFT
    a_re = [real[elements[:, position]] for position in range(4)]
    a_im = [imag[elements[:, position]] for position in range(4)]

    t0_re, t0_im = a_re[0] + a_re[2], a_im[0] + a_im[2]
    t1_re, t1_im = a_re[0] - a_re[2], a_im[0] - a_im[2]
    t2_re, t2_im = a_re[1] + a_re[3], a_im[1] + a_im[3]
    t3_re, t3_im = a_re[1] - a_re[3], a_im[1] - a_im[3]

    y_re = [t0_re + t2_re, None, t0_re - t2_re, None]
    y_im = [t0_im + t2_im, None, t0_im - t2_im, None]
    minus_j = (t1_re + t3_im, t1_im - t3_re)
    plus_j = (t1_re - t3_im, t1_im + t3_re)
    if inverse:
        minus_j, plus_j = plus_j, minus_j
    y_re[1], y_im[1] = minus_j
    y_re[3], y_im[3] = plus_j

    out_re = real.copy()
    out_im = imag.copy()
    for position in range(4):
        z_re = sat16(round_shift(y_re[position], shift))
        z_im = sat16(round_shift(y_im[position], shift))
        cosine = TWIDDLE_COS[exponents[:, position]]
        sine = TWIDDLE_SIN[exponents[:, position]]
        if inverse:
            w_re = sat16(round_shift(z_re * cosine - z_im * sine, 14))
            w_im = sat16(round_shift(z_im * cosine + z_re * sine, 14))
        else:
            w_re = sat16(round_shift(z_re * cosine + z_im * sine, 14))
            w_im = sat16(round_shift(z_im * cosine - z_re * sine, 14))
        out_re[elements[:, position]] = w_re
        out_im[elements[:, position]] = w_im
    return out_re, out_im


def zc_reference(root):
    """Table values (Cz, Sz) for every bin, zero outside the subcarriers."""
    phases = zc_phases(root)
    cosine = np.zeros(256, dtype=np.int64)
    sine = np.zeros(256, dtype=np.int64)
    used = np.zeros(256, dtype=bool)
    for bin_index in range(256):
        subcarrier = subcarrier_of_bin(bin_index)
        if subcarrier is None:
            continue
        cosine[bin_index] = ZC_COS[phases[subcarrier]]
        sine[bin_index] = ZC_SIN[phases[subcarrier]]
        used[bin_index] = True
    return cosine, sine, used


_ZC_CACHE = {}


def zc_product(real, imag, root):
    """Pass 4 on bins in natural order."""
    key = root % 139
    if key not in _ZC_CACHE:
        _ZC_CACHE[key] = zc_reference(key)
    cosine, sine, used = _ZC_CACHE[key]
    out_re = sat16(round_shift(real * cosine - imag * sine, 14))
    out_im = sat16(round_shift(imag * cosine + real * sine, 14))
    return np.where(used, out_re, 0), np.where(used, out_im, 0)


@dataclass
class SegmentResult:
    images: list = field(default_factory=list)
    final_real: np.ndarray = None
    final_imag: np.ndarray = None
    outputs: list = field(default_factory=list)
    accumulator: np.ndarray = None
    candidates: list = None


def pass8_output_order():
    order = []
    for butterfly_prime in range(64):
        for position in READ_ORDER:
            order.append(64 * position + butterfly_prime)
    return order


PASS8_ORDER = pass8_output_order()


def correlate(samples_real, samples_imag, root):
    """Passes 0 to 8 on one segment.

    Returns the work-memory image after each of passes 0 to 7 (indexed by
    address) and the pass-8 results indexed by lag.
    """
    real = np.asarray(samples_real, dtype=np.int64).copy()
    imag = np.asarray(samples_imag, dtype=np.int64).copy()
    images = []

    # forward transform, logical element e at address e
    for stage in range(4):
        real, imag = radix4_stage(real, imag, stage, inverse=False)
        images.append((real.copy(), imag.copy()))

    # bins in natural order, bin k at address digrev(k)
    bins_re = real[DIGREV]
    bins_im = imag[DIGREV]
    bins_re, bins_im = zc_product(bins_re, bins_im, root)
    memory_re = np.zeros(256, dtype=np.int64)
    memory_im = np.zeros(256, dtype=np.int64)
    memory_re[DIGREV] = bins_re
    memory_im[DIGREV] = bins_im
    images.append((memory_re.copy(), memory_im.copy()))

    # inverse transform, logical element e at address digrev(e)
    real, imag = bins_re, bins_im
    for stage in range(4):
        real, imag = radix4_stage(real, imag, stage, inverse=True)
        if stage < 3:
            memory_re = np.zeros(256, dtype=np.int64)
            memory_im = np.zeros(256, dtype=np.int64)
            memory_re[DIGREV] = real
            memory_im[DIGREV] = imag
            images.append((memory_re, memory_im))

    # lag l sits at address digrev(digrev(l)) = l
    lag_re = np.zeros(256, dtype=np.int64)
    lag_im = np.zeros(256, dtype=np.int64)
    lag_re[DIGREV] = real
    lag_im[DIGREV] = imag
    return images, lag_re, lag_im


def lag_power(lag_re, lag_im):
    return (lag_re * lag_re + lag_im * lag_im) >> POWER_SHIFT


def accumulate(accumulator, power, offset, first):
    addresses = (np.arange(256) + offset) % 256
    updated = np.asarray(accumulator, dtype=np.int64).copy()
    if first:
        updated[addresses] = power
    else:
        updated[addresses] = np.minimum(updated[addresses] + power, ACCUMULATOR_MAX)
    return updated
