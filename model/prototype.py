"""Default prototype filter"""

import numpy as np

# Q1.15, as written by quantize(design())
DEFAULT_PROTOTYPE = (
    0, 0, 0, -1, -1, -2, -2, -3,
    -4, -6, -7, -8, -10, -12, -13, -15,
    -16, -16, -16, -14, -9, 0, 13, 33,
    61, 97, 141, 194, 251, 311, 366, 409,
    431, 422, 370, 266, 100, -132, -432, -794,
    -1206, -1648, -2090, -2496, -2824, -3024, -3047, -2841,
    -2362, -1572, -445, 1028, 2843, 4971, 7368, 9968,
    12691, 15442, 18117, 20611, 22820, 24649, 26017, 26864,
    27151, 26864, 26017, 24649, 22820, 20611, 18117, 15442,
    12691, 9968, 7368, 4971, 2843, 1028, -445, -1572,
    -2362, -2841, -3047, -3024, -2824, -2496, -2090, -1648,
    -1206, -794, -432, -132, 100, 266, 370, 422,
    431, 409, 366, 311, 251, 194, 141, 97,
    61, 33, 13, 0, -9, -14, -16, -16,
    -16, -15, -13, -12, -10, -8, -7, -6,
    -4, -3, -2, -2, -1, -1, 0, 0,
)

CENTER = 64
LENGTH = 128
STOPBAND_EDGE = 5 / 64
STOPBAND_WEIGHT = 1.0
ITERATIONS = 30


def kaiser_start(beta=4.0):
    """Frequency-sampled cos(8 pi f) on |f| < 1/16, centred on tap 64, Kaiser window"""
    t = np.arange(LENGTH) - float(CENTER)

    def sinc_term(u):
        out = np.full_like(u, 2 / 16)
        nonzero = np.abs(u) > 1e-12
        out[nonzero] = np.sin(2 * np.pi * u[nonzero] / 16) / (np.pi * u[nonzero])
        return out

    ideal = 0.5 * (sinc_term(t + 4) + sinc_term(t - 4))
    window = np.i0(beta * np.sqrt(np.clip(1 - (t / CENTER) ** 2, 0, None))) / np.i0(beta)
    return ideal * window


def _pair_table():
    rows = []
    for a in range(LENGTH):
        for b in range(LENGTH):
            if (a + b) % 16 == 0:
                rows.append((8 * ((a + b) // 16) + a % 8, a, b))
    return np.array(rows)


PAIRS = _pair_table()


def reconstruction_response(h):
    """Reference-path response c[s, r] at delay 16 s + 1 for output residue r (float)"""
    c = np.zeros(16 * 8)
    np.add.at(c, PAIRS[:, 0], h[PAIRS[:, 1]] * h[PAIRS[:, 2]])
    return c.reshape(16, 8)


def reconstruction_target():
    target = np.zeros((16, 8))
    target[8, :] = 1.0
    return target


def reconstruction_error_db(h):
    """Error power over signal power for white input, response normalized to unity"""
    error = reconstruction_response(h) - reconstruction_target()
    return 10 * np.log10(np.sum(error ** 2) / 8)


def stopband_db(h, edge=STOPBAND_EDGE):
    f = np.linspace(0, 0.5, 8001)
    response = np.abs(np.exp(-2j * np.pi * np.outer(f, np.arange(LENGTH) - CENTER)) @ h)
    return 20 * np.log10(response[f >= edge].max() / response[0])


def _symmetric_basis():
    basis = np.zeros((LENGTH, CENTER + 1))
    basis[0, 0] = 1
    for k in range(CENTER):
        basis[CENTER + k, 1 + k] = 1
        if k:
            basis[CENTER - k, 1 + k] = 1
    return basis


def design():
    """Least-squares refinement of the Kaiser start (float, unity reference gain)"""
    h = kaiser_start()
    h = h / np.sqrt(reconstruction_response(h)[8].mean())
    basis = _symmetric_basis()
    p = np.linalg.lstsq(basis, h, rcond=None)[0]

    f = np.linspace(STOPBAND_EDGE, 0.5, 2000)
    kernel = np.exp(-2j * np.pi * np.outer(f, np.arange(LENGTH) - CENTER))
    stop = np.vstack([kernel.real, kernel.imag]) @ basis * (STOPBAND_WEIGHT / np.sqrt(len(f)))
    target = reconstruction_target().ravel()

    # Gauss-Newton on the bilinear reconstruction terms plus stopband energy
    for _ in range(ITERATIONS):
        h = basis @ p
        residual = np.concatenate([reconstruction_response(h).ravel() - target, stop @ p])
        jacobian = np.zeros((16 * 8, LENGTH))
        np.add.at(jacobian, (PAIRS[:, 0], PAIRS[:, 1]), h[PAIRS[:, 2]])
        np.add.at(jacobian, (PAIRS[:, 0], PAIRS[:, 2]), h[PAIRS[:, 1]])
        full = np.vstack([jacobian @ basis, stop])
        p = p + np.linalg.lstsq(full, -residual, rcond=None)[0]
    return basis @ p


def quantize(h):
    return [int(value) for value in np.round(h * 32768)]


def coefficients_float(table):
    return np.array(table, dtype=float) / 32768
