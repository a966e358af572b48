import numpy as np

from prach_model.picker import local_maxima, pick


def values_with(entries):
    values = np.zeros(256, dtype=np.int64)
    for lag, value in entries.items():
        values[lag] = value
    return values


def test_order_by_value_then_lag():
    values = values_with({10: 5000, 20: 9000, 30: 5000, 40: 7000, 50: 100})
    words = pick(values, 4)
    assert words == [(20 << 24) | 70, (40 << 24) | 54, (10 << 24) | 39, (30 << 24) | 39]


def test_plateau_and_wrap():
    values = values_with({0: 800, 255: 800, 100: 900, 101: 900})
    # lag 255 is above 254 and not below 0, lag 0 is not above 255
    assert list(local_maxima(values)) == [100, 255]
    assert pick(values, 2) == [(100 << 24) | 7, (255 << 24) | 6]


def test_unused_entries_are_zero():
    values = values_with({3: 1000})
    assert pick(values, 4) == [(3 << 24) | 7, 0, 0, 0]
    assert pick(np.full(256, 77, dtype=np.int64), 2) == [0, 0]


def test_power_saturates():
    values = values_with({9: (1 << 32) - 1})
    assert pick(values, 2)[0] == (9 << 24) | 0xFFFFFF


def test_small_value_keeps_its_lag():
    values = values_with({200: 100})
    assert pick(values, 2) == [200 << 24, 0]


def test_peaks_limit():
    values = values_with({lag: 1000 + lag for lag in range(0, 256, 4)})
    words = pick(values, 8)
    assert [word >> 24 for word in words] == [252, 248, 244, 240, 236, 232, 228, 224]
