import numpy as np

from prach_model.engine import PASS8_ORDER, correlate, radix4_stage, read_addresses, read_after_read_gap
from prach_model.tables import DIGREV


def forward_bins(real, imag):
    images, _, _ = correlate(real, imag, 1)
    image_real, image_imag = images[3]
    return image_real[DIGREV], image_imag[DIGREV]


def test_impulse_gives_flat_spectrum():
    real = np.zeros(256, dtype=np.int64)
    imag = np.zeros(256, dtype=np.int64)
    real[0], imag[0] = 25600, -12800
    bins_real, bins_imag = forward_bins(real, imag)
    assert np.all(bins_real == 100)
    assert np.all(bins_imag == -50)


def test_tone_lands_in_its_bin():
    index = np.arange(256)
    tone = 20000 * np.exp(2j * np.pi * 5 * index / 256)
    bins_real, bins_imag = forward_bins(np.rint(tone.real).astype(np.int64), np.rint(tone.imag).astype(np.int64))
    assert abs(bins_real[5] - 20000) <= 2 and abs(bins_imag[5]) <= 2
    others = np.delete(np.abs(bins_real) + np.abs(bins_imag), 5)
    assert others.max() <= 3


def test_forward_matches_numpy():
    generator = np.random.default_rng(7)
    for _ in range(5):
        real = generator.integers(-12000, 12000, 256)
        imag = generator.integers(-12000, 12000, 256)
        bins_real, bins_imag = forward_bins(real, imag)
        reference = np.fft.fft(real + 1j * imag) / 256
        assert np.max(np.abs(bins_real + 1j * bins_imag - reference)) < 3


def test_inverse_matches_numpy():
    generator = np.random.default_rng(8)
    real = generator.integers(-2000, 2000, 256)
    imag = generator.integers(-2000, 2000, 256)
    out_real, out_imag = real, imag
    for stage in range(4):
        out_real, out_imag = radix4_stage(out_real, out_imag, stage, inverse=True)
    result = np.zeros(256, dtype=complex)
    result[DIGREV] = out_real + 1j * out_imag
    reference = np.fft.ifft(real + 1j * imag) * 256 / 16
    assert np.max(np.abs(result - reference)) < 8


def test_zadoff_chu_pass_clears_unused_bins():
    generator = np.random.default_rng(9)
    images, _, _ = correlate(generator.integers(-9000, 9000, 256), generator.integers(-9000, 9000, 256), 17)
    image_real, image_imag = images[4]
    unused = DIGREV[70:187]
    assert np.all(image_real[unused] == 0) and np.all(image_imag[unused] == 0)
    assert np.count_nonzero(image_real[DIGREV[:70]]) > 60


def test_read_after_read_gap():
    assert read_after_read_gap() == (31, 3, 240)


def test_read_orders():
    for pass_number in range(9):
        assert sorted(read_addresses(pass_number)) == list(range(256))
    assert read_addresses(0)[:8] == [0, 128, 64, 192, 1, 129, 65, 193]
    assert read_addresses(3)[:8] == [0, 2, 1, 3, 4, 6, 5, 7]
    assert read_addresses(4)[:4] == [0, 64, 128, 192]
    assert read_addresses(8)[:8] == [0, 128, 64, 192, 1, 129, 65, 193]
    assert read_addresses(8) == PASS8_ORDER
