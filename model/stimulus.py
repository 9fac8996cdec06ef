"""Test signals for the equalizer"""

import numpy as np

FULL_SCALE = 32767


def to_sets(signals):
    """Rounds and clips a (4, N) complex array to a list of sample sets"""
    re = np.clip(np.round(signals.real), -32768, 32767).astype(int)
    im = np.clip(np.round(signals.imag), -32768, 32767).astype(int)
    return [[(int(re[c, n]), int(im[c, n])) for c in range(4)] for n in range(signals.shape[1])]


def tone(frequency, amplitude, count, phase=0.0, start=0):
    n = np.arange(start, start + count)
    return amplitude * np.exp(1j * (2 * np.pi * frequency * n + phase))


def subband_of(frequency):
    return int(np.round(frequency * 16)) % 16


def multitone(rng, count, tones=24, peak=0.7, gain_range=(0.5, 1.0), delay_range=(-2.0, 2.0)):
    """Random-phase tones; channels 1 to 3 see their own gain and delay in every subband"""
    frequencies = rng.uniform(-0.5, 0.5, tones)
    phases = rng.uniform(0, 2 * np.pi, tones)
    gains = rng.uniform(*gain_range, (4, 16))
    delays = rng.uniform(*delay_range, (4, 16))
    gains[0] = 1.0
    delays[0] = 0.0
    n = np.arange(count)
    signals = np.zeros((4, count), dtype=complex)
    for frequency, phase in zip(frequencies, phases):
        k = subband_of(frequency)
        for c in range(4):
            signals[c] += gains[c, k] * np.exp(
                1j * (2 * np.pi * frequency * (n - delays[c, k]) + phase))
    scale = peak * FULL_SCALE / max(np.abs(signals.real).max(), np.abs(signals.imag).max())
    return signals * scale, {"frequencies": frequencies, "gains": gains, "delays": delays}


def subband_tones(rng, count, amplitudes, offset=0.0, start=0):
    """One tone near the centre of every subband whose amplitude (a fraction of full scale) is not zero"""
    n = np.arange(start, start + count)
    signal = np.zeros(count, dtype=complex)
    for k, amplitude in enumerate(amplitudes):
        if amplitude <= 0:
            continue
        frequency = k / 16 + offset + rng.uniform(-0.01, 0.01)
        signal += amplitude * FULL_SCALE * np.exp(1j * (2 * np.pi * frequency * n + rng.uniform(0, 2 * np.pi)))
    return signal


def filtered_noise(rng, count, filters, rms=0.35):
    """Complex Gaussian noise on channel 0 and through a short FIR on every other channel"""
    length = max(len(f) for f in filters)
    source = (rng.standard_normal(count + length) + 1j * rng.standard_normal(count + length))
    source /= np.sqrt(2)
    signals = np.array([np.convolve(source, f)[length:length + count] for f in filters])
    level = np.sqrt(np.mean(np.abs(signals[0]) ** 2))
    return signals * (rms * FULL_SCALE / level)


CHANNEL_FILTERS = (
    np.array([1.0]),
    np.array([0.9, 0.25 + 0.2j, -0.1j]),
    np.array([0.2j, 1.0, -0.3]),
    np.array([0.7 + 0.3j, 0.0, 0.2]),
)
