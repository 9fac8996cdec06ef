"""Packets, sample sets and configuration timing"""

import numpy as np

from model.core import (
    CONTROL, DEFAULT_DELTA, DEFAULT_LAMBDA, EqualizerCore, coefficient_packet,
    forgetting_packet, hold_packet, readback_packet, reference_packet, restart_packet,
    sample_beats,
)
from model.datapath import P_INIT, UNITY_WEIGHT, ZERO
from model.fixed_point import pack, unpack
from model.prototype import DEFAULT_PROTOTYPE
from model.stimulus import CHANNEL_FILTERS, filtered_noise, to_sets

DATA = to_sets(filtered_noise(np.random.default_rng(77), 400, CHANNEL_FILTERS, rms=0.3))


def packet(opcode, *words):
    beats = [((opcode << 24) | words[0], CONTROL, 0)] + [(word, CONTROL, 0) for word in words[1:]]
    beats[-1] = (beats[-1][0], CONTROL, 1)
    return beats


def feed(core, first, count):
    for samples in DATA[first:first + count]:
        core.run(sample_beats(samples))


def test_defaults_after_reset():
    core = EqualizerCore()
    assert core.coefficients == [0] * 128
    assert (core.lam, core.delta, core.reference, core.hold) == (64881, 10592, 0, 0)
    assert (DEFAULT_LAMBDA, DEFAULT_DELTA) == (64881, 10592)


def test_coefficient_packet_wraps_address():
    core = EqualizerCore()
    core.run(coefficient_packet([1, 2, 3, -4], start=126))
    assert core.coefficients[126:] == [1, 2]
    assert core.coefficients[:2] == [3, -4]
    core.run(packet(0x01, 7))
    assert core.coefficients[7] == 0


def test_forgetting_packet_needs_two_beats():
    core = EqualizerCore()
    core.run(packet(0x02, 60000))
    core.run(packet(0x02, 60000, 5000, 1))
    assert (core.lam, core.delta) == (64881, 10592)
    core.run(forgetting_packet(65000, 0x3FFFF))
    assert (core.lam, core.delta) == (65000, 0x3FFFF)


def test_long_and_unknown_packets_are_discarded():
    core = EqualizerCore()
    core.run(packet(0x03, 2, 2))
    core.run(packet(0x04, 1, 1, 1))
    core.run(packet(0x05, 0, 0))
    core.run(packet(0x06, 1, 1))
    core.run(packet(0x07, 1, (0x03 << 24) | 3))
    core.run(packet(0x00, 0, (0x04 << 24) | 1))
    assert (core.reference, core.hold, core.restart_request) == (0, 0, False)
    assert core.readback_pending is None
    core.run(reference_packet(3) + hold_packet(1) + restart_packet())
    assert (core.reference, core.hold, core.restart_request) == (3, 1, True)


def test_out_of_order_tags():
    core = EqualizerCore()
    beats = []
    for tags in ([1, 2, 3], [0, 1, 3, 2], [0, 1, 2, 2, 3], [0, 0, 1, 2, 3]):
        beats += [(pack((tag, 0)), tag, 0) for tag in tags]
    core.run(beats)
    assert core.frame == 1
    core.run([(pack((9, 0)), 2, 0), (pack((9, 0)), 3, 0)])
    assert core.frame == 1 and core.history[0] == [(0, 0)]
    assert core.history[3] == [(3, 0)]


def test_control_packet_inside_a_set():
    core = EqualizerCore()
    beats = sample_beats(DATA[0])
    core.run(beats[:2] + hold_packet(1) + beats[2:])
    assert core.frame == 1 and core.hold == 1


def test_sample_beats_inside_open_packet():
    core = EqualizerCore()
    first, second = forgetting_packet(60000, 20000)
    core.run([first] + sample_beats(DATA[0]))
    assert core.frame == 1 and core.lam == 64881
    core.run([second])
    assert (core.lam, core.delta) == (60000, 20000)


def test_coefficient_takes_effect_from_next_frame():
    # h[j] is used by the final term of frame n = 8 T + j, so moving its write by one frame shows
    frame = 8 * 30 + 5
    outputs = []
    for write_before in (frame, frame + 1):
        core = EqualizerCore()
        core.run(coefficient_packet(DEFAULT_PROTOTYPE))
        feed(core, 0, write_before)
        core.run(coefficient_packet([20000], start=frame % 8))
        feed(core, write_before, 260 - write_before)
        outputs.append(core.output_sets())
    assert outputs[0][:frame] == outputs[1][:frame]
    assert outputs[0][frame] != outputs[1][frame]


def test_settings_sampled_at_block_start():
    core = EqualizerCore(keep_trace=True)
    core.run(coefficient_packet(DEFAULT_PROTOTYPE))
    feed(core, 0, 83)
    core.run(restart_packet() + hold_packet(1))
    feed(core, 83, 15)
    core.run(reference_packet(2))
    feed(core, 98, 30)
    trace = {entry["block"]: entry for entry in core.trace}
    assert not trace[10]["restarted"] and not trace[10]["settings"]["hold"]
    assert trace[11]["restarted"] and trace[11]["settings"]["hold"]
    assert not trace[11]["updates"]
    assert not trace[12]["restarted"]
    assert trace[13]["restarted"] and trace[13]["settings"]["reference"] == 2


def test_restart_reinitialises_pairs():
    core = EqualizerCore()
    core.run(coefficient_packet(DEFAULT_PROTOTYPE))
    feed(core, 0, 200)
    assert core.pairs[0][2]["w0"] != UNITY_WEIGHT
    core.run(restart_packet())
    feed(core, 200, 8)

    # block 25 restarts and then updates subbands 1, 5, 9 and 13 only
    assert core.pairs[0][2]["P"] == (P_INIT, P_INIT, 0, 0)
    assert core.pairs[0][2]["w0"] == UNITY_WEIGHT
    assert core.pairs[0][1]["P"] != (P_INIT, P_INIT, 0, 0)


def test_readback_packets():
    core = EqualizerCore()
    core.run(coefficient_packet(DEFAULT_PROTOTYPE))
    feed(core, 0, 100)
    core.run(readback_packet(2) + readback_packet(3))
    feed(core, 100, 4)
    core.run(readback_packet(1))

    # weights in force for data block 13, before its own updates
    feed(core, 104, 7)
    in_force = [item for pair in core.pair_state(2) for item in (pair["w0"], pair["w1"])]
    feed(core, 111, 16)
    assert core.readbacks == []
    feed(core, 127, 1)
    assert len(core.readbacks) == 1
    beats = core.readbacks[0]
    assert len(beats) == 33
    assert beats[0] == ((0x06 << 24) | (2 << 16) | 13, 4 | 2, 0)
    assert all(tuser == 6 for _, tuser, _ in beats)
    assert [tlast for _, _, tlast in beats] == [0] * 32 + [1]
    words = [unpack(word) for word, _, _ in beats[1:]]
    assert words == in_force
    assert words[0] != UNITY_WEIGHT

    # the reference channel answers with unity taps
    core.run(readback_packet(0))
    feed(core, 128, 32)
    words = [unpack(word) for word, _, _ in core.readbacks[1][1:]]
    assert core.readbacks[1][0][0] == (0x06 << 24) | 16
    assert words == [UNITY_WEIGHT, ZERO] * 16


def test_pending_request_clears_when_served():
    core = EqualizerCore()
    core.run(coefficient_packet(DEFAULT_PROTOTYPE))
    feed(core, 0, 40)
    core.run(readback_packet(1))
    feed(core, 40, 16)
    core.run(readback_packet(3))
    feed(core, 56, 1)
    core.run(readback_packet(2))
    feed(core, 57, 40)
    headers = [packet_beats[0][0] for packet_beats in core.readbacks]
    assert headers == [(0x06 << 24) | (1 << 16) | 5, (0x06 << 24) | (2 << 16) | 8]
