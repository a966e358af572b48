from dataclasses import dataclass

import numpy as np

from .tables import FFT_SIZE, ZC_LENGTH, bin_of_subcarrier

SAMPLE_RATE = 3.84e6
CYCLIC_PREFIX = 128


@dataclass
class Preamble:
    beam: int
    root: int
    arrival: int
    amplitude: float
    repetitions: int
    frequency_offset: float = 0.0
    cyclic_prefix: int = CYCLIC_PREFIX


def zadoff_chu(root):
    """x_u(i) of TS 38.211, section 6.3.3.1, for i = 0 to 138."""
    index = np.arange(ZC_LENGTH)
    return np.exp(-1j * np.pi * root * index * (index + 1) / ZC_LENGTH)


def reference_spectrum(root):
    """y_u(n), the 139-point DFT of x_u, placed on the bins of its subcarriers."""
    spectrum = np.zeros(FFT_SIZE, dtype=complex)
    subcarriers = np.arange(ZC_LENGTH)
    # root 0 has no Zadoff-Chu sequence, so its preamble takes the spectrum that its reference matches
    if root % ZC_LENGTH == 0:
        spectrum[bin_of_subcarrier(subcarriers)] = 1.0
    else:
        spectrum[bin_of_subcarrier(subcarriers)] = np.fft.fft(zadoff_chu(root))
    return spectrum


def preamble_symbol(root):
    """256 samples of one repetition, scaled to unit mean power."""
    symbol = np.fft.ifft(reference_spectrum(root))
    return symbol / np.sqrt(np.mean(np.abs(symbol) ** 2))


def preamble_waveform(root, repetitions, cyclic_prefix=CYCLIC_PREFIX):
    symbol = preamble_symbol(root)
    body = np.tile(symbol, repetitions)
    return np.concatenate([body[len(body) - cyclic_prefix:], body]) if cyclic_prefix else body


def add_preamble(signal, preamble):
    """Adds one UE's preamble, whose arrival is its first sample after the prefix."""
    waveform = preamble.amplitude * preamble_waveform(preamble.root, preamble.repetitions,
                                                      preamble.cyclic_prefix)
    first = preamble.arrival - preamble.cyclic_prefix
    positions = first + np.arange(len(waveform))
    if preamble.frequency_offset:
        waveform = waveform * np.exp(2j * np.pi * preamble.frequency_offset * positions / SAMPLE_RATE)
    inside = (positions >= 0) & (positions < signal.shape[0])
    signal[positions[inside], preamble.beam] += waveform[inside]


def noise(count, beams, level, seed):
    generator = np.random.default_rng(seed)
    scale = level / np.sqrt(2.0)
    real = generator.standard_normal((count, beams))
    imag = generator.standard_normal((count, beams))
    return scale * (real + 1j * imag)


def quantize(signal):
    real = np.clip(np.rint(signal.real), -32768, 32767).astype(np.int64)
    imag = np.clip(np.rint(signal.imag), -32768, 32767).astype(np.int64)
    return real, imag


def compose(count, preambles, noise_level, seed, beams=4):
    signal = noise(count, beams, noise_level, seed) if noise_level else np.zeros((count, beams), dtype=complex)
    for preamble in preambles:
        add_preamble(signal, preamble)
    return quantize(signal)
