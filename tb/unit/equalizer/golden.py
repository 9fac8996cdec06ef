#!/usr/bin/env python3
"""Cases for the equalizer unit benches, from the reference model"""

import argparse
import math
import os
import random
import sys

sys.path.insert(0, os.path.join(os.path.dirname(__file__), "..", "..", ".."))

from model.datapath import P_INIT, UNITY_WEIGHT, ZERO, equalize, initial_pair, rls_step  # noqa: E402
from model.fixed_point import pack  # noqa: E402

UPDATES = 12
SLOTS = 3
SUBBANDS = 16


def word(value):
    return value & 0xFFFFFFFF


def complex16(rng, scale=32768):
    return (rng.randrange(-scale, scale), rng.randrange(-scale, scale))


def forgetting(rng):
    """lambda and delta, either a real pair or any two words"""
    if rng.random() < 0.5:
        lam_real = rng.uniform(0.81, 0.9999)
        lam = int(round(lam_real * 65536))
        delta = min((1 << 18) - 1, int(round((1 / lam_real - 1) * (1 << 20))))
        return lam, delta
    return rng.randrange(1 << 16), rng.randrange(1 << 18)


def covariance(rng, kind):
    if kind == "full":
        return tuple(rng.randrange(-(1 << 31), 1 << 31) for _ in range(4))
    if kind == "grow":
        p11 = rng.randrange(int(0.97 * P_INIT), P_INIT + 1)
        p22 = rng.randrange(int(0.97 * P_INIT), P_INIT + 1)
        return (p11, p22, rng.randrange(-(1 << 20), 1 << 20), rng.randrange(-(1 << 20), 1 << 20))
    if kind == "small":
        return (rng.randrange(0, 1 << 16), rng.randrange(0, 1 << 16), 0, 0)
    # positive semidefinite, |P12|^2 <= P11 P22
    p11 = rng.randrange(0, P_INIT + 1)
    p22 = rng.randrange(0, P_INIT + 1)
    magnitude = math.sqrt(p11 * p22) * rng.random()
    angle = rng.uniform(0, 2 * math.pi)
    return (p11, p22, int(magnitude * math.cos(angle)), int(magnitude * math.sin(angle)))


def regressor(rng, kind):
    if kind == "floor":
        return complex16(rng, 40), complex16(rng, 40)
    if kind == "grow":
        return complex16(rng, 300), complex16(rng, 300)
    if kind == "full":
        return complex16(rng), complex16(rng)
    scale = 1 << rng.randrange(6, 16)
    return complex16(rng, scale), complex16(rng, scale)


def rls_cases(folder, blocks, seed, lanes):
    """Random updates for the RLS engine bench, block by block"""
    rng = random.Random(seed)
    os.makedirs(folder, exist_ok=True)
    block_lines = []
    update_lines = []
    counts = {"updates": 0, "written": 0, "skipped": 0, "held": 0, "dropped": 0, "kept": 0, "clamped": 0}
    settings = []
    for block in range(blocks):
        restart = block > 0 and rng.random() < 0.06
        hold = rng.random() < 0.08
        lam, delta = forgetting(rng)
        settings.append((restart, hold, lam, delta))
        block_lines.append(f"{int(restart)} {int(hold)} {lam:04x} {delta:05x}")
    for block in range(blocks):
        restart, hold, lam, delta = settings[block]
        # Only at four lanes is the last update still in flight when the next
        # block restarts. At two lanes it has been written by then.
        dropped_last = lanes == 4 and block + 1 < blocks and settings[block + 1][0]
        for index in range(UPDATES):
            kind = rng.choice(["full", "psd", "psd", "floor", "grow", "small"])
            valid = rng.random() < 0.85
            p = covariance(rng, kind)
            u1, u2 = regressor(rng, kind)
            e = complex16(rng, rng.choice([32768, 4096, 256]))
            w0 = complex16(rng)
            w1 = complex16(rng)
            p_used = p if valid else initial_pair()["P"]
            step = rls_step(p_used, (w0, w1), u1, u2, e, lam, delta)
            dropped = dropped_last and index == UPDATES - 1
            write = not hold and not dropped and not step["skipped"]
            counts["updates"] += 1
            counts["written"] += write
            counts["skipped"] += step["skipped"]
            counts["held"] += hold
            counts["dropped"] += dropped
            if not step["skipped"]:
                counts["kept"] += step["P"] == step["Q"] and step["N"] != step["Q"]
                counts["clamped"] += step["alpha"] <= (1 << 27)
            new_p = step["P"] if write else p
            new_w0, new_w1 = step["w"] if write else (w0, w1)
            fields = [int(valid), pack(u1), pack(u2), pack(e), pack(w0), pack(w1)]
            fields += [word(x) for x in p]
            fields += [int(write), pack(new_w0), pack(new_w1)]
            fields += [word(x) for x in new_p]
            update_lines.append(" ".join(f"{x:x}" for x in fields))
    with open(os.path.join(folder, "blocks.hex"), "w") as out:
        out.write("\n".join(block_lines) + "\n")
    with open(os.path.join(folder, "updates.hex"), "w") as out:
        out.write("\n".join(update_lines) + "\n")
    return counts


def spectrum(rng, kind, block, tone):
    """X of one data block, 4 channels x 16 subbands"""
    if kind == "zero":
        return [[ZERO] * SUBBANDS for _ in range(4)]
    if kind == "tone":
        # a steady strong tone in every adapted subband, with a little noise
        result = []
        for channel in range(4):
            row = []
            for k in range(SUBBANDS):
                base = tone[channel][k]
                row.append((max(-32768, min(32767, base[0] + rng.randrange(-4, 5))),
                            max(-32768, min(32767, base[1] + rng.randrange(-4, 5)))))
            result.append(row)
        return result
    scale = rng.choice([32768, 8192, 1024, 64])
    return [[complex16(rng, scale) for _ in range(SUBBANDS)] for _ in range(4)]


def equalizer_cases(folder, blocks, seed, mode):
    """Data blocks -2 to blocks - 1 for the equalizer bench"""
    rng = random.Random(seed)
    os.makedirs(folder, exist_ok=True)
    tone = [[complex16(rng, 24000) for _ in range(SUBBANDS)] for _ in range(4)]
    pairs = [[initial_pair() for _ in range(SUBBANDS)] for _ in range(SLOTS)]
    previous_reference = 0
    setting_lines = []
    x_lines = []
    y_lines = []
    readback_lines = []
    counts = {"blocks": 0, "updates": 0, "written": 0, "kept": 0, "restarts": 0, "readbacks": 0}
    reference = 0
    hold = 0
    lam, delta = 64881, 10592
    for m in range(-2, blocks):
        # settings of data block m
        restart_request = False
        if mode != "tone" and m >= 0:
            if rng.random() < 0.05:
                reference = rng.randrange(4)
            if rng.random() < 0.05:
                restart_request = True
            if rng.random() < 0.08:
                hold = 1 - hold
            if rng.random() < 0.1:
                lam, delta = forgetting(rng)
        readback = rng.random() < 0.3
        readback_channel = rng.randrange(4)
        restart = restart_request or reference != previous_reference
        previous_reference = reference
        setting_lines.append(f"{reference} {hold} {int(restart)} {lam:04x} {delta:05x} "
                             f"{int(readback)} {readback_channel}")

        if mode == "tone":
            kind = "tone"
        elif mode == "zeros" and 20 <= m < 60:
            kind = "zero"
        else:
            kind = rng.choice(["random", "random", "random", "tone", "zero"])
        x = spectrum(rng, kind, m, tone)
        for channel in range(4):
            x_lines.append(" ".join(f"{pack(v):08x}" for v in x[channel]))

        if restart:
            pairs = [[initial_pair() for _ in range(SUBBANDS)] for _ in range(SLOTS)]
            counts["restarts"] += 1
        y = [None] * 4
        y[reference] = list(x[reference])
        used = {}
        for slot in range(SLOTS):
            channel = (reference + 1 + slot) % 4
            row = []
            used[channel] = []
            for k in range(SUBBANDS):
                pair = pairs[slot][k]
                used[channel].append((pair["w0"], pair["w1"]))
                output, error = equalize(pair["w0"], pair["w1"], x[channel][k], pair["history"],
                                         x[reference][k])
                row.append(output)
                if k % 4 == m % 4 and not hold:
                    step = rls_step(pair["P"], (pair["w0"], pair["w1"]), x[channel][k],
                                    pair["history"], error, lam, delta)
                    counts["updates"] += 1
                    if not step["skipped"]:
                        counts["written"] += 1
                        counts["kept"] += step["P"] == step["Q"] and step["N"] != step["Q"]
                        pair["P"] = step["P"]
                        pair["w0"], pair["w1"] = step["w"]
                pair["history"] = x[channel][k]
            y[channel] = row
        for channel in range(4):
            y_lines.append(" ".join(f"{pack(v):08x}" for v in y[channel]))

        words = [0] * 33
        if readback:
            counts["readbacks"] += 1
            weights = [(UNITY_WEIGHT, ZERO)] * SUBBANDS if readback_channel == reference \
                else used[readback_channel]
            words[0] = (0x06 << 24) | (readback_channel << 16) | (m & 0xFFFF)
            for k, (w0, w1) in enumerate(weights):
                words[1 + 2 * k] = pack(w0)
                words[2 + 2 * k] = pack(w1)
        readback_lines.append(" ".join(f"{v:08x}" for v in words))
        counts["blocks"] += 1

    # effective state after the last block: w0, w1, P11, P22, Re P12, Im P12
    state_lines = []
    for slot in range(SLOTS):
        for k in range(SUBBANDS):
            pair = pairs[slot][k]
            fields = [pack(pair["w0"]), pack(pair["w1"])] + [word(v) for v in pair["P"]]
            state_lines.append(" ".join(f"{v:08x}" for v in fields))

    for name, lines in (("settings.txt", setting_lines), ("x.hex", x_lines), ("y.hex", y_lines),
                        ("readback.hex", readback_lines), ("state.hex", state_lines)):
        with open(os.path.join(folder, name), "w") as out:
            out.write("\n".join(lines) + "\n")
    with open(os.path.join(folder, "blocks.txt"), "w") as out:
        out.write(f"{blocks}\n")
    return counts


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("kind", choices=["rls", "equalizer"])
    parser.add_argument("folder")
    parser.add_argument("--blocks", type=int, default=100)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--mode", choices=["mixed", "tone", "zeros"], default="mixed")
    parser.add_argument("--lanes", type=int, choices=[2, 4], default=4)
    args = parser.parse_args()
    if args.kind == "rls":
        counts = rls_cases(args.folder, args.blocks, args.seed, args.lanes)
    else:
        counts = equalizer_cases(args.folder, args.blocks, args.seed, args.mode)
    print(" ".join(f"{key} {value}" for key, value in counts.items()))


if __name__ == "__main__":
    main()
