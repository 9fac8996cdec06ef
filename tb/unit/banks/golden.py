#!/usr/bin/env python3
"""Stimulus and expected results for the filter bank testbenches"""

import argparse
import pathlib
import random
import sys

ROOT = pathlib.Path(__file__).resolve().parents[3]
sys.path.insert(0, str(ROOT))

from model.datapath import (  # noqa: E402
    SHIFT_ANALYSIS, SHIFT_SYNTHESIS, ZERO, accumulate, analysis_branch, synthesis_index,
    synthesis_term,
)
from model.fixed_point import pack  # noqa: E402


def random_value(rng, limit=32768):
    # mostly within the limit, with small values and both full-scale extremes mixed in
    kind = rng.random()
    if kind < 0.05:
        return rng.choice((-32768, 32767))
    if kind < 0.25:
        return rng.randint(-300, 300)
    return rng.randint(-limit, limit - 1)


def random_complex(rng, limit=32768):
    return (random_value(rng, limit), random_value(rng, limit))


def coefficient_schedule(rng, frames):
    """(frame, address, value): the table before frame 0, then changes between frames"""
    # leave a few entries at the zero of the sweep for the whole case
    untouched = set(rng.sample(range(128), 8))
    written = [address for address in range(128) if address not in untouched]
    writes = [(0, address, random_value(rng)) for address in written]
    changes = sorted(rng.sample(range(1, frames), min(frames - 1, frames // 10)))
    for index, frame in enumerate(changes):
        # every third change rewrites the whole table, so that a frame which
        # read a coefficient after its end would be seen
        if index % 3 == 0:
            addresses = written
        else:
            addresses = [rng.choice(written) for _ in range(rng.randint(1, 6))]
        for address in addresses:
            writes.append((frame, address, random_value(rng)))
    return writes


def tables_by_frame(writes, frames):
    table = [0] * 128
    tables = []
    index = 0
    for frame in range(frames):
        while index < len(writes) and writes[index][0] == frame:
            table[writes[index][1]] = writes[index][2]
            index += 1
        tables.append(list(table))
    return tables


def bank_image(lines):
    """Two 256-word banks from four lines of 128 words, bank by bit 4 of the index"""
    image = [0] * 512
    for channel in range(4):
        for index in range(128):
            address = (channel << 6) | ((index >> 5) << 4) | (index & 15)
            image[256 * ((index >> 4) & 1) + address] = pack(lines[channel][index])
    return image


def write_hex(path, width, values):
    with open(path, "w") as handle:
        for value in values:
            handle.write(f"{value:0{width}x}\n")


def write_coefficients(folder, writes):
    write_hex(folder / "coefficient_writes.hex", 10,
              [(frame << 24) | (address << 16) | (value & 0xFFFF) for frame, address, value in writes])


def analysis_case(folder, frames, seed):
    rng = random.Random(seed)
    writes = coefficient_schedule(rng, frames)
    tables = tables_by_frame(writes, frames)
    history = [[] for _ in range(4)]
    sets = []
    branches = []
    for n in range(frames):
        block, position = divmod(n, 8)
        for branch in (15 - 2 * position, 14 - 2 * position):
            for channel in range(4):
                value = analysis_branch(tables[n], history[channel], block, branch)
                branches.append(((block % 3) << 38) | (channel << 36) | (branch << 32) | pack(value))
        samples = [random_complex(rng) for _ in range(4)]
        sets.append(sum(pack(samples[channel]) << (32 * channel) for channel in range(4)))
        for channel in range(4):
            history[channel].append(samples[channel])

    lines = [[ZERO] * 128 for _ in range(4)]
    for channel in range(4):
        for n, value in enumerate(history[channel]):
            lines[channel][n % 128] = value

    write_coefficients(folder, writes)
    write_hex(folder / "samples.hex", 32, sets)
    write_hex(folder / "branches.hex", 10, branches)
    write_hex(folder / "banks.hex", 8, bank_image(lines))


def synthesis_case(folder, frames, seed):
    rng = random.Random(seed)
    writes = coefficient_schedule(rng, frames)
    tables = tables_by_frame(writes, frames)
    data_blocks = max(0, (frames + 7) // 8 - 4)
    # IFFT outputs of a block share one scale, so that some blocks saturate the
    # accumulators and most do not
    spectra = []
    for _ in range(data_blocks):
        limit = rng.choice((32768, 2048, 256, 32))
        spectra.append([[random_complex(rng, limit) for _ in range(16)] for _ in range(4)])
    lines = [[ZERO] * 128 for _ in range(4)]
    outputs = []
    for n in range(frames):
        block, position = divmod(n, 8)
        data_block = block - 4
        for channel in range(4):
            line = lines[channel]
            if data_block >= 0:
                for q in (position, position + 8):
                    value = spectra[data_block][channel][synthesis_index(q, data_block)]
                    for l in range(8):
                        address = (8 * data_block + q + 16 * l) % 128
                        term = synthesis_term(tables[n][q + 16 * l], value)
                        line[address] = accumulate(line[address], term)
            address = (8 * data_block + position) % 128
            outputs.append(pack(line[address]))
            line[address] = ZERO

    write_coefficients(folder, writes)
    write_hex(folder / "spectra.hex", 8,
              [pack(value) for block in spectra for channel in block for value in channel] or [0])
    write_hex(folder / "outputs.hex", 8, outputs)
    write_hex(folder / "banks.hex", 8, bank_image(lines))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("bank", choices=("analysis", "synthesis"))
    parser.add_argument("folder", type=pathlib.Path)
    parser.add_argument("--frames", type=int, default=160)
    parser.add_argument("--seed", type=int, default=1)
    args = parser.parse_args()

    args.folder.mkdir(parents=True, exist_ok=True)
    if args.bank == "analysis":
        analysis_case(args.folder, args.frames, args.seed)
        shift = SHIFT_ANALYSIS
    else:
        synthesis_case(args.folder, args.frames, args.seed)
        shift = SHIFT_SYNTHESIS
    (args.folder / "shift.txt").write_text(f"{shift}\n")
    print(f"golden: {args.bank} case in {args.folder}, {args.frames} frames, seed {args.seed}")


if __name__ == "__main__":
    main()
