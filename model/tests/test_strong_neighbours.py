import numpy as np

from prach_model.picker import pick


def neighbour_profile():
    lags = np.arange(256)
    power = np.zeros(256)
    for centre, height in ((100, 1.0), (180, 0.9), (40, 0.25)):
        distance = (lags - centre + 128) % 256 - 128
        with np.errstate(invalid="ignore", divide="ignore"):
            shape = np.sin(139 * np.pi * distance / 256) / (139 * np.sin(np.pi * distance / 256))
        shape[distance == 0] = 1.0
        power += height * shape ** 2
    return np.round(power * (1 << 24)).astype(np.int64)


def test_neighbour_power_ratio():
    power = neighbour_profile()
    assert abs(power[99] / power[100] - 0.34) < 0.01


def test_weak_preamble_is_kept():
    # lags 99, 101, 179 and 181 outrank lag 40, but they are no local maxima
    power = neighbour_profile()
    assert power[99] > power[40] and power[179] > power[40]
    words = pick(power, 4)
    lags = [word >> 24 for word in words if word]
    assert lags[:3] == [100, 180, 40]
    assert not {99, 101, 179, 181} & set(lags)
