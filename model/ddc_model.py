#!/usr/bin/env python3
"""Houting-DDC reference model"""

import argparse
import math
import os
import random
import sys

SAMPLE_RATE = 204.8e6
FIR_RATE = SAMPLE_RATE / 4
OUTPUT_RATE = SAMPLE_RATE / 20

SYNC = 0xA5C35A3C
CRC_POLY = 0x07
TARGET_ALL = 4
TARGET_TOP = 5

REG_FREQ = 0x400
REG_PHASE = 0x401
REG_TAP_SET = 0x402
REG_AVERAGING = 0x403
REG_ENABLE = 0x404

MIX_SHIFT = 9
HB1_TAPS = (3, -16, 77)
HB1_CENTRE = 128
HB2_TAPS = (319, -94, 44, -20, 7)
HB2_CENTRE = 512
FIR_PHASE = 4
GAIN_MIN = -8192
GAIN_MAX = 8191
MANTISSA = (256, 267, 279, 292, 304, 318, 332, 347,
            362, 378, 395, 412, 431, 450, 470, 490)
MARKER_I = -32768
COUNT_MAX = 65535

# octant fold: (sine and cosine swapped, sine sign, cosine sign)
OCTANTS = ((False, 1, 1), (True, 1, 1), (True, 1, -1), (False, 1, -1),
           (False, -1, -1), (True, -1, -1), (True, -1, 1), (False, -1, 1))


class UndefinedTapError(RuntimeError):
    pass


def to_signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def sat(value, bits):
    limit = 1 << (bits - 1)
    return max(-limit, min(limit - 1, value))


def clamp(value, low, high):
    return max(low, min(high, value))


# Configuration packets

def crc8(bits24):
    crc = 0
    for bit in range(23, -1, -1):
        feedback = ((bits24 >> bit) & 1) ^ (crc >> 7)
        crc = (crc << 1) & 0xFF
        if feedback:
            crc ^= CRC_POLY
    return crc


def command_word(target, address, count):
    if not (0 <= target <= 7 and 0 <= address <= 0x7FF and 0 <= count <= 1023):
        raise ValueError("command field out of range")
    header = (target << 21) | (address << 10) | count
    return (header << 8) | crc8(header)


def packet(target, address, words):
    words = [word & 0xFFFFFFFF for word in words]
    return [SYNC, command_word(target, address, len(words))] + words


# NCO

_TABLE = None


def nco_table():
    global _TABLE
    if _TABLE is None:
        step = math.pi / 4 / 256
        sine = [round(32767 * math.sin(step * (i + 0.5))) for i in range(256)]
        cosine = [round(32767 * math.cos(step * (i + 0.5))) for i in range(256)]
        _TABLE = (sine, cosine)
    return _TABLE


def nco_sin_cos(phase32):
    sine_table, cosine_table = nco_table()
    address = (phase32 & 0xFFFFFFFF) >> 21
    octant = address >> 8
    index = address & 0xFF
    if octant & 1:
        index = 255 - index
    sine, cosine = sine_table[index], cosine_table[index]
    swapped, sine_sign, cosine_sign = OCTANTS[octant]
    if swapped:
        sine, cosine = cosine, sine
    return sine_sign * sine, cosine_sign * cosine


def frequency_word(hertz):
    return round(hertz / SAMPLE_RATE * 2 ** 32) & 0xFFFFFFFF


def mix(sample, sine, cosine):
    rounding = 1 << (MIX_SHIFT - 1)
    return ((sample * cosine + rounding) >> MIX_SHIFT,
            (sample * -sine + rounding) >> MIX_SHIFT)


# Filters

def hb1(lane1, lane0):
    """lane1[i] is the lane 1 mixer value of pair n - i, lane0 that of pair n - 2"""
    acc = (HB1_TAPS[0] * (lane1[0] + lane1[5]) + HB1_TAPS[1] * (lane1[1] + lane1[4])
           + HB1_TAPS[2] * (lane1[2] + lane1[3]) + HB1_CENTRE * lane0)
    return sat((acc + 128) >> 8, 18)


def hb2(window):
    """window[i] is w[2m + 1 - i] for i from 0 to 18"""
    acc = HB2_CENTRE * window[9]
    for position, tap in enumerate(HB2_TAPS):
        distance = 2 * position + 1
        acc += tap * (window[9 - distance] + window[9 + distance])
    return sat((acc + 512) >> 10, 18)


def fir(window, coefficients):
    """window[i] is v[5k + 4 - i]; None in coefficients is an undefined tap"""
    ntaps = len(window)
    acc = 0
    for t in range(ntaps // 2):
        pre_sum = window[t] + window[ntaps - 1 - t]
        if coefficients[t] is None:
            if pre_sum:
                return None
            continue
        acc += coefficients[t] * pre_sum
    return sat((acc + (1 << 14)) >> 15, 20)


def log2_estimate(average):
    if average == 0:
        return 0
    leading = average.bit_length() - 1
    if leading >= 10:
        fraction = (average >> (leading - 10)) & 0x3FF
    else:
        fraction = (average << (10 - leading)) & 0x3FF
    return 1024 * leading + fraction


def power_update(average, power, shift):
    return average + ((power - average) >> shift)


# Tap sets

def design_taps(name, ntaps=24):
    if name == "center":
        taps = [0] * ntaps
        taps[ntaps // 2 - 1] = taps[ntaps // 2] = 16384
        return taps
    if name == "edge":
        return [16384] * ntaps
    designs = {"lp3m2": (3.2e6, "hamming"), "lp2m4": (2.4e6, "blackman")}
    if name not in designs:
        raise ValueError("unknown tap design %r" % name)
    cutoff, window = designs[name]
    normalized = cutoff / FIR_RATE
    centre = (ntaps - 1) / 2
    real = []
    for t in range(ntaps):
        offset = t - centre
        ideal = 2 * normalized * math.sin(2 * math.pi * normalized * offset) / (2 * math.pi * normalized * offset)
        angle = 2 * math.pi * t / (ntaps - 1)
        if window == "hamming":
            weight = 0.54 - 0.46 * math.cos(angle)
        else:
            weight = 0.42 - 0.5 * math.cos(angle) + 0.08 * math.cos(2 * angle)
        real.append(ideal * weight)
    total = sum(real)
    return [sat(round(32768 * value / total), 16) for value in real]


TAP_DESIGNS = ("lp3m2", "lp2m4", "center", "edge")


def tap_words(taps):
    half = len(taps) // 2
    if len(taps) % 4 or any(taps[t] != taps[len(taps) - 1 - t] for t in range(half)):
        raise ValueError("taps must be symmetric and a multiple of 4 long")
    return [(taps[2 * j] & 0xFFFF) | ((taps[2 * j + 1] & 0xFFFF) << 16)
            for j in range(len(taps) // 4)]


# Tuner partition

class Tuner:
    def __init__(self, ntaps=24):
        if ntaps % 4 or not 24 <= ntaps <= 36:
            raise ValueError("NTAPS must be a multiple of 4 from 24 to 36")
        self.ntaps = ntaps
        self.freq = 0
        self.phase = 0
        self.tap_set = 0
        self.avg_k = 4
        self.enable = 0
        self.taps = [None] * 1024
        self.accumulator = 0
        self.pair = 0
        self.lane1 = [(0, 0)] * 6
        self.lane0 = [(0, 0)] * 3
        self.halfband1 = [(0, 0)] * 19
        self.halfband2 = [(0, 0)] * ntaps
        self.average = 0

    def write(self, address, data):
        address &= 0x7FF
        data &= 0xFFFFFFFF
        if address < 0x400:
            self.taps[address] = data
        elif address == REG_FREQ:
            self.freq = data
        elif address == REG_PHASE:
            self.phase = data & 0xFFFF
        elif address == REG_TAP_SET:
            self.tap_set = data & 0x1F
        elif address == REG_AVERAGING:
            self.avg_k = data & 0xF
        elif address == REG_ENABLE:
            self.enable = data & 1

    def coefficients(self):
        base = 32 * self.tap_set
        result = []
        for j in range(self.ntaps // 4):
            word = self.taps[base + j]
            if word is None:
                result += [None, None]
            else:
                result += [to_signed(word, 16), to_signed(word >> 16, 16)]
        return result

    def step_pair(self, valid, s0, s1):
        # pairs 0 and 1 arrive while the tuner is still in reset
        if self.pair < 2 or not valid:
            valid, s0, s1 = False, 0, 0
        s0, s1 = to_signed(s0, 12), to_signed(s1, 12)
        number = self.pair
        self.pair += 1

        # mix both lanes
        offset = self.phase << 16
        lane0_phase = (self.accumulator + offset) & 0xFFFFFFFF
        lane1_phase = (lane0_phase + self.freq) & 0xFFFFFFFF
        self.lane0 = [mix(s0, *nco_sin_cos(lane0_phase))] + self.lane0[:2]
        self.lane1 = [mix(s1, *nco_sin_cos(lane1_phase))] + self.lane1[:5]
        if valid:
            self.accumulator = (self.accumulator + 2 * self.freq) & 0xFFFFFFFF

        # first halfband, one output per pair
        w = tuple(hb1([pair[part] for pair in self.lane1], self.lane0[2][part])
                  for part in (0, 1))
        self.halfband1 = [w] + self.halfband1[:18]
        if number % 2 == 0:
            return None

        # second halfband on odd pairs
        v = tuple(hb2([value[part] for value in self.halfband1]) for part in (0, 1))
        self.halfband2 = [v] + self.halfband2[:-1]
        if (number - 1) // 2 % 5 != FIR_PHASE:
            return None

        # channel FIR at the output boundary
        coefficients = self.coefficients()
        half = self.ntaps // 2
        i, q = (fir([value[part] for value in self.halfband2], coefficients[:half])
                for part in (0, 1))
        enabled = bool(self.enable)
        result = {"k": (number - 9) // 10, "i": i, "q": q, "power": None,
                  "enabled": enabled, "tap_set": self.tap_set}

        # power estimator, cleared while the channel is disabled
        if not enabled:
            self.average = 0
            result["power"] = 0
        elif i is None or q is None:
            raise UndefinedTapError(
                "output %d of an enabled channel depends on an undefined tap word "
                "of set %d" % (result["k"], self.tap_set))
        else:
            self.average = power_update(self.average, i * i + q * q, self.avg_k)
            result["power"] = log2_estimate(self.average)
        return result


# AGC and requantizer

def agc_update(gain, power, target, step, fixed, fixed_gain):
    if fixed:
        return clamp(to_signed(fixed_gain, 16), GAIN_MIN, GAIN_MAX)
    return clamp(gain + ((target - power - 2 * gain) >> (step + 1)), GAIN_MIN, GAIN_MAX)


def requantize(x, gain):
    shift = 12 - (gain >> 10)
    y = (x * MANTISSA[(gain & 0x3FF) >> 6] + (1 << (shift - 1))) >> shift
    return clamp(y, -32767, 32767)


class Channel:
    def __init__(self, ntaps=24):
        self.tuner = Tuner(ntaps)
        self.gain = 0
        self.target = 34816
        self.step = 4
        self.fixed = 0
        self.fixed_gain = 0

    def write(self, address, data):
        self.tuner.write(address, data)

    def write_top(self, offset, data):
        if offset == 0:
            self.target = data & 0xFFFF
        elif offset == 1:
            self.step = data & 0xF
        elif offset == 2:
            self.fixed = (data >> 16) & 1
            self.fixed_gain = to_signed(data, 16)

    def step_pair(self, valid, s0, s1):
        result = self.tuner.step_pair(valid, s0, s1)
        if result is None:
            return None
        result["gain_used"] = self.gain
        if result["i"] is None:
            result["out_i"] = result["out_q"] = None
        else:
            result["out_i"] = requantize(result["i"], self.gain)
            result["out_q"] = requantize(result["q"], self.gain)
        if result["enabled"]:
            self.gain = agc_update(self.gain, result["power"], self.target, self.step,
                                   self.fixed, self.fixed_gain)
        result["gain_next"] = self.gain
        return result


# Loss markers

def marker_word(count):
    if count < 1:
        raise ValueError("a marker counts at least one dropped slot")
    return ((MARKER_I & 0xFFFF) << 16) | min(count, COUNT_MAX)


def is_marker(word):
    return (word >> 16) & 0xFFFF == MARKER_I & 0xFFFF


class LossModel:
    """Pending markers and their counts, slot by slot"""

    def __init__(self, channels=4):
        self.channels = channels
        self.reset()

    def reset(self):
        self.pending = [False] * self.channels
        self.count = [0] * self.channels

    def room_needed(self, channel):
        return 2 if self.pending[channel] else 1

    def dropped(self, enabled, room):
        """room[c] is the free words in FIFO c when the slot arrives"""
        return any(enabled >> channel & 1 and room[channel] < self.room_needed(channel)
                   for channel in range(self.channels))

    def slot(self, enabled, dropped, samples=None):
        """Words that one slot writes to each channel; the sample is None unless samples are given"""
        written = [[] for _ in range(self.channels)]
        for channel in range(self.channels):
            if not enabled >> channel & 1:
                continue
            if dropped:
                self.pending[channel] = True
                self.count[channel] = min(self.count[channel] + 1, COUNT_MAX)
                continue
            if self.pending[channel]:
                written[channel].append(marker_word(self.count[channel]))
                self.pending[channel] = False
                self.count[channel] = 0
            written[channel].append(None if samples is None else samples[channel])
        return written


def loss_writes(slots, samples=None):
    """slots[k] = (enabled mask, dropped, reset before the slot); returns (slot, word) per channel

    samples[c][k] is the sample word of channel c in slot k. Without it the sample is None, so
    a marker shows as its word and a sample as None. A reset also empties the FIFOs, so the
    words written before it may never reach the output."""
    loss = LossModel()
    writes = [[] for _ in range(loss.channels)]
    for k, (enabled, dropped, reset) in enumerate(slots):
        if reset:
            loss.reset()
        words = loss.slot(enabled, dropped,
                          None if samples is None else [column[k] for column in samples])
        for channel in range(loss.channels):
            writes[channel] += [(k, word) for word in words[channel]]
    return writes


def run_channels(pairs, writes, ntaps=24):
    channels = [Channel(ntaps) for _ in range(4)]
    outputs = [[] for _ in range(4)]
    pending = sorted(writes, key=lambda write: write[0])
    position = 0
    for number, (valid, s0, s1) in enumerate(pairs):
        while position < len(pending) and pending[position][0] <= number:
            _, destination, address, data = pending[position]
            position += 1
            if destination in ("top", TARGET_TOP):
                channels[(address >> 2) & 3].write_top(address & 3, data)
            elif destination in ("all", TARGET_ALL):
                for channel in channels:
                    channel.write(address, data)
            else:
                channels[destination].write(address, data)
        for index, channel in enumerate(channels):
            result = channel.step_pair(valid, s0, s1)
            if result is not None and result["enabled"]:
                outputs[index].append(result)
    return outputs


def pack_pair(valid, s0, s1):
    return (int(bool(valid)) << 24) | ((s1 & 0xFFF) << 12) | (s0 & 0xFFF)


# Analysis helpers

def fft(values):
    size = len(values)
    if size == 1:
        return list(values)
    even = fft(values[0::2])
    odd = fft(values[1::2])
    result = [0] * size
    for index in range(size // 2):
        twiddle = complex(math.cos(-2 * math.pi * index / size),
                          math.sin(-2 * math.pi * index / size)) * odd[index]
        result[index] = even[index] + twiddle
        result[index + size // 2] = even[index] - twiddle
    return result


def nco_spur(frequency, points=4096):
    """Worst spur of the lane sequence in dBc; frequency must be a multiple of 2^32 / points."""
    sequence = []
    for n in range(points):
        sine, cosine = nco_sin_cos(n * frequency)
        sequence.append(complex(cosine, -sine))
    spectrum = [abs(value) for value in fft(sequence)]
    carrier = max(spectrum)
    spurs = sorted(spectrum)[-2]
    return 20 * math.log10(spurs / carrier)


def tone_pairs(count, tones, lead=2, seed=None, noise=0.0, invalid=0.0):
    generator = random.Random(seed)
    pairs = []
    for number in range(count):
        if number < lead or (invalid and generator.random() < invalid):
            pairs.append((False, 0, 0))
            continue
        samples = []
        for lane in (0, 1):
            time = (2 * number + lane) / SAMPLE_RATE
            value = sum(amplitude * math.cos(2 * math.pi * hertz * time + phase)
                        for hertz, amplitude, phase in tones)
            if noise:
                value += generator.gauss(0, noise)
            samples.append(clamp(round(value), -2048, 2047))
        pairs.append((True, samples[0], samples[1]))
    return pairs


def chain_gain(offset, taps="lp3m2", centre=20e6, amplitude=1500, outputs=200, skip=40):
    """Mean output power of a tone at centre + offset, in dB relative to full scale"""
    tuner = Tuner()
    for j, word in enumerate(tap_words(design_taps(taps))):
        tuner.write(j, word)
    tuner.write(REG_FREQ, frequency_word(centre))
    total = 0.0
    count = 0
    for valid, s0, s1 in tone_pairs(10 * (outputs + skip), [(centre + offset, amplitude, 0.3)]):
        result = tuner.step_pair(valid, s0, s1)
        if result and result["k"] >= skip:
            total += result["i"] ** 2 + result["q"] ** 2
            count += 1
    return 10 * math.log10(max(total / count, 1e-3))


# Vector files

def write_hex(path, values, digits):
    mask = (1 << (4 * digits)) - 1
    with open(path, "w") as handle:
        for value in values:
            handle.write("%0*X\n" % (digits, value & mask))


def parse_tone(text):
    parts = text.split(":")
    hertz = float(parts[0]) * 1e6
    amplitude = float(parts[1]) if len(parts) > 1 else 500.0
    return hertz, amplitude


def gain_setting(text):
    if text == "agc":
        return 0, 0
    return 1, int(text, 0)


def vectors(arguments):
    os.makedirs(arguments.out, exist_ok=True)
    frequencies = [frequency_word(value * 1e6) for value in arguments.freq]
    enabled = [bool(arguments.enable >> channel & 1) for channel in range(4)]

    # configuration written during the lead-in
    writes = []
    config = []
    for channel in range(4):
        design = design_taps(arguments.taps[channel], arguments.ntaps)
        words = tap_words(design)
        tap_set = arguments.tap_set[channel]
        registers = [frequencies[channel], arguments.phase[channel], tap_set,
                     arguments.avg[channel], int(enabled[channel])]
        for j, word in enumerate(words):
            writes.append((0, channel, 32 * tap_set + j, word))
        for offset, value in enumerate(registers):
            writes.append((0, channel, REG_FREQ + offset, value))
        config += packet(channel, 32 * tap_set, words)
        config += packet(channel, REG_FREQ, registers)
        fixed, fixed_gain = gain_setting(arguments.gain[channel])
        top = [arguments.target[channel], arguments.step[channel],
               (fixed << 16) | (fixed_gain & 0xFFFF)]
        for offset, value in enumerate(top):
            writes.append((0, "top", 4 * channel + offset, value))
        config += packet(TARGET_TOP, 4 * channel, top)

    # pair stream
    tones = [parse_tone(text) + (0.0,) for text in arguments.tone]
    pairs = tone_pairs(arguments.pairs, tones, lead=arguments.lead, seed=arguments.seed,
                       noise=arguments.noise, invalid=arguments.invalid)
    write_hex(os.path.join(arguments.out, "pairs.hex"),
              [pack_pair(*pair) for pair in pairs], 7)
    write_hex(os.path.join(arguments.out, "cfg.hex"), config, 8)

    # expected outputs from the first one that can see data
    outputs = run_channels(pairs, writes, arguments.ntaps)
    first = max(0, -(-(arguments.lead - 9) // 10))
    settle = first
    for channel in range(4):
        if not enabled[channel]:
            continue
        records = [record for record in outputs[channel] if record["k"] >= first]
        settle = min(settle, _settled_output(outputs[channel], first))
        name = os.path.join(arguments.out, "ch%d_" % channel)
        write_hex(name + "fir.hex", [((r["i"] & 0xFFFFF) << 20) | (r["q"] & 0xFFFFF)
                                     for r in records], 10)
        write_hex(name + "power.hex", [r["power"] for r in records], 4)
        write_hex(name + "out.hex", [((r["out_i"] & 0xFFFF) << 16) | (r["out_q"] & 0xFFFF)
                                     for r in records], 8)
        write_hex(name + "gain.hex", [r["gain_used"] for r in records], 4)

    # manifest
    lines = ["pairs %d" % arguments.pairs, "lead %d" % arguments.lead,
             "first_output %d" % first, "outputs %d" % (len(pairs) // 10 - first),
             "enable_by_output %d" % settle, "ntaps %d" % arguments.ntaps,
             "config_words %d" % len(config)]
    for channel in range(4):
        lines.append("channel %d enable %d freq 0x%08X taps %s set %d avg %d gain %s target %d step %d" % (
            channel, enabled[channel], frequencies[channel], arguments.taps[channel],
            arguments.tap_set[channel], arguments.avg[channel], arguments.gain[channel],
            arguments.target[channel], arguments.step[channel]))
    with open(os.path.join(arguments.out, "manifest.txt"), "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("vectors: %d pairs, %d outputs per channel from output %d, in %s" % (
        arguments.pairs, len(pairs) // 10 - first, first, arguments.out))
    return 0


def _settled_output(records, first):
    """Latest output at which an enable may land without changing the records from first on"""
    gains = [record["gain_used"] for record in records if record["k"] <= first]
    if len(gains) <= first:
        return first
    converged = first
    while converged > 0 and gains[converged - 1] == gains[first]:
        converged -= 1
    return first - converged


def figures(arguments):
    print("NCO spur of the lane sequence, 65536-point DFT:")
    worst = -200.0
    for multiple in (1, 112, 4099, 12345, 30001):
        word = multiple << 16
        level = nco_spur(word, 65536)
        worst = max(worst, level)
        print("  F = 0x%08X (%8.4f MHz): %6.1f dBc" % (word, word * SAMPLE_RATE / 2 ** 32 / 1e6, level),
              flush=True)
    print("  worst %.1f dBc" % worst)
    centre = 50e6
    reference = chain_gain(0.0, arguments.taps, centre)
    print("chain response at %.0f MHz with taps %s, relative to the centre:" % (centre / 1e6, arguments.taps))
    for offset in (1e6, 2e6, 3e6, 3.2e6, 4e6, 5e6, 6e6, 8e6, 10e6, 20e6, 40e6, -40e6):
        print("  %+6.1f MHz: %7.1f dB" % (offset / 1e6, chain_gain(offset, arguments.taps, centre) - reference),
              flush=True)
    return 0


def main(argv=None):
    parser = argparse.ArgumentParser(prog="ddc_model.py")
    commands = parser.add_subparsers(dest="command", required=True)

    vector = commands.add_parser("vectors", help="write hex vector files")
    vector.add_argument("--out", required=True)
    vector.add_argument("--pairs", type=int, default=12000)
    vector.add_argument("--lead", type=int, default=2000)
    vector.add_argument("--ntaps", type=int, default=24)
    vector.add_argument("--freq", type=float, nargs=4, default=[12.0, 30.0, 47.5, 71.2],
                        metavar="MHZ")
    vector.add_argument("--phase", type=int, nargs=4, default=[0, 0x4000, 0x8000, 0xC000])
    vector.add_argument("--taps", nargs=4, default=["lp3m2", "lp2m4", "lp3m2", "lp2m4"],
                        choices=TAP_DESIGNS)
    vector.add_argument("--tap-set", type=int, nargs=4, default=[0, 1, 2, 31])
    vector.add_argument("--avg", type=int, nargs=4, default=[4, 4, 2, 6])
    vector.add_argument("--gain", nargs=4, default=["agc", "agc", "agc", "0"],
                        help="agc, or a fixed gain in units of 1/1024")
    vector.add_argument("--target", type=int, nargs=4, default=[34816] * 4)
    vector.add_argument("--step", type=int, nargs=4, default=[4] * 4)
    vector.add_argument("--enable", type=lambda text: int(text, 0), default=0xF)
    vector.add_argument("--tone", action="append",
                        default=[], metavar="MHZ[:AMPLITUDE]")
    vector.add_argument("--noise", type=float, default=20.0)
    vector.add_argument("--invalid", type=float, default=0.0)
    vector.add_argument("--seed", type=int, default=1)

    figure = commands.add_parser("figures", help="print NCO spur and chain response")
    figure.add_argument("--taps", default="lp3m2", choices=TAP_DESIGNS)

    arguments = parser.parse_args(argv)
    if arguments.command == "vectors":
        if not arguments.tone:
            arguments.tone = ["12.6:400", "29.0:150", "48.7:800", "71.2:300", "40.0:600"]
        return vectors(arguments)
    return figures(arguments)


if __name__ == "__main__":
    sys.exit(main())
