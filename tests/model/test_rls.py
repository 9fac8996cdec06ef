"""RLS update, P rule and energy floor"""

import cmath

import numpy as np

from model.core import EqualizerCore, coefficient_packet, sample_beats
from model.datapath import (
    ENERGY_FLOOR, P_INIT, ZERO, equalize, initial_pair, rls_step, rls_update,
)
from model.prototype import DEFAULT_PROTOTYPE
from model.stimulus import CHANNEL_FILTERS, filtered_noise, to_sets

LAMBDA = 64881
DELTA = 10592


def quantized(value):
    return (int(round(value.real)), int(round(value.imag)))


def to_complex(pair, scale):
    return complex(*pair) / scale


def test_energy_floor_skips_update():
    pair = initial_pair()
    state = (pair["P"], (pair["w0"], pair["w1"]))
    for u1, u2 in [(ZERO, ZERO), ((31, 7), ZERO), ((0, 0), (-20, 24))]:
        P, w, skipped = rls_update(*state, u1, u2, (1000, -1000), LAMBDA, DELTA)
        assert skipped
        assert (P, w) == state
    assert (31 ** 2 + 7 ** 2) < ENERGY_FLOOR <= 32 ** 2
    _, _, skipped = rls_update(*state, (32, 0), ZERO, (1000, -1000), LAMBDA, DELTA)
    assert not skipped


def test_single_update_matches_float():
    rng = np.random.default_rng(9)
    for _ in range(200):
        p11, p22 = rng.uniform(0.5, 4.0, 2)
        p12 = complex(*rng.uniform(-0.3, 0.3, 2)) * np.sqrt(p11 * p22)
        P = tuple(int(round(v * 2 ** 28)) for v in (p11, p22, p12.real, p12.imag))
        u1, u2, e = (quantized(complex(*rng.normal(0, 6000, 2))) for _ in range(3))
        w = (quantized(complex(*rng.normal(0, 8000, 2))), quantized(complex(*rng.normal(0, 4000, 2))))
        step = rls_step(P, w, u1, u2, e, LAMBDA, DELTA)

        # floating-point reference of the same update
        matrix = np.array([[P[0], complex(P[2], P[3])], [complex(P[2], -P[3]), P[1]]]) / 2 ** 28
        u = np.array([to_complex(u1, 32768), to_complex(u2, 32768)])
        pi = matrix @ u
        alpha = LAMBDA / 65536 + np.real(np.vdot(u, pi))
        gain = pi / alpha
        error = to_complex(e, 32768)
        weights = np.array([to_complex(w[0], 16384), to_complex(w[1], 16384)]) + gain * np.conj(error)
        assert abs(step["alpha"] / 2 ** 28 - alpha) < 1e-3
        for index in range(2):
            assert abs(to_complex(step["w"][index], 16384) - weights[index]) < 4e-4


def test_converges_to_known_taps():
    rng = np.random.default_rng(10)
    true_w0 = complex(0.8, -0.35)
    true_w1 = complex(-0.2, 0.1)
    pair = initial_pair()
    P, w = pair["P"], (pair["w0"], pair["w1"])
    previous = ZERO
    for _ in range(300):
        x_now = quantized(complex(*rng.normal(0, 6000, 2)))
        wanted = np.conj(true_w0) * complex(*x_now) + np.conj(true_w1) * complex(*previous)
        _, error = equalize(w[0], w[1], x_now, previous, quantized(wanted))
        P, w, skipped = rls_update(P, w, x_now, previous, error, LAMBDA, DELTA)
        assert not skipped
        previous = x_now
    assert abs(to_complex(w[0], 16384) - true_w0) < 2e-3
    assert abs(to_complex(w[1], 16384) - true_w1) < 2e-3


def test_p_rule_on_steady_tone():
    # x(m) = z x(m - 1) excites one direction only, so P would grow without the rule
    lam = int(round(0.99 * 65536))
    delta = int(round((1 / 0.99 - 1) * 2 ** 20))
    rotation = cmath.exp(0.7j)
    gain = 0.8 * cmath.exp(0.3j)
    pair = initial_pair()
    P, w = pair["P"], (pair["w0"], pair["w1"])
    previous = ZERO
    capped = 0
    for m in range(5000):
        x_now = quantized(16000 * rotation ** m)
        reference = quantized(gain * complex(*x_now))
        _, error = equalize(w[0], w[1], x_now, previous, reference)
        step = rls_step(P, w, x_now, previous, error, lam, delta)
        assert not step["skipped"] or m == 0
        if not step["skipped"]:
            assert step["alpha"] > 0
            assert step["alpha"] > (1 << 27)
            if step["P"] == step["Q"]:
                capped += 1
        P, w = step["P"], step["w"]
        p11, p22, p12_re, p12_im = P
        assert 0 < p11 <= P_INIT and 0 < p22 <= P_INIT
        assert p12_re ** 2 + p12_im ** 2 <= p11 * p22 * 1.01
        previous = x_now
    assert capped > 1000
    assert abs(complex(*error)) < 64


def test_zero_input_keeps_state():
    rng = np.random.default_rng(12)
    data = to_sets(filtered_noise(rng, 800, CHANNEL_FILTERS, rms=0.35))
    core = EqualizerCore()
    core.run(coefficient_packet(DEFAULT_PROTOTYPE))
    for samples in data:
        core.run(sample_beats(samples))

    # the filter bank tail decays within 16 blocks, after which every update is skipped
    for _ in range(400):
        core.run(sample_beats([ZERO] * 4))
    snapshot = [[dict(pair) for pair in slot] for slot in core.pairs]
    for _ in range(1600):
        core.run(sample_beats([ZERO] * 4))
    assert [[dict(pair) for pair in slot] for slot in core.pairs] == snapshot
    for slot in core.pairs:
        for pair in slot:
            assert pair["P"][0] <= P_INIT and pair["P"][1] <= P_INIT
