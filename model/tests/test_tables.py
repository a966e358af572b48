import math

from prach_model.lane import bank_location
from prach_model.tables import (DIGREV, TWIDDLE_COS, TWIDDLE_SIN, ZC_COS, ZC_SIN, bin_of_subcarrier, digrev,
                                rev3, subcarrier_of_bin, zc_first_delta, zc_phase_closed, zc_phases, zc_step)


def test_twiddle_values():
    assert (TWIDDLE_COS[0], TWIDDLE_SIN[0]) == (16384, 0)
    assert (TWIDDLE_COS[1], TWIDDLE_SIN[1]) == (16379, 402)
    assert (TWIDDLE_COS[32], TWIDDLE_SIN[32]) == (11585, 11585)
    assert (TWIDDLE_COS[64], TWIDDLE_SIN[64]) == (0, 16384)
    assert (TWIDDLE_COS[128], TWIDDLE_SIN[128]) == (-16384, 0)
    assert (TWIDDLE_COS[189], TWIDDLE_SIN[189]) == (math.floor(16384 * math.cos(2 * math.pi * 189 / 256) + 0.5),
                                                   math.floor(16384 * math.sin(2 * math.pi * 189 / 256) + 0.5))
    for exponent in range(192):
        assert TWIDDLE_COS[exponent] == TWIDDLE_SIN[exponent + 64]


def test_zadoff_chu_table():
    assert (ZC_COS[0], ZC_SIN[0]) == (16384, 0)
    assert (ZC_COS[1], ZC_SIN[1]) == (16367, 740)
    assert (ZC_COS[2], ZC_SIN[2]) == (16317, 1479)
    for phase in range(1, 139):
        assert ZC_COS[phase] == ZC_COS[139 - phase]
        assert ZC_SIN[phase] == -ZC_SIN[139 - phase]


def test_step_and_first_delta():
    for root in range(1, 139):
        assert zc_step(root) * root % 139 == 138
        assert 2 * zc_first_delta(root) % 139 == (zc_step(root) - 1) % 139
    assert (zc_step(1), zc_first_delta(1)) == (138, 138)
    assert (zc_step(138), zc_first_delta(138)) == (1, 0)
    assert (zc_step(2), zc_first_delta(2)) == (69, 34)
    assert zc_step(0) == zc_first_delta(0) == 0
    for root in range(139, 256):
        assert zc_step(root) == zc_step(root - 139)


def test_recursion_matches_closed_form():
    for root in range(0, 256):
        assert zc_phases(root) == [zc_phase_closed(root, subcarrier) for subcarrier in range(139)]
    assert zc_phases(0) == [0] * 139
    assert zc_phases(139) == zc_phases(0)
    assert zc_phases(1)[:5] == [0, 138, 136, 133, 129]


def test_bin_mapping():
    assert subcarrier_of_bin(0) == 69
    assert subcarrier_of_bin(69) == 138
    assert subcarrier_of_bin(187) == 0
    assert subcarrier_of_bin(255) == 68
    assert all(subcarrier_of_bin(bin_index) is None for bin_index in range(70, 187))
    for subcarrier in range(139):
        assert subcarrier_of_bin(bin_of_subcarrier(subcarrier)) == subcarrier


def test_digit_reversal():
    assert digrev(240) == 15
    assert digrev(1) == 64
    assert rev3(1) == 16
    assert rev3(0b100100) == 0b000110
    for address in range(256):
        assert digrev(digrev(address)) == address
        assert DIGREV[address] == digrev(address)


def test_history_banks():
    assert bank_location(0x000) == (0, 0x000)
    assert bank_location(0x07F) == (0, 0x07F)
    assert bank_location(0x080) == (1, 0x000)
    assert bank_location(0x17F) == (0, 0x0FF)
    assert bank_location(0x3FF) == (1, 0x1FF)
