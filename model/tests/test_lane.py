import numpy as np
import pytest

from prach_model.engine import ACCUMULATOR_MAX, accumulate, lag_power
from prach_model.lane import Lane
from prach_model.signal import preamble_symbol, quantize


def periodic_preamble(root, lag, start, count=1600, amplitude=3000.0):
    symbol = amplitude * preamble_symbol(root)
    index = np.arange(count)
    real, imag = quantize(symbol[(index - (start + lag)) % 256][:, None])
    return real[:, 0], imag[:, 0]


@pytest.mark.parametrize("root", [1, 70, 138])
@pytest.mark.parametrize("lag", [0, 1, 100, 128, 255])
def test_noiseless_preamble_peaks_at_its_lag(root, lag):
    start = 900
    real, imag = periodic_preamble(root, lag, start)
    lane = Lane(4)
    fed = 0
    for segment in range(4):
        due = start + 128 * segment + 256
        lane.write(real[fed:due], imag[fed:due])
        fed = due
        result = lane.segment((start + 128 * segment) % 1024, 128 * (segment % 2), root, segment == 0,
                              segment % 2 == 1)
    assert int(np.argmax(result.accumulator)) == lag
    assert result.candidates[0] >> 24 == lag


def test_outputs_follow_pass8_order():
    real, imag = periodic_preamble(5, 37, 0, count=256)
    lane = Lane(4)
    lane.write(real, imag)
    result = lane.segment(0, 0, 5, True, False)
    lags = [lag for lag, _ in result.outputs]
    assert lags[:8] == [0, 128, 64, 192, 1, 129, 65, 193]
    assert sorted(lags) == list(range(256))
    powers = dict(result.outputs)
    assert max(powers, key=powers.get) == 37
    assert all(result.accumulator[lag] == power for lag, power in result.outputs)


def test_accumulate_offset_and_saturation():
    power = np.arange(256, dtype=np.int64)
    loaded = accumulate(np.full(256, 99, dtype=np.int64), power, 128, True)
    assert loaded[128] == 0 and loaded[0] == 128 and loaded[127] == 255
    near_full = np.full(256, ACCUMULATOR_MAX - 10, dtype=np.int64)
    added = accumulate(near_full, power, 0, False)
    assert added[5] == ACCUMULATOR_MAX - 5
    assert added[10] == ACCUMULATOR_MAX
    assert added[200] == ACCUMULATOR_MAX


def test_history_ring():
    lane = Lane(4)
    samples = np.arange(1500, dtype=np.int64)
    lane.write(samples[:700], -samples[:700])
    lane.write(samples[700:], -samples[700:])
    assert lane.history_real[1023] == 1023
    assert lane.history_real[0] == 1024
    assert lane.history_real[475] == 1499
    assert lane.history_real[476] == 476
    assert lane.history_imag[476] == -476
    lane.clear()
    lane.write(np.array([7]), np.array([8]))
    assert lane.history_real[0] == 7


def test_lag_power():
    real = np.array([3, 100, -32768, 0], dtype=np.int64)
    imag = np.array([4, 200, -32768, -181], dtype=np.int64)
    assert list(lag_power(real, imag)) == [0, 1562, 67108864, 1023]
