"""Bit-exact datapath functions"""

import math

from .fixed_point import rnd, sat16, sat18, sat32

SUBBANDS = 16
DECIMATION = 8
TAPS = 128
P_INIT = 1 << 30
ENERGY_FLOOR = 1 << 10
SHIFT_ANALYSIS = 15
SHIFT_SYNTHESIS = 11
LATENCY = 161
UNITY_WEIGHT = (16384, 0)
ZERO = (0, 0)

TWIDDLE = tuple(
    (min(32767, int(round(32768 * math.cos(2 * math.pi * e / 16)))),
     min(32767, int(round(-32768 * math.sin(2 * math.pi * e / 16)))))
    for e in range(16)
)


def rotate(value, quarter_turns, inverse):
    # multiply by (-j)^n, or by (+j)^n for the inverse transform
    re, im = value
    turns = quarter_turns % 4
    if inverse:
        turns = (4 - turns) % 4
    if turns == 0:
        return (re, im)
    if turns == 1:
        return (im, -re)
    if turns == 2:
        return (-re, -im)
    return (-im, re)


def twiddle_product(value, e, inverse):
    br, bi = value
    wr, wi = TWIDDLE[e]
    # The conjugate of W[4] has +32768 in its imaginary part, one more than
    # a 16-bit operand holds; hardware subtracts the product instead.
    if inverse:
        wi = -wi
    return (sat16(rnd(br * wr - bi * wi, 15)), sat16(rnd(br * wi + bi * wr, 15)))


def fft16(values, inverse=False):
    assert len(values) == 16
    stage = [[None] * 4 for _ in range(4)]

    # first radix-4 stage and twiddles
    for n2 in range(4):
        for k1 in range(4):
            sum_re = 0
            sum_im = 0
            for n1 in range(4):
                re, im = rotate(values[4 * n1 + n2], n1 * k1, inverse)
                sum_re += re
                sum_im += im
            butterfly = (sat16(rnd(sum_re, 2)), sat16(rnd(sum_im, 2)))
            stage[n2][k1] = twiddle_product(butterfly, n2 * k1, inverse)

    # second radix-4 stage
    result = [None] * 16
    for k1 in range(4):
        for k2 in range(4):
            sum_re = 0
            sum_im = 0
            for n2 in range(4):
                re, im = rotate(stage[n2][k1], n2 * k2, inverse)
                sum_re += re
                sum_im += im
            result[k1 + 4 * k2] = (sat16(rnd(sum_re, 2)), sat16(rnd(sum_im, 2)))
    return result


def modulate(spectrum, block):
    result = []
    for k, (re, im) in enumerate(spectrum):
        if (k * block) % 2:
            result.append((sat16(-re), sat16(-im)))
        else:
            result.append((re, im))
    return result


def branch_sum(taps, samples):
    acc_re = 0
    acc_im = 0
    for h, (re, im) in zip(taps, samples):
        acc_re += h * re
        acc_im += h * im
    return (sat16(rnd(acc_re, SHIFT_ANALYSIS)), sat16(rnd(acc_im, SHIFT_ANALYSIS)))


def analysis_branch(coefficients, history, block, branch):
    """Branch output v_p(m) of one channel; history[i] is x[i], zero before 0"""
    taps = []
    samples = []
    for l in range(8):
        index = 8 * block - 1 - branch - 16 * l
        taps.append(coefficients[branch + 16 * l])
        samples.append(history[index] if 0 <= index < len(history) else ZERO)
    return branch_sum(taps, samples)


def equalize(w0, w1, x_now, x_previous, x_reference):
    """Returns (Y, e) of one adapted subband"""
    y_re = (w0[0] * x_now[0] + w0[1] * x_now[1]
            + w1[0] * x_previous[0] + w1[1] * x_previous[1])
    y_im = (w0[0] * x_now[1] - w0[1] * x_now[0]
            + w1[0] * x_previous[1] - w1[1] * x_previous[0])
    output = (sat16(rnd(y_re, 14)), sat16(rnd(y_im, 14)))
    error = (sat16(x_reference[0] - output[0]), sat16(x_reference[1] - output[1]))
    return output, error


def initial_pair():
    """Weights and covariance after the sweep, a restart or a reference change"""
    return {"w0": UNITY_WEIGHT, "w1": ZERO, "history": ZERO,
            "P": (P_INIT, P_INIT, 0, 0)}


def rls_step(P, w, u1, u2, e, lam, delta):
    """One update with its intermediate values; returns a dict"""
    p11, p22, p12_re, p12_im = P
    w0, w1 = w
    energy = u1[0] ** 2 + u1[1] ** 2 + u2[0] ** 2 + u2[1] ** 2
    if energy < ENERGY_FLOOR:
        return {"P": tuple(P), "w": (w0, w1), "skipped": True, "energy": energy}

    # covariance operands, Q4.14
    a11 = p11 >> 14
    a22 = p22 >> 14
    a12_re = p12_re >> 14
    a12_im = p12_im >> 14

    # pi = P u
    pi1 = (sat18(rnd(a11 * u1[0] + a12_re * u2[0] - a12_im * u2[1], 16)),
           sat18(rnd(a11 * u1[1] + a12_re * u2[1] + a12_im * u2[0], 16)))
    pi2 = (sat18(rnd(a12_re * u1[0] + a12_im * u1[1] + a22 * u2[0], 16)),
           sat18(rnd(a12_re * u1[1] - a12_im * u1[0] + a22 * u2[1], 16)))

    # alpha and its reciprocal
    alpha = ((lam << 12) + u1[0] * pi1[0] + u1[1] * pi1[1]
             + u2[0] * pi2[0] + u2[1] * pi2[1])
    alpha_clamped = max(alpha, (1 << 27) + 1)
    reciprocal = (1 << 44) // alpha_clamped

    # gain vector
    k1 = (sat18(rnd(pi1[0] * reciprocal, 16)), sat18(rnd(pi1[1] * reciprocal, 16)))
    k2 = (sat18(rnd(pi2[0] * reciprocal, 16)), sat18(rnd(pi2[1] * reciprocal, 16)))

    # weights, w += k conj(e)
    new_w0 = (sat16(w0[0] + rnd(k1[0] * e[0] + k1[1] * e[1], 14)),
              sat16(w0[1] + rnd(k1[1] * e[0] - k1[0] * e[1], 14)))
    new_w1 = (sat16(w1[0] + rnd(k2[0] * e[0] + k2[1] * e[1], 14)),
              sat16(w1[1] + rnd(k2[1] * e[0] - k2[0] * e[1], 14)))

    # Q = P - k pi^H
    q11 = sat32(p11 - ((k1[0] * pi1[0] + k1[1] * pi1[1]) << 2))
    q22 = sat32(p22 - ((k2[0] * pi2[0] + k2[1] * pi2[1]) << 2))
    q12_re = sat32(p12_re - ((k1[0] * pi2[0] + k1[1] * pi2[1]) << 2))
    q12_im = sat32(p12_im - ((k1[1] * pi2[0] - k1[0] * pi2[1]) << 2))
    q = (q11, q22, q12_re, q12_im)

    # growth by 1/lambda, kept only while both diagonals stay within P_INIT
    n = tuple(sat32(part + rnd((part >> 14) * delta, 6)) for part in q)
    new_P = q if (n[0] > P_INIT or n[1] > P_INIT) else n

    return {"P": new_P, "w": (new_w0, new_w1), "skipped": False, "energy": energy,
            "pi1": pi1, "pi2": pi2, "alpha": alpha, "reciprocal": reciprocal,
            "k1": k1, "k2": k2, "Q": q, "N": n}


def rls_update(P, w, u1, u2, e, lam, delta):
    """Returns (P, (w0, w1), skipped)"""
    step = rls_step(P, w, u1, u2, e, lam, delta)
    return step["P"], step["w"], step["skipped"]


def synthesis_term(coefficient, value):
    return (rnd(coefficient * value[0], SHIFT_SYNTHESIS),
            rnd(coefficient * value[1], SHIFT_SYNTHESIS))


def synthesis_index(q, block):
    if block % 2 == 0:
        return (-q) % 16
    return (8 - q) % 16


def accumulate(acc, term):
    return (sat16(acc[0] + term[0]), sat16(acc[1] + term[1]))
