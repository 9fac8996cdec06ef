"""Committed test vectors"""

import filecmp
import pathlib

import pytest

from model import generate_vectors
from model.datapath import LATENCY

CASES = pathlib.Path(__file__).resolve().parents[2] / "tests" / "cases"
NAMES = ("workload", "paced", "adaptation", "tone", "zeros", "config", "rls_range", "reset_core",
         "reset_partial", "reset_fe")


def read_beats(path):
    lines = path.read_text().splitlines()
    assert lines[0] == generate_vectors.HEADER.strip()
    beats = []
    for line in lines[1:]:
        tdata, tuser, tlast = line.split()
        assert len(tdata) == 8 and len(tuser) == 1 and tlast in ("0", "1")
        beats.append((int(tdata, 16), int(tuser, 16), int(tlast)))
    return beats


def read_info(path):
    lines = path.read_text().splitlines()[1:]
    return dict(line.split(" = ", 1) for line in lines)


@pytest.mark.parametrize("name", NAMES)
def test_case_files(name):
    folder = CASES / name
    info = read_info(folder / "case.txt")
    assert int(info["latency"]) == LATENCY
    inputs = read_beats(folder / "input.hex")
    outputs = read_beats(folder / "output.hex")
    readbacks = read_beats(folder / "readback.hex")
    assert len(outputs) == 4 * int(info["sets"])
    assert [(tuser, tlast) for _, tuser, tlast in outputs[:4]] == [(0, 0), (1, 0), (2, 0), (3, 1)]
    assert len(readbacks) == 33 * int(info["readback_packets"])
    assert all(tuser >> 2 for _, tuser, _ in readbacks)
    assert inputs[0] == (0x01000000, 4, 0)
    for name_after in ("input_after.hex", "output_after.hex", "readback_after.hex"):
        if (folder / name_after).exists():
            read_beats(folder / name_after)
    if "k_min" in info:
        for k in range(int(info["k_min"]), int(info["k_max"]) + 1):
            after = read_beats(folder / ("output_after_K%d.hex" % k))
            assert len(after) == 4 * int(info["sets_after"])


def test_total_size():
    size = sum(path.stat().st_size for path in CASES.rglob("*") if path.is_file())
    assert size < 4_000_000


@pytest.mark.parametrize("case", ["case_tone", "case_config", "case_reset_fe"])
def test_generation_is_repeatable(case, tmp_path, monkeypatch):
    monkeypatch.setattr(generate_vectors, "output_root", tmp_path)
    getattr(generate_vectors, case)()
    for path in tmp_path.rglob("*.*"):
        committed = CASES / path.relative_to(tmp_path)
        assert filecmp.cmp(path, committed, shallow=False), committed


STALL_NAMES = ("stall_boundary", "stall_split", "stall_done", "stall_pending", "stall_two",
               "stall_resume", "stall_quiet")


@pytest.mark.parametrize("name", STALL_NAMES)
def test_stall_case_files(name):
    folder = CASES / name
    info = read_info(folder / "case.txt")
    outputs = read_beats(folder / "output.hex")
    assert len(outputs) == 4 * int(info["sets"])
    assert not (folder / "readback.hex").exists()
    packets = {}
    for lanes in generate_vectors.LANE_COUNTS:
        beats = read_beats(folder / ("readback_lanes%d.hex" % lanes))
        assert len(beats) == 33 * int(info["readback_packets"])
        packets[lanes] = [beats[i:i + 33] for i in range(0, len(beats), 33)]

    # the two lane counts differ at most in the weights of a stall packet
    headers = {lanes: [packet[0] for packet in found] for lanes, found in packets.items()}
    assert headers[2] == headers[4]
    stalled = [header for header in headers[2] if header[0] & generate_vectors.STALL_FLAG]
    assert len(stalled) == int(info["stall_packets"]) > 0
    for two, four in zip(packets[2], packets[4]):
        assert two == four or two[0][0] & generate_vectors.STALL_FLAG

    lines = (folder / "pauses.txt").read_text().splitlines()
    pauses = [line.split() for line in lines if not line.startswith("#")]
    assert len(pauses) == int(info["pauses"])
    assert all(kind in ("short", "long", "resume") for _, kind, _ in pauses)


def test_stall_cases_differ_by_lane_count():
    differing = 0
    for name in STALL_NAMES:
        folder = CASES / name
        differing += read_beats(folder / "readback_lanes2.hex") != read_beats(folder / "readback_lanes4.hex")
    assert differing >= 3


@pytest.mark.parametrize("case", ["case_stall_split", "case_stall_two"])
def test_stall_generation_is_repeatable(case, tmp_path, monkeypatch):
    monkeypatch.setattr(generate_vectors, "output_root", tmp_path)
    getattr(generate_vectors, case)()
    for path in tmp_path.rglob("*.*"):
        committed = CASES / path.relative_to(tmp_path)
        assert filecmp.cmp(path, committed, shallow=False), committed
