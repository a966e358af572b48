import numpy as np

MASK16 = 0xFFFF
MASK24 = 0xFFFFFF
MASK32 = 0xFFFFFFFF


def round_shift(value, shift):
    if shift == 0:
        return value
    return (value + (1 << (shift - 1))) >> shift


def sat16(value):
    return np.clip(value, -32768, 32767)


def sign_extend(value, bits):
    value &= (1 << bits) - 1
    if value >> (bits - 1):
        value -= 1 << bits
    return value


def pack_complex(real, imag):
    real = np.asarray(real, dtype=np.int64)
    imag = np.asarray(imag, dtype=np.int64)
    return ((real & MASK16) << 16) | (imag & MASK16)


def unpack_complex(words):
    words = np.asarray(words, dtype=np.int64) & MASK32
    real = (words >> 16) & MASK16
    imag = words & MASK16
    real = np.where(real >= 32768, real - 65536, real)
    imag = np.where(imag >= 32768, imag - 65536, imag)
    return real, imag


def circular_distance(first, second):
    difference = (first - second) % 256
    return min(difference, 256 - difference)
