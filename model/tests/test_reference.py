import numpy as np
import pytest

from prach_model.engine import zc_reference
from prach_model.signal import preamble_symbol, reference_spectrum
from prach_model.tables import ZC_LENGTH, bin_of_subcarrier, zc_phases

SUBCARRIERS = np.arange(ZC_LENGTH)
BINS = bin_of_subcarrier(SUBCARRIERS)


def dft_of_sequence(root):
    index = np.arange(ZC_LENGTH)
    sequence = np.exp(-1j * np.pi * root * index * (index + 1) / ZC_LENGTH)
    return np.array([np.sum(sequence * np.exp(-2j * np.pi * index * n / ZC_LENGTH)) for n in range(ZC_LENGTH)])


def engine_reference(root):
    """cos + j sin of 2 pi phi / 139 on every subcarrier, as pass 4 multiplies a bin."""
    return np.exp(2j * np.pi * np.array(zc_phases(root)) / ZC_LENGTH)


@pytest.mark.parametrize("root", range(1, ZC_LENGTH))
def test_reference_is_the_conjugate_spectrum(root):
    spectrum = dft_of_sequence(root)
    product = spectrum * engine_reference(root)
    assert np.allclose(product, product[0], atol=1e-9 * np.sqrt(ZC_LENGTH))
    assert abs(abs(product[0]) - np.sqrt(ZC_LENGTH)) < 1e-9

    # the table values, within their rounding
    cosine, sine, used = zc_reference(root)
    table = (cosine[BINS] + 1j * sine[BINS]) / 16384
    table_product = spectrum * table
    assert np.max(np.abs(table_product - product[0])) < 2e-4 * np.sqrt(ZC_LENGTH)
    assert used.sum() == ZC_LENGTH and used[BINS].all()


@pytest.mark.parametrize("root", [1, 2, 25, 70, 129, 138, 139 + 25])
def test_preamble_spectrum(root):
    assert np.allclose(reference_spectrum(root)[BINS], dft_of_sequence(root % ZC_LENGTH), atol=1e-9)
    assert np.count_nonzero(np.abs(reference_spectrum(root)) > 1e-9) == ZC_LENGTH


@pytest.mark.parametrize("root", [1, 2, 25, 70, 129, 138])
@pytest.mark.parametrize("lag", [0, 37, 128, 255])
def test_matched_peak_at_the_lag(root, lag):
    received = preamble_symbol(root)[(np.arange(256) - lag) % 256]
    weighted = np.zeros(256, dtype=complex)
    weighted[BINS] = np.fft.fft(received)[BINS] * engine_reference(root)
    correlation = np.abs(np.fft.ifft(weighted))
    matched = np.sum(np.abs(weighted)) / 256
    assert int(np.argmax(correlation)) == lag
    assert correlation[lag] > 0.9999 * matched
    # 139 of 256 bins leave the neighbouring lags 0.58 of the peak's amplitude
    away = np.delete(correlation, [(lag - 1) % 256, lag, (lag + 1) % 256])
    assert np.max(away) < 0.25 * matched


def test_other_root_gives_no_peak():
    received = preamble_symbol(25)
    weighted = np.zeros(256, dtype=complex)
    weighted[BINS] = np.fft.fft(received)[BINS] * engine_reference(70)
    correlation = np.abs(np.fft.ifft(weighted))
    assert np.max(correlation) < 0.2 * np.sum(np.abs(weighted)) / 256
