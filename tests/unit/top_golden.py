#!/usr/bin/env python3
"""Golden vectors for the AGC loop and requantizer unit bench."""

import argparse
import random
import sys

MANTISSA = [256, 267, 279, 292, 304, 318, 332, 347, 362, 378, 395, 412, 431, 450, 470, 490]
FIELDS = 12
CHANNELS = 4


def clamp_gain(value):
    return max(-8192, min(8191, value))


def agc_update(gain, target, step, fixed, fixed_value, estimate):
    if fixed:
        return clamp_gain(fixed_value)
    return clamp_gain(gain + ((target - estimate - 2 * gain) >> (step + 1)))


def requantize(sample, gain):
    whole = gain >> 10
    fraction = gain % 1024
    shift = 12 - whole
    value = (sample * MANTISSA[fraction >> 6] + (1 << (shift - 1))) >> shift
    return max(-32767, min(32767, value))


def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def self_check():
    # Check the model on cases worked by hand
    assert requantize(16, 0) == 1
    assert requantize(-8, 0) == 0
    assert requantize(-9, 0) == -1
    assert requantize(524287, 8191) == 32767
    assert requantize(-524288, 8191) == -32767
    assert agc_update(0, 34816, 0, 0, 0, 20000) == 7408
    # Check that step 0 settles in one update
    rng = random.Random(5)
    for _ in range(2000):
        gain = rng.randint(-8192, 8191)
        target = rng.randint(0, 65535)
        estimate = rng.randint(0, 65535)
        new = agc_update(gain, target, 0, 0, 0, estimate)
        if -8192 < new < 8191:
            assert target - estimate - 2 * new in (0, 1)


def pick_sample(rng):
    roll = rng.random()
    if roll < 0.05:
        return rng.choice([524287, -524288, -524287, 0, 1, -1])
    if roll < 0.5:
        return rng.randint(-2048, 2047)
    return rng.randint(-524288, 524287)


def pick_config(rng):
    fixed = 1 if rng.random() < 0.3 else 0
    if rng.random() < 0.5:
        fixed_value = rng.randint(-32768, 32767)
    else:
        fixed_value = rng.randint(-8192, 8191)
    return {
        "target": rng.choice([34816, rng.randint(0, 65535), rng.randint(20000, 45000)]),
        "step": rng.choice([0, 0, 1, 2, 4, rng.randint(0, 15)]),
        "fixed": fixed,
        "value": fixed_value,
    }


def build(slots, seed):
    rng = random.Random(seed)
    records = []
    gains = [0] * CHANNELS
    configs = [pick_config(rng) for _ in range(CHANNELS)]
    for slot in range(slots):
        for channel in range(CHANNELS):
            if rng.random() < 0.05:
                configs[channel] = pick_config(rng)
            config = configs[channel]
            valid = 0 if rng.random() < 0.1 else 1
            sample_i = pick_sample(rng)
            sample_q = pick_sample(rng)
            estimate = rng.choice([rng.randint(0, 65535), rng.randint(15000, 40959)])
            out_i = requantize(sample_i, gains[channel])
            out_q = requantize(sample_q, gains[channel])
            if valid:
                gains[channel] = agc_update(gains[channel], config["target"], config["step"],
                                            config["fixed"], config["value"], estimate)
            records.append([
                config["target"], config["step"], config["fixed"], config["value"] & 0xFFFF,
                valid, sample_i & 0xFFFFF, sample_q & 0xFFFFF, estimate,
                gains[channel] & 0x3FFF, out_i & 0xFFFF, out_q & 0xFFFF, slot,
            ])
        if slot % 200 == 0:
            print(f"golden: slot {slot} of {slots}", flush=True)
    return records


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", required=True)
    parser.add_argument("--slots", type=int, default=1500)
    parser.add_argument("--seed", type=int, default=1)
    args = parser.parse_args()
    self_check()
    records = build(args.slots, args.seed)
    with open(args.out, "w", encoding="ascii") as handle:
        handle.write(f"{len(records):08x}\n")
        for record in records:
            for field in record:
                handle.write(f"{field:08x}\n")
    print(f"golden: wrote {len(records)} records to {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
