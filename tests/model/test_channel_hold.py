"""Channel hold"""

import filecmp
import importlib.util
import pathlib

import numpy as np
import pytest

from model.core import (
    CONTROL, OPCODE_CHANNEL_HOLD, EqualizerCore, channel_hold_packet, coefficient_packet,
    hold_packet, readback_packet, reference_packet, restart_packet, sample_beats,
)
from model.datapath import UNITY_WEIGHT, ZERO
from model.generate_vectors import flatten
from model.prototype import DEFAULT_PROTOTYPE
from model.stimulus import CHANNEL_FILTERS, filtered_noise, to_sets

ROOT = pathlib.Path(__file__).resolve().parents[2]
GENERATOR = ROOT / "eco" / "channel_hold" / "generate_vectors.py"
CASES = GENERATOR.parent / "cases"
NAMES = ("hold_one", "hold_reference", "hold_all", "reference_change", "restart_held",
         "with_hold", "boundary_before", "boundary_after", "multi_beat")

DATA = to_sets(filtered_noise(np.random.default_rng(93), 8 * 180, CHANNEL_FILTERS, rms=0.3))


def load_generator():
    spec = importlib.util.spec_from_file_location("channel_hold_vectors", GENERATOR)
    module = importlib.util.module_from_spec(spec)
    spec.loader.exec_module(module)
    return module


generator = load_generator()


def packet(opcode, *words):
    beats = [((opcode << 24) | words[0], CONTROL, 0)] + [(word, CONTROL, 0) for word in words[1:]]
    beats[-1] = (beats[-1][0], CONTROL, 1)
    return beats


def stream(packets, blocks):
    """Beats of the noise with packets half a block ahead of the data blocks they name"""
    beats = coefficient_packet(DEFAULT_PROTOTYPE)
    for n, samples in enumerate(DATA[:8 * blocks]):
        if n % 8 == 4:
            for item in packets.get(n // 8 + 1, []):
                beats += item
        beats += sample_beats(samples)
    return beats


def weights_by_block(packets, blocks):
    """Weights of every adapted channel as each data block starts, before any restart in it"""
    core = EqualizerCore(keep_trace=True)
    beats = stream(packets, blocks)
    used = {}
    position = 0
    for block in range(blocks):
        # run up to the end of the block, where the pairs hold the weights of the next one
        while core.frame < 8 * (block + 1):
            core.beat(*beats[position])
            position += 1
        reference = core.previous_reference
        used[block + 1] = {channel: [(pair["w0"], pair["w1"]) for pair in core.pair_state(channel)]
                           for channel in range(4) if channel != reference}
    return core, used


def read_beats(path):
    lines = path.read_text().splitlines()
    assert lines[0] == generator.HEADER.strip()
    beats = []
    for line in lines[1:]:
        tdata, tuser, tlast = line.split()
        beats.append((int(tdata, 16), int(tuser, 16), int(tlast)))
    return beats


def read_info(path):
    lines = path.read_text().splitlines()[1:]
    return dict(line.split(" = ", 1) for line in lines)


def packets_of(beats):
    return [beats[index:index + 33] for index in range(0, len(beats), 33)]


# setting and packets

def test_default_and_core_reset():
    core = EqualizerCore()
    assert core.channel_hold == 0
    core.run(channel_hold_packet(0xF))
    assert core.channel_hold == 0xF
    core.reset()
    assert core.channel_hold == 0


def test_packet_forms():
    core = EqualizerCore()

    # only tdata[3:0] counts
    core.run([((OPCODE_CHANNEL_HOLD << 24) | 0xFFFFF5, CONTROL, 1)])
    assert core.channel_hold == 0x5

    # packets of more than one beat are discarded whole
    core.run(packet(OPCODE_CHANNEL_HOLD, 0x0, (OPCODE_CHANNEL_HOLD << 24) | 0xA))
    core.run(packet(OPCODE_CHANNEL_HOLD, 0xF, 0xF, 0xF))
    assert core.channel_hold == 0x5

    # opcode 0x07 stays unknown
    core.run(packet(0x07, 0xF))
    core.run(packet(0x07, 0x0, (OPCODE_CHANNEL_HOLD << 24) | 0xF))
    assert core.channel_hold == 0x5

    # the last of several packets counts
    core.run(channel_hold_packet(0x2) + channel_hold_packet(0x8))
    assert core.channel_hold == 0x8


def test_reset_marker_closes_an_open_packet():
    core = EqualizerCore()
    core.run(channel_hold_packet(0x4))

    # a packet cut by a front-end reset applies nothing
    core.run([((OPCODE_CHANNEL_HOLD << 24) | 0x1, CONTROL, 0)])
    core.reset_marker()
    core.run([((OPCODE_CHANNEL_HOLD << 24) | 0x3, CONTROL, 1)])
    assert core.channel_hold == 0x3
    core.run([((OPCODE_CHANNEL_HOLD << 24) | 0x0, CONTROL, 0)])
    core.reset_marker()
    assert core.channel_hold == 0x3 and not core.packet_open

    # as for a cut hold packet of one beat
    core.run([((0x04 << 24) | 1, CONTROL, 0)])
    core.reset_marker()
    assert core.hold == 0


def test_zero_bits_change_nothing():
    plain = EqualizerCore().run(stream({20: [readback_packet(1)], 30: [readback_packet(2)]}, 40))
    zeros = {2: [channel_hold_packet(0)], 20: [readback_packet(1), channel_hold_packet(0)],
             25: [packet(OPCODE_CHANNEL_HOLD, 0x0, 0xF)], 30: [readback_packet(2)]}
    changed = EqualizerCore().run(stream(zeros, 40))
    assert changed.outputs == plain.outputs
    assert changed.readbacks == plain.readbacks


# effect on the pairs

def test_held_channel_keeps_its_weights():
    _, free = weights_by_block({}, 40)
    core, used = weights_by_block({12: [channel_hold_packet(0x4)], 24: [channel_hold_packet(0)]}, 40)
    assert used[12] == free[12]

    # channel 2 equalizes blocks 12 to 24 with the weights it had at block 12
    for block in range(13, 25):
        assert used[block][2] == used[12][2], block
        assert used[block][1] == free[block][1]
        assert used[block][3] == free[block][3]
    assert used[24][1] != used[12][1] and used[24][3] != used[12][3]

    # released at block 24, it adapts from those weights
    assert used[25][2] != used[24][2]
    updates = {entry["block"]: entry["updates"] for entry in core.trace}
    started = [step for channel, _, step in updates[24] if channel == 2]
    assert len(started) == 4
    assert all(step["w"] != used[24][2][k] for (channel, k, step) in updates[24] if channel == 2)


def test_reference_bit_holds_every_pair():
    packets = {1: [reference_packet(1)], 12: [channel_hold_packet(0x2)], 20: [channel_hold_packet(0)]}
    core, used = weights_by_block(packets, 24)
    for block in range(13, 21):
        assert used[block] == used[12], block
    trace = {entry["block"]: entry for entry in core.trace}
    assert trace[15]["held"] == [2, 3, 0] and trace[15]["updates"] == []
    assert trace[20]["held"] == []


def test_every_combination_with_the_hold_setting():
    # one combination of reference, hold and bits for each data block from block 20 on
    combinations = [(reference, hold, bits) for reference in range(4) for hold in (0, 1)
                    for bits in range(16)]
    packets = {}
    for index, (reference, hold, bits) in enumerate(combinations):
        packets[20 + index] = [reference_packet(reference), hold_packet(hold),
                               channel_hold_packet(bits)]
    blocks = 20 + len(combinations)
    core = EqualizerCore(keep_trace=True)
    core.run(stream(packets, blocks))
    trace = {entry["block"]: entry for entry in core.trace}
    for index, (reference, hold, bits) in enumerate(combinations):
        entry = trace[20 + index]
        adapted = [(reference + 1 + slot) % 4 for slot in range(3)]
        if hold or bits >> reference & 1:
            expected = adapted
        else:
            expected = [channel for channel in adapted if bits >> channel & 1]
        assert entry["held"] == expected, (reference, hold, bits)
        committed = sorted({channel for channel, _, _ in entry["updates"]})
        assert committed == sorted(set(adapted) - set(expected)), (reference, hold, bits)


def test_hold_setting_and_bits_are_independent():
    packets = {10: [channel_hold_packet(0x4)], 14: [hold_packet(1)], 18: [hold_packet(0)],
               22: [hold_packet(1)], 24: [channel_hold_packet(0)], 28: [hold_packet(0)]}
    core, _ = weights_by_block(packets, 32)
    held = {entry["block"]: entry["held"] for entry in core.trace}
    assert held[12] == [2]
    assert held[16] == [1, 2, 3]
    assert held[20] == [2]
    assert held[26] == [1, 2, 3]
    assert held[29] == []


def test_restart_while_held():
    packets = {10: [channel_hold_packet(0x8)], 16: [restart_packet()], 24: [channel_hold_packet(0)]}
    core, used = weights_by_block(packets, 30)
    initial = [(UNITY_WEIGHT, ZERO)] * 16
    assert used[16][3] != initial

    # the held pair starts again and keeps the initial weights until its release
    for block in range(17, 25):
        assert used[block][3] == initial, block
    assert used[17][1] != initial
    assert used[25][3] != initial


def test_bits_follow_channels_after_a_reference_change():
    packets = {10: [channel_hold_packet(0x2)], 16: [reference_packet(2)], 24: [channel_hold_packet(0)]}
    core, used = weights_by_block(packets, 30)
    held = {entry["block"]: entry["held"] for entry in core.trace}
    initial = [(UNITY_WEIGHT, ZERO)] * 16
    assert held[12] == [1]
    assert held[16] == [1] and held[23] == [1]
    for block in range(17, 25):
        assert used[block][1] == initial, block
    assert used[20][0] != initial and used[20][3] != initial

    # the new reference's bit holds every pair
    packets[26] = [channel_hold_packet(0x8)]
    packets[27] = [reference_packet(3)]
    core, _ = weights_by_block(packets, 30)
    held = {entry["block"]: entry["held"] for entry in core.trace}
    assert held[26] == [3] and held[28] == [0, 1, 2]


@pytest.mark.parametrize("after", [False, True])
def test_beat_around_the_channel_3_beat(after):
    # the beat before the channel 3 beat of set 8T applies to data block T, after it to T + 1
    block = 12
    beats = coefficient_packet(DEFAULT_PROTOTYPE)
    for n, samples in enumerate(DATA[:8 * 16]):
        sample = sample_beats(samples)
        if n == 8 * block:
            index = 4 if after else 3
            sample = sample[:index] + channel_hold_packet(0x2) + sample[index:]
        beats += sample
    core = EqualizerCore(keep_trace=True).run(beats)
    held = {entry["block"]: entry["held"] for entry in core.trace}
    assert held[block] == ([] if after else [1])
    assert held[block + 1] == [1]


# the change's vectors

def test_generation_is_repeatable(tmp_path, monkeypatch):
    monkeypatch.setattr(generator, "output_root", tmp_path)
    for case in generator.CASE_FUNCTIONS:
        case()
    written = sorted(path.relative_to(tmp_path) for path in tmp_path.rglob("*.*"))
    committed = sorted(path.relative_to(CASES) for path in CASES.rglob("*.*")
                       if path.parent != CASES)
    assert written == committed
    for path in written:
        assert filecmp.cmp(tmp_path / path, CASES / path, shallow=False), path


def first_difference(beats, outputs, readbacks):
    """First output set and readback packet in which a release 1.5 core differs from the vectors"""
    base = generator.BaseCore().run(beats)
    found = []
    for mine, theirs, size in ((outputs, base.outputs, 4),
                               (readbacks, flatten(base.readbacks), 33)):
        index = next((i for i, (a, b) in enumerate(zip(mine, theirs)) if a != b), None)
        if index is None and len(mine) != len(theirs):
            index = min(len(mine), len(theirs))
        found.append(None if index is None else index // size)
    assert found != [None, None], "the vectors do not tell the change from release 1.5"
    return found


@pytest.mark.parametrize("name", NAMES)
def test_vectors_distinguish_the_change(name):
    folder = CASES / name
    beats = read_beats(folder / "input.hex")
    outputs = read_beats(folder / "output.hex")
    readbacks = read_beats(folder / "readback.hex")
    info = read_info(folder / "case.txt")
    assert len(outputs) == 4 * int(info["sets"])
    assert len(readbacks) == 33 * int(info["readback_packets"])

    # the model gives the vectors, and a core without the setting does not
    core = EqualizerCore(keep_trace=True).run(beats)
    assert core.outputs == outputs
    assert flatten(core.readbacks) == readbacks
    output_set, readback_packet_index = first_difference(beats, outputs, readbacks)
    stated = info["first_difference_release_1_5"]
    if output_set is not None:
        assert stated.startswith("output set %d" % output_set)
    if readback_packet_index is not None:
        assert "readback packet %d " % readback_packet_index in stated

    # the held blocks stated in case.txt
    held = generator.held_blocks(core)
    for channel in range(4):
        assert info["held_blocks_%d" % channel] == generator.block_ranges(held[channel])


def test_distinguish_check_fails_without_the_packets():
    # the hold_one stimulus with its channel hold packets left out must not pass
    folder = CASES / "hold_one"
    beats = [beat for beat in read_beats(folder / "input.hex")
             if not (beat[1] & CONTROL and beat[0] >> 24 == OPCODE_CHANNEL_HOLD)]
    core = EqualizerCore().run(beats)
    with pytest.raises(AssertionError, match="do not tell the change"):
        first_difference(beats, core.outputs, flatten(core.readbacks))


def readback_weights(folder):
    packets = packets_of(read_beats(folder / "readback.hex"))
    return {((p[0][0] >> 16) & 3, p[0][0] & 0xFFFF): [beat[0] for beat in p[1:]] for p in packets}


def test_held_channel_reads_back_unchanged():
    found = readback_weights(CASES / "hold_one")
    held = [found[(2, block)] for block in (24, 30, 36, 42, 47)]
    assert all(weights == held[0] for weights in held)
    assert found[(2, 50)] != held[0]
    assert found[(1, 27)] != found[(1, 39)]
    assert found[(2, 18)] != held[0]


def test_restart_while_held_reads_back_initial_weights():
    found = readback_weights(CASES / "restart_held")
    unity = [0x00004000, 0x00000000] * 16
    for block in (28, 34, 40):
        assert found[(3, block)] == unity, block
    assert found[(3, 21)] != unity
    assert found[(3, 43)] != unity
    assert found[(1, 31)] != unity


def test_boundary_cases_part_at_the_block():
    before = CASES / "boundary_before"
    after = CASES / "boundary_after"
    assert read_beats(before / "input.hex") != read_beats(after / "input.hex")
    info_before = read_info(before / "case.txt")
    info_after = read_info(after / "case.txt")
    block = int(info_before["applied_block"])
    assert int(info_after["applied_block"]) == block + 1

    # the readback of block T + 1 shows whether block T was committed
    first = readback_weights(before)
    second = readback_weights(after)
    assert first.keys() == second.keys()
    for key in first:
        if key[1] <= block:
            assert first[key] == second[key], key
    assert first[(1, block + 1)] != second[(1, block + 1)]
    outputs_before = read_beats(before / "output.hex")
    outputs_after = read_beats(after / "output.hex")
    assert outputs_before[:4 * 8 * (block + 1)] == outputs_after[:4 * 8 * (block + 1)]
    assert outputs_before != outputs_after
