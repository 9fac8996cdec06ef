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
