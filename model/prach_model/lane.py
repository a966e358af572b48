import numpy as np

from .engine import PASS8_ORDER, SegmentResult, accumulate, correlate, lag_power
from .picker import pick

HISTORY_WORDS = 1024


def bank_location(address):
    """Bank and word of a history address."""
    return (address >> 7) & 1, ((address >> 8) & 3) << 7 | (address & 0x7F)


def run_segment(history_real, history_imag, accumulator, start, offset, root, first, pick_enabled, peaks):
    addresses = (start + np.arange(256)) % HISTORY_WORDS
    images, lag_re, lag_im = correlate(history_real[addresses], history_imag[addresses], root)
    power = lag_power(lag_re, lag_im)
    values = accumulate(accumulator, power, offset, first)
    result = SegmentResult()
    result.images = images
    result.final_real = lag_re
    result.final_imag = lag_im
    result.outputs = [(lag, int(power[lag])) for lag in PASS8_ORDER]
    result.accumulator = values
    if pick_enabled:
        result.candidates = pick(values, peaks)
    return result


class Lane:
    def __init__(self, peaks):
        self.peaks = peaks
        self.history_real = np.zeros(HISTORY_WORDS, dtype=np.int64)
        self.history_imag = np.zeros(HISTORY_WORDS, dtype=np.int64)
        self.accumulator = np.zeros(256, dtype=np.int64)
        self.pointer = 0

    def clear(self):
        # seg_clear returns the write pointer to 0, memory contents stay
        self.pointer = 0

    def fill(self, value):
        self.history_real[:] = value
        self.history_imag[:] = value

    def write(self, real, imag):
        real = np.asarray(real, dtype=np.int64)
        imag = np.asarray(imag, dtype=np.int64)
        count = len(real)
        if count == 0:
            return
        if count > HISTORY_WORDS:
            self.pointer = (self.pointer + count - HISTORY_WORDS) % HISTORY_WORDS
            real = real[-HISTORY_WORDS:]
            imag = imag[-HISTORY_WORDS:]
            count = HISTORY_WORDS
        addresses = (self.pointer + np.arange(count)) % HISTORY_WORDS
        self.history_real[addresses] = real
        self.history_imag[addresses] = imag
        self.pointer = (self.pointer + count) % HISTORY_WORDS

    def segment(self, start, offset, root, first, pick_enabled):
        result = run_segment(self.history_real, self.history_imag, self.accumulator,
                             start, offset, root, first, pick_enabled, self.peaks)
        self.accumulator = result.accumulator
        return result
