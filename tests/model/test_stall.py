"""Readback during an input stall"""

import numpy as np
import pytest

from model.core import (
    EqualizerCore, RLS_FIRST_READ, RLS_WRITE_W0, RLS_WRITE_W1, STALL_FLAG, coefficient_packet,
    readback_packet, restart_packet, sample_beats,
)
from model.datapath import UNITY_WEIGHT, ZERO
from model.fixed_point import unpack
from model.prototype import DEFAULT_PROTOTYPE
from model.stimulus import CHANNEL_FILTERS, filtered_noise, to_sets

DATA = to_sets(filtered_noise(np.random.default_rng(91), 400, CHANNEL_FILTERS, rms=0.3))


def started(lanes=2):
    core = EqualizerCore(lanes=lanes)
    core.run(coefficient_packet(DEFAULT_PROTOTYPE))
    return core


def feed(core, first, count):
    for samples in DATA[first:first + count]:
        core.run(sample_beats(samples))


def header(core_packet):
    return core_packet[0][0]


def stall_header(channel, frames, block):
    return (0x06 << 24) | STALL_FLAG | (frames << 18) | (channel << 16) | (block & 0xFFFF)


def weights(packet):
    words = [unpack(word) for word, _, _ in packet[1:]]
    return list(zip(words[0::2], words[1::2]))


def normal_weights(channel, data_block):
    """Weights in force for one data block, from a normal readback packet"""
    core = started()
    feed(core, 0, 8 * data_block - 4)
    core.run(readback_packet(channel))
    feed(core, 8 * data_block - 4, 30)
    assert header(core.readbacks[0]) == (0x06 << 24) | (channel << 16) | data_block
    return weights(core.readbacks[0])


def test_stall_without_request_changes_nothing():
    core = started()
    feed(core, 0, 40)
    core.stall()
    assert core.readbacks == [] and not core.stalled


def test_decoded_request_is_answered_and_retired():
    core = started()
    feed(core, 0, 20)
    core.run(readback_packet(1))
    core.stall()
    assert len(core.readbacks) == 1
    packet = core.readbacks[0]
    assert header(packet) == stall_header(1, 4, 0)
    assert [tuser for _, tuser, _ in packet] == [5] * 33
    assert [tlast for _, _, tlast in packet] == [0] * 32 + [1]
    feed(core, 20, 60)
    assert len(core.readbacks) == 1


def test_stall_before_the_first_frame():
    core = started()
    core.run(readback_packet(2))
    core.stall()
    assert header(core.readbacks[0]) == stall_header(2, 0, 0xFFFD)
    assert weights(core.readbacks[0]) == [(UNITY_WEIGHT, ZERO)] * 16


# Slot s holds channel s + 1 with reference 0, and update i serves slot i mod 3.
@pytest.mark.parametrize("lanes, frames, channel, splits", [(2, 2, 3, 1), (2, 2, 2, 0), (4, 7, 1, 1), (4, 3, 2, 0)])
def test_stall_inside_a_block(lanes, frames, channel, splits):
    data_block = 20
    before = normal_weights(channel, data_block)
    after = normal_weights(channel, data_block + 1)
    core = started(lanes)
    feed(core, 0, 8 * (data_block + 2) + frames)
    core.run(readback_packet(channel))
    core.stall()
    packet = core.readbacks[0]
    assert header(packet) == stall_header(channel, frames, data_block)

    # each word as its last write-back before the stall left it
    cycles = frames * 128 // lanes
    gap = 8 * 128 // lanes // 12
    expected = list(before)
    split = []
    for k in range(16):
        if k % 4 != data_block % 4:
            continue
        read = RLS_FIRST_READ[lanes] + (3 * (k // 4) + channel - 1) * gap
        w0 = after[k][0] if read + RLS_WRITE_W0 < cycles else before[k][0]
        w1 = after[k][1] if read + RLS_WRITE_W1 < cycles else before[k][1]
        expected[k] = (w0, w1)
        if read + RLS_WRITE_W0 < cycles <= read + RLS_WRITE_W1:
            split.append(k)
    assert weights(packet) == expected
    assert len(split) == splits


def test_split_update_of_slot_2_at_two_lanes():
    # update 2 serves slot 2, channel 3, and writes w0 in cycle 124 and w1 in 129
    data_block = 20
    before = normal_weights(3, data_block)
    after = normal_weights(3, data_block + 1)
    core = started(2)
    feed(core, 0, 8 * (data_block + 2) + 2)
    core.run(readback_packet(3))
    core.stall()
    k = data_block % 4
    got = weights(core.readbacks[0])
    assert got[k] == (after[k][0], before[k][1])
    assert after[k][1] != before[k][1]
    assert got[k + 4] == before[k + 4]


def test_split_update_at_four_lanes():
    # update 9 serves slot 0 subband 12 + m mod 4, w0 in cycle 223 and w1 in 228
    data_block = 20
    before = normal_weights(1, data_block)
    after = normal_weights(1, data_block + 1)
    core = started(4)
    feed(core, 0, 8 * (data_block + 2) + 7)
    core.run(readback_packet(1))
    core.stall()
    k = 12 + data_block % 4
    assert weights(core.readbacks[0])[k] == (after[k][0], before[k][1])
    assert after[k][1] != before[k][1]


@pytest.mark.parametrize("lanes", [2, 4])
def test_boundary_stall(lanes):
    data_block = 20
    before = normal_weights(3, data_block)
    after = normal_weights(3, data_block + 1)
    core = started(lanes)
    feed(core, 0, 8 * (data_block + 3))
    core.run(readback_packet(3))
    core.stall()
    assert header(core.readbacks[0]) == stall_header(3, 0, data_block)

    # at four lanes the last update of the block has not written back at its end
    expected = list(after)
    if lanes == 4:
        expected[12 + data_block % 4] = before[12 + data_block % 4]
    assert weights(core.readbacks[0]) == expected


def test_packet_in_service_is_replaced_in_mid_block():
    core = started()
    feed(core, 0, 60)
    core.run(readback_packet(1))
    feed(core, 60, 24)
    core.stall()
    feed(core, 84, 60)
    assert [header(packet) for packet in core.readbacks] == [stall_header(1, 4, 8)]


def test_packet_completed_at_the_boundary_is_not_answered_again():
    core = started()
    feed(core, 0, 60)
    core.run(readback_packet(1))
    feed(core, 60, 21)
    core.run(readback_packet(2))
    feed(core, 81, 7)
    core.stall()
    feed(core, 80, 60)
    assert [header(packet) for packet in core.readbacks] == [
        (0x06 << 24) | (1 << 16) | 8, stall_header(2, 0, 8)]


def test_request_while_pending_gets_no_stall_packet():
    core = started()
    feed(core, 0, 62)
    core.run(readback_packet(1))
    feed(core, 62, 3)
    core.run(readback_packet(3))
    core.stall()
    core.run(readback_packet(2))
    feed(core, 65, 1)
    core.run(readback_packet(0))
    feed(core, 66, 40)
    assert [header(packet) for packet in core.readbacks] == [
        stall_header(1, 1, 6), stall_header(2, 1, 6), (0x06 << 24) | 9]


@pytest.mark.parametrize("lanes", [2, 4])
def test_restart_clears_the_weights_of_a_stall_packet(lanes):
    core = started(lanes)
    feed(core, 0, 150)
    core.run(restart_packet())
    feed(core, 150, 2)
    core.run(readback_packet(1))
    core.stall()
    assert weights(core.readbacks[0])[0] != (UNITY_WEIGHT, ZERO)
    feed(core, 152, 17)
    core.run(readback_packet(1))
    core.stall()

    # Data block 19 restarted. After its first frame only its update 0, of
    # slot 0 and subband 3, has written back, and only at two lanes.
    assert header(core.readbacks[1]) == stall_header(1, 1, 19)
    got = weights(core.readbacks[1])
    assert got[:3] + got[4:] == [(UNITY_WEIGHT, ZERO)] * 15
    assert (got[3] == (UNITY_WEIGHT, ZERO)) == (lanes == 4)


@pytest.mark.parametrize("lanes", [2, 4])
def test_stalls_change_no_sample_output(lanes):
    plain = started(lanes)
    feed(plain, 0, 200)
    stalled = started(lanes)
    for first in range(0, 200, 25):
        feed(stalled, first, 25)
        stalled.run(readback_packet(first % 4))
        stalled.stall()
    assert stalled.outputs == plain.outputs
    assert len(stalled.readbacks) == 8


def test_request_while_pending_is_still_dropped():
    core = started()
    feed(core, 0, 40)
    core.run(readback_packet(1))
    feed(core, 40, 8)
    core.run(readback_packet(2))
    feed(core, 48, 40)
    assert [header(packet) for packet in core.readbacks] == [(0x06 << 24) | (1 << 16) | 5]
    assert core.readback_pending is None
