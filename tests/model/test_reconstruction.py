"""Reference path, prototype and latency"""

import numpy as np
import pytest

from model import prototype
from model.core import EqualizerCore, coefficient_packet, hold_packet, sample_beats
from model.datapath import LATENCY
from model.stimulus import FULL_SCALE, to_sets, tone

SETTLE = 200


def reference_path(signals):
    """Runs every channel through taps (1, 0) with adaptation held"""
    core = EqualizerCore()
    core.run(coefficient_packet(prototype.DEFAULT_PROTOTYPE) + hold_packet(1))
    for samples in to_sets(signals):
        core.run(sample_beats(samples))
    sets = np.array(core.output_sets())
    return (sets[:, :, 0] + 1j * sets[:, :, 1]).T


def error_db(signals, delay=LATENCY):
    quantized = np.array(to_sets(signals))
    quantized = (quantized[:, :, 0] + 1j * quantized[:, :, 1]).T
    output = reference_path(signals)
    count = signals.shape[1]
    error = output[:, SETTLE + delay:] - quantized[:, SETTLE:count - delay]
    return 10 * np.log10(np.mean(np.abs(error) ** 2) / np.mean(np.abs(quantized) ** 2))


def four_tones(level_db, count=900):
    amplitude = FULL_SCALE * 10 ** (level_db / 20)
    return np.array([tone(f, amplitude, count, phase=c) for c, f in
                     enumerate((0.013, 0.1234, -0.31, 0.4567))])


def test_stored_prototype_matches_design():
    designed = prototype.quantize(prototype.design())
    stored = list(prototype.DEFAULT_PROTOTYPE)
    assert len(stored) == 128
    assert max(abs(a - b) for a, b in zip(designed, stored)) <= 1
    assert all(stored[64 + k] == stored[64 - k] for k in range(1, 64))


def test_prototype_figures():
    designed = prototype.design()
    stored = prototype.coefficients_float(prototype.DEFAULT_PROTOTYPE)
    kaiser = prototype.kaiser_start()
    kaiser = kaiser / np.sqrt(prototype.reconstruction_response(kaiser)[8].mean())
    print("reconstruction error: Kaiser start %.1f dB, design %.1f dB, Q1.15 %.1f dB" % (
        prototype.reconstruction_error_db(kaiser), prototype.reconstruction_error_db(designed),
        prototype.reconstruction_error_db(stored)))
    assert prototype.reconstruction_error_db(kaiser) > -60
    assert prototype.reconstruction_error_db(designed) < -110
    assert prototype.reconstruction_error_db(stored) < -85
    assert prototype.stopband_db(stored) < -90


# at 0 dBFS the overlap-add partial sums clip, which sets the error there
@pytest.mark.parametrize("level_db, limit_db", [(0, -30), (-1, -65), (-20, -48)])
def test_reference_path_returns_delayed_tones(level_db, limit_db):
    figure = error_db(four_tones(level_db))
    print("tones at %d dBFS: error %.1f dB" % (level_db, figure))
    assert figure < limit_db


def test_reference_path_returns_delayed_noise():
    rng = np.random.default_rng(7)
    amplitude = FULL_SCALE * 10 ** (-6 / 20)
    signals = rng.uniform(-amplitude, amplitude, (4, 900)) + 1j * rng.uniform(
        -amplitude, amplitude, (4, 900))
    figure = error_db(signals)
    print("uniform noise at -6 dBFS: error %.1f dB" % figure)
    assert figure < -60


def test_latency_is_exact():
    signals = four_tones(-6, 700)
    figures = {delay: error_db(signals, delay) for delay in (LATENCY - 1, LATENCY, LATENCY + 1)}
    assert figures[LATENCY] < -60
    assert figures[LATENCY - 1] > -20 and figures[LATENCY + 1] > -20


def test_tone_frequency_and_delay():
    count = 1024 + LATENCY
    frequencies = (5 / 64, -13 / 64, 22 / 64, -31 / 64)
    signals = np.array([tone(f, 0.5 * FULL_SCALE, count, phase=0.7 * c)
                        for c, f in enumerate(frequencies)])
    output = reference_path(signals)
    for c, frequency in enumerate(frequencies):
        window = output[c, LATENCY:LATENCY + 1024]
        spectrum = np.abs(np.fft.fft(window))
        assert np.argmax(spectrum) == int(round(frequency * 1024)) % 1024

        # the phase of the output tone gives the delay
        expected = tone(frequency, 0.5 * FULL_SCALE, 1024, phase=0.7 * c)
        rotation = np.vdot(expected, window) / np.vdot(expected, expected)
        assert abs(abs(rotation) - 1) < 1e-3
        assert abs(np.angle(rotation)) < 1e-3


def test_silent_start():
    # data block 0 reads only samples before the first set, so it adds nothing
    signals = four_tones(-6, 200)
    output = reference_path(signals)
    assert np.all(output[:, :40] == 0)
    assert np.all(np.abs(output[:, LATENCY:LATENCY + 8]).sum(axis=1) > 0)
