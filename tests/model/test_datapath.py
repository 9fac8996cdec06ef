"""Datapath arithmetic"""

import numpy as np
import pytest

from model.datapath import (
    TWIDDLE, UNITY_WEIGHT, ZERO, analysis_branch, equalize, fft16, modulate,
    synthesis_index, synthesis_term,
)
from model.fixed_point import pack, rnd, sat16, unpack


def random_vector(rng, amplitude, size=16):
    re = rng.integers(-amplitude, amplitude + 1, size)
    im = rng.integers(-amplitude, amplitude + 1, size)
    return [(int(a), int(b)) for a, b in zip(re, im)]


def as_complex(values):
    return np.array([complex(re, im) for re, im in values])


def test_rounding_and_saturation():
    assert rnd(5, 1) == 3
    assert rnd(-5, 1) == -2
    assert rnd(-6, 2) == -1
    assert rnd(6, 2) == 2
    assert sat16(40000) == 32767
    assert sat16(-40000) == -32768
    assert sat16(-32768) == -32768


def test_pack_round_trip():
    for value in [(0, 0), (-1, 1), (32767, -32768), (-32768, 32767)]:
        assert unpack(pack(value)) == value
    assert pack((-1, 1)) == 0x0001FFFF


def test_twiddle_table():
    assert TWIDDLE[0] == (32767, 0)
    assert TWIDDLE[2] == (23170, -23170)
    assert TWIDDLE[4] == (0, -32768)
    assert TWIDDLE[8] == (-32768, 0)
    assert TWIDDLE[12] == (0, 32767)


@pytest.mark.parametrize("inverse", [False, True])
def test_fft_matches_scaled_dft(inverse):
    rng = np.random.default_rng(3)
    for _ in range(50):
        values = random_vector(rng, 20000)
        result = as_complex(fft16(values, inverse))
        if inverse:
            expected = np.fft.ifft(as_complex(values))
        else:
            expected = np.fft.fft(as_complex(values)) / 16
        assert np.max(np.abs(result - expected)) < 3.0


def test_fft_impulse_and_saturation():
    impulse = [(16384, 0)] + [ZERO] * 15
    assert all(value == (1024, 0) for value in fft16(impulse))
    # W[0] is 32767/32768, so even the first stage shrinks by one LSB
    full = [(-32768, -32768)] * 16
    assert fft16(full)[0] == (-32767, -32767)
    assert all(value == ZERO for value in fft16(full)[1:])


def test_modulation_negates_odd_products():
    spectrum = [(k, -k) for k in range(16)]
    assert modulate(spectrum, 2) == spectrum
    odd = modulate(spectrum, 3)
    assert odd[1] == (-1, 1) and odd[2] == (2, -2)
    assert modulate([(-32768, 5)] * 2, 1)[1] == (32767, -5)


def test_analysis_branch_formula():
    rng = np.random.default_rng(4)
    coefficients = [int(v) for v in rng.integers(-32768, 32768, 128)]
    history = random_vector(rng, 3000, 300)
    for block, branch in [(0, 0), (1, 15), (20, 3), (37, 9)]:
        acc_re = 0
        acc_im = 0
        for l in range(8):
            index = 8 * block - 1 - branch - 16 * l
            sample = history[index] if index >= 0 else ZERO
            acc_re += coefficients[branch + 16 * l] * sample[0]
            acc_im += coefficients[branch + 16 * l] * sample[1]
        expected = (sat16(rnd(acc_re, 15)), sat16(rnd(acc_im, 15)))
        assert analysis_branch(coefficients, history, block, branch) == expected


def test_equalizer_unity_taps_pass_input():
    rng = np.random.default_rng(5)
    for x_now, x_previous, reference in zip(*(random_vector(rng, 32768 - 1, 30) for _ in range(3))):
        output, error = equalize(UNITY_WEIGHT, ZERO, x_now, x_previous, reference)
        assert output == x_now
        assert error == (sat16(reference[0] - x_now[0]), sat16(reference[1] - x_now[1]))


def test_equalizer_conjugates_weights():
    # conj(j) * 1 = -j, and conj(w1) x(m - 1) adds in the same way
    output, _ = equalize((0, 16384), ZERO, (8192, 0), ZERO, ZERO)
    assert output == (0, -8192)
    output, _ = equalize(ZERO, (0, -16384), ZERO, (8192, 0), ZERO)
    assert output == (0, 8192)


def test_synthesis_mapping_and_term():
    assert [synthesis_index(q, 0) for q in (0, 1, 8, 15)] == [0, 15, 8, 1]
    assert [synthesis_index(q, 1) for q in (0, 1, 8, 15)] == [8, 7, 0, 9]
    assert synthesis_term(27151, (1024, -1024)) == (13576, -13575)
