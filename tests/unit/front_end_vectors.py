#!/usr/bin/env python3
"""Stimulus and expected values for the tuner front-end testbench."""

import argparse
import math
import os
import random
import sys

MASK32 = 0xFFFFFFFF


def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def sat(value, bits):
    high = (1 << (bits - 1)) - 1
    return max(-high - 1, min(high, value))


def table():
    rows = []
    for index in range(256):
        angle = math.pi / 4 * (index + 0.5) / 256
        rows.append((int(math.floor(32767 * math.sin(angle) + 0.5)),
                     int(math.floor(32767 * math.cos(angle) + 0.5))))
    return rows


TABLE = table()


def sin_cos(theta):
    octant = (theta >> 29) & 7
    index = (theta >> 21) & 0xFF
    if octant & 1:
        index = 255 - index
    s, c = TABLE[index]
    sine, cosine = {
        0: (s, c), 1: (c, s), 2: (c, -s), 3: (s, -c),
        4: (-s, -c), 5: (-c, -s), 6: (-c, s), 7: (-s, c),
    }[octant]
    return sine, cosine, octant


def mix(x, sine, cosine):
    return (x * cosine + 256) >> 9, (x * -sine + 256) >> 9


def segments(rng):
    """Yield (valid, x0, x1, freq, phase) for every pair."""
    # Zero pairs while the tuner leaves reset
    for _ in range(2):
        yield 0, 0, 0, 0, 0

    # Sweep every octant on both lanes
    for _ in range(200):
        yield 1, rng.randint(-2048, 2047), rng.randint(-2048, 2047), 0x0123_4567, 0

    # Several frequencies and offsets, with invalid pairs
    settings = [(0x1000_0000, 0x4000), (0x3FFF_FFFF, 0x8000), (0x8000_0000, 0xC000),
                (0xC8A1_2345, 0x1234), (0x0666_6666, 0xFFFF), (rng.getrandbits(32), rng.getrandbits(16))]
    for freq, phase in settings:
        for _ in range(150):
            valid = 1 if rng.random() > 0.25 else 0
            yield valid, rng.randint(-2048, 2047), rng.randint(-2048, 2047), freq, phase

    # A long run of invalid pairs holds the phase
    for _ in range(37):
        yield 0, rng.randint(-2048, 2047), rng.randint(-2048, 2047), 0x0ABC_DEF1, 0x2000
    for _ in range(50):
        yield 1, rng.randint(-2048, 2047), rng.randint(-2048, 2047), 0x0ABC_DEF1, 0x2000

    # Full-scale steps saturate both halfbands
    for period in range(6):
        level = 2047 if period % 2 == 0 else -2048
        for _ in range(60):
            yield 1, level, level, 0, 0

    # Full-scale noise near a mid-band tone
    for _ in range(200):
        yield 1, rng.choice([-2048, 2047]), rng.choice([-2048, 2047]), 0x2000_0000, 0x0800

    # Drain the filters
    for _ in range(80):
        yield 1, 0, 0, 0, 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("outdir")
    parser.add_argument("--seed", type=int, default=1)
    args = parser.parse_args()
    os.makedirs(args.outdir, exist_ok=True)
    rng = random.Random(args.seed)

    stimulus = []
    nco = []
    mixer = []
    lane0 = []
    lane1 = []
    w_values = []
    octants = [set(), set()]
    accum = 0
    for valid, x0, x1, freq, phase in segments(rng):
        if not valid:
            x0 = x1 = 0
        stimulus.append((valid, x0, x1, freq, phase))
        theta0 = (accum + (phase << 16)) & MASK32
        theta1 = (theta0 + freq) & MASK32
        sin0, cos0, oct0 = sin_cos(theta0)
        sin1, cos1, oct1 = sin_cos(theta1)
        octants[0].add(oct0)
        octants[1].add(oct1)
        nco.append((cos0, -sin0, cos1, -sin1))
        mixer.append(mix(x0, sin0, cos0) + mix(x1, sin1, cos1))
        lane0.append(mixer[-1][0:2])
        lane1.append(mixer[-1][2:4])
        if valid:
            accum = (accum + 2 * freq) & MASK32

    # First halfband, pairs before reset count as zero
    def lane(values, index, part):
        return values[index][part] if index >= 0 else 0

    hb1_saturated = 0
    for n in range(len(stimulus)):
        out = []
        for part in range(2):
            a = [lane(lane1, n - i, part) for i in range(6)]
            b = lane(lane0, n - 2, part)
            acc = 3 * (a[0] + a[5]) - 16 * (a[1] + a[4]) + 77 * (a[2] + a[3]) + 128 * b
            value = (acc + 128) >> 8
            hb1_saturated += value != sat(value, 18)
            out.append(sat(value, 18))
        w_values.append(tuple(out))

    # Second halfband, output m after w[2m + 1]
    taps = {1: 319, 3: -94, 5: 44, 7: -20, 9: 7}
    hb2_saturated = 0
    v_values = []
    for m in range((len(stimulus) - 1) // 2):
        out = []
        for part in range(2):
            def w_at(index):
                return w_values[index][part] if index >= 0 else 0
            centre = 2 * m - 8
            acc = 512 * w_at(centre)
            for distance, gain in taps.items():
                acc += gain * (w_at(centre + distance) + w_at(centre - distance))
            value = (acc + 512) >> 10
            hb2_saturated += value != sat(value, 18)
            out.append(sat(value, 18))
        v_values.append((1 if m % 5 == 4 else 0, out[0], out[1]))

    # Refuse a stimulus that misses a required case
    problems = []
    if len(octants[0]) != 8 or len(octants[1]) != 8:
        problems.append(f"octants seen {sorted(octants[0])} {sorted(octants[1])}")
    if hb1_saturated == 0 or hb2_saturated == 0:
        problems.append(f"saturations hb1 {hb1_saturated} hb2 {hb2_saturated}")
    if problems:
        sys.exit("front_end_vectors: " + "; ".join(problems))

    def write(name, rows, fields):
        path = os.path.join(args.outdir, name)
        with open(path, "w", encoding="ascii") as handle:
            for row in rows:
                word = 0
                for value, bits in zip(row, fields):
                    word = (word << bits) | (value & ((1 << bits) - 1))
                handle.write(f"{word:x}\n")

    write("stim.hex", [(valid, x1, x0, freq, phase) for valid, x0, x1, freq, phase in stimulus],
          (1, 12, 12, 32, 16))
    write("nco.hex", nco, (16, 16, 16, 16))
    write("mix.hex", mixer, (18, 18, 18, 18))
    write("w.hex", w_values, (18, 18))
    write("v.hex", v_values, (1, 18, 18))
    with open(os.path.join(args.outdir, "count.hex"), "w", encoding="ascii") as handle:
        handle.write(f"{len(stimulus):x}\n{len(v_values):x}\n")
    print(f"front_end_vectors: {len(stimulus)} pairs, {len(v_values)} hb2 outputs, "
          f"saturations hb1 {hb1_saturated} hb2 {hb2_saturated}, all octants on both lanes")


if __name__ == "__main__":
    main()
