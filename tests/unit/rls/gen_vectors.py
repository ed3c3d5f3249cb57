#!/usr/bin/env python3
"""Stimulus and expected weights for the pimc_rls_engine unit testbench."""

import argparse
import random
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[3]
sys.path.insert(0, str(ROOT / "model"))
sys.path.insert(0, str(ROOT / "rtl" / "part"))

import gen_rsqrt_table
import pimc_model as ref


def check_tables():
    seeds, cubes = gen_rsqrt_table.tables()
    for index in range(64, 256):
        assert seeds[index] == ref.G0_TABLE[index] and cubes[index] == ref.G3_TABLE[index], index


def pack_complex(value):
    return ((value[1] & 0xFFFF) << 16) | (value[0] & 0xFFFF)


def pack_terms(values):
    word = 0
    for term, value in enumerate(values):
        word |= pack_complex(value) << (32 * term)
    return word


def channel(target, x_terms, mask, taps):
    acc_re = 0
    acc_im = 0
    for t in ref.selected_terms(mask, taps):
        acc_re += target[t][0] * x_terms[t][0] - target[t][1] * x_terms[t][1]
        acc_im += target[t][0] * x_terms[t][1] + target[t][1] * x_terms[t][0]
    return (ref.sat(ref.rnd(acc_re, 12), 16), ref.sat(ref.rnd(acc_im, 12), 16))


def random_mask(rng):
    choice = rng.random()
    if choice < 0.6:
        return 0xFF
    if choice < 0.7:
        return 0x00
    return rng.randrange(256)


def build(taps, seed, frames, restart):
    rng = random.Random(seed)
    delta = rng.choice([256, 256, 1000, 40])
    states = [ref.RlsState(taps, delta) for _ in range(2)]
    targets = [[(rng.randint(-3000, 3000), rng.randint(-3000, 3000)) for _ in range(8)] for _ in range(2)]
    masks = [0xFF, 0xFF]
    stimulus = []
    expected = []
    for frame in range(frames):
        release = frame == 0 or frame == restart
        if release and frame != 0:
            delta = rng.choice([256, 500])
            states = [ref.RlsState(taps, delta) for _ in range(2)]
        if rng.random() < 0.15:
            masks = [random_mask(rng), random_mask(rng)]
        beta = 65207 if rng.random() < 0.8 else rng.randint(50000, 65535)
        floor = 4 if rng.random() < 0.85 else rng.choice([0, 300, 3000, 65535])
        enable = rng.choice([3, 3, 3, 1, 2, 0])
        run = rng.choice([3, 3, 3, 3, 1, 2])
        delay = rng.randint(0, 24)
        scale = 32767 if rng.random() < 0.1 else rng.choice([8000, 2000, 300])
        x = [[(rng.randint(-scale, scale), rng.randint(-scale, scale)) for _ in range(8)] for _ in range(2)]
        y = []
        for b in range(2):
            clean = channel(targets[b], x[b], masks[b], taps)
            noise = rng.randint(-3, 3)
            if rng.random() < 0.05:
                clean = (rng.randint(-32768, 32767), rng.randint(-32768, 32767))
            y.append((ref.sat(clean[0] + noise, 16), ref.sat(clean[1] - noise, 16)))
        if not release:
            for b in range(2):
                if run >> b & 1 and enable >> b & 1:
                    ref.rls_update(states[b], x[b], y[b], masks[b], beta, floor)
                    ref.back_substitute(states[b])
        misc = (release << 127) | (delta << 96) | (delay << 80) | (run << 76) | (enable << 72) \
            | (masks[0] << 64) | (masks[1] << 56) | (beta << 40) | (floor << 24)
        stimulus.append((misc, pack_terms(x[0]), pack_terms(x[1]), pack_complex(y[0]), pack_complex(y[1])))
        expected.append((pack_terms(states[0].weights), pack_terms(states[1].weights)))
    return stimulus, expected


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--taps", type=int, default=8)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--frames", type=int, default=60)
    parser.add_argument("--restart", type=int, default=40)
    parser.add_argument("--out", type=Path, required=True)
    args = parser.parse_args()
    check_tables()
    stimulus, expected = build(args.taps, args.seed, args.frames, args.restart)
    args.out.mkdir(parents=True, exist_ok=True)
    with open(args.out / "stimulus.hex", "w") as handle:
        for misc, x0, x1, y0, y1 in stimulus:
            handle.write(f"{misc:032x}{x0:064x}{x1:064x}{y0:08x}{y1:08x}\n")
    with open(args.out / "expected.hex", "w") as handle:
        for w0, w1 in expected:
            handle.write(f"{w0:064x}{w1:064x}\n")


if __name__ == "__main__":
    main()
