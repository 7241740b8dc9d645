#!/usr/bin/env python3
"""Houting-DDC model self-tests"""

import cmath
import math
import os
import random
import re
import subprocess
import sys
import tempfile
import unittest
from unittest import mock

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import ddc_model as model  # noqa: E402

MASK32 = 0xFFFFFFFF
BUILD = os.path.join(os.path.dirname(os.path.dirname(os.path.abspath(__file__))), "build", "model")
HB1_FULL = (3, 0, -16, 0, 77, 128, 77, 0, -16, 0, 3)
HB2_FULL = (7, 0, -20, 0, 44, 0, -94, 0, 319, 512, 319, 0, -94, 0, 44, 0, -20, 0, 7)


def direct_sin_cos(phase11):
    angle = 2 * math.pi * (phase11 + 0.5) / 2048
    return round(32767 * math.sin(angle)), round(32767 * math.cos(angle))


def saturate(value, bits, counter):
    limited = model.sat(value, bits)
    if limited != value:
        counter[0] += 1
    return limited


def reference_chain(pairs, freq, phase, taps):
    """Straight convolution of the 204.8 Msps stream, decimated afterwards"""
    accumulator = 0
    mixed = []
    for number, (valid, s0, s1) in enumerate(pairs):
        if number < 2 or not valid:
            s0 = s1 = 0
        for lane, sample in ((0, s0), (1, s1)):
            lane_phase = (accumulator + (phase << 16) + lane * freq) & MASK32
            sine, cosine = direct_sin_cos(lane_phase >> 21)
            mixed.append(((sample * cosine + 256) >> 9, (-sample * sine + 256) >> 9))
        if number >= 2 and valid:
            accumulator += 2 * freq

    saturations = [0]
    stage1 = []
    for n in range(len(pairs)):
        stage1.append(tuple(
            saturate((sum(HB1_FULL[t] * mixed[2 * n + 1 - t][part]
                          for t in range(11) if 2 * n + 1 - t >= 0) + 128) >> 8, 18, saturations)
            for part in (0, 1)))
    stage2 = []
    for m in range(len(pairs) // 2):
        stage2.append(tuple(
            saturate((sum(HB2_FULL[t] * stage1[2 * m + 1 - t][part]
                          for t in range(19) if 2 * m + 1 - t >= 0) + 512) >> 10, 18, saturations)
            for part in (0, 1)))
    stage3 = []
    for k in range(len(pairs) // 10):
        stage3.append(tuple(
            saturate((sum(taps[t] * stage2[5 * k + 4 - t][part]
                          for t in range(len(taps)) if 5 * k + 4 - t >= 0) + (1 << 14)) >> 15,
                     20, saturations)
            for part in (0, 1)))
    return stage1, stage2, stage3, saturations[0]


def loaded_tuner(taps="lp3m2", frequency=0, tap_set=0, ntaps=24):
    tuner = model.Tuner(ntaps)
    coefficients = taps if isinstance(taps, list) else model.design_taps(taps, ntaps)
    for j, word in enumerate(model.tap_words(coefficients)):
        tuner.write(32 * tap_set + j, word)
    tuner.write(model.REG_TAP_SET, tap_set)
    tuner.write(model.REG_FREQ, frequency)
    return tuner


def run_tuner(tuner, pairs):
    return [result for result in (tuner.step_pair(*pair) for pair in pairs) if result]


def full_scale_noise(count, seed):
    generator = random.Random(seed)
    return [(True, generator.choice((-2048, 2047, generator.randint(-2048, 2047))),
             generator.choice((-2048, 2047, generator.randint(-2048, 2047))))
            for _ in range(count)]


class PacketTest(unittest.TestCase):
    def test_crc_examples(self):
        self.assertEqual(model.command_word(1, 0x020, 16), 0x20801085)
        self.assertEqual(model.command_word(4, 0x400, 5), 0x900005B2)

    def test_crc_catches_single_bit_errors(self):
        header = 0x208010
        for bit in range(24):
            self.assertNotEqual(model.crc8(header ^ (1 << bit)), model.crc8(header))

    def test_packet_layout(self):
        words = model.packet(5, 8, [1, 2, 0x1FFFFFFFF])
        self.assertEqual(words[0], 0xA5C35A3C)
        self.assertEqual(words[1] >> 8, (5 << 21) | (8 << 10) | 3)
        self.assertEqual(words[2:], [1, 2, MASK32])
        with self.assertRaises(ValueError):
            model.packet(0, 0, [0] * 1024)


class NcoTest(unittest.TestCase):
    held_pair = (False, 100, 100)
    def test_fold_equals_direct_table(self):
        for phase11 in range(2048):
            folded = model.nco_sin_cos(phase11 << 21 | 0x1FFFFF)
            self.assertEqual(folded, direct_sin_cos(phase11), "phase %d" % phase11)

    def test_negative_entries_exact(self):
        values = [model.nco_sin_cos(phase11 << 21) for phase11 in range(2048)]
        for phase11 in range(1024):
            sine, cosine = values[phase11]
            self.assertEqual(values[phase11 + 1024], (-sine, -cosine))
            self.assertEqual(values[2047 - phase11][0], -sine)
        self.assertEqual(min(min(pair) for pair in values), -32767)

    def test_mixer_stays_in_18_bits(self):
        largest = 0
        for phase11 in range(2048):
            sine, cosine = model.nco_sin_cos(phase11 << 21)
            for sample in (-2048, 2047):
                for value in model.mix(sample, sine, cosine):
                    self.assertEqual(model.sat(value, 18), value)
                    largest = max(largest, abs(value))
        self.assertGreater(largest, 131000)

    def test_phase_holds_on_invalid_pairs(self):
        tuner = loaded_tuner(frequency=0x12345678)
        for number in range(6):
            tuner.step_pair(True, 1, 1)
        held = tuner.accumulator
        self.assertEqual(held, 8 * 0x12345678 & MASK32)
        tuner.step_pair(*self.held_pair)
        self.assertEqual(tuner.accumulator, held)

    def test_spur_level(self):
        level = model.nco_spur(13 * 2 ** 19, 8192)
        self.assertLess(level, -60.0)


class ChainTest(unittest.TestCase):
    centre = 20e6
    far_centre = 50e6
    tone_offset = 0.0
    rotation_offset = 3e6
    far_offset = 40e6
    far_taps = "lp3m2"

    def tone_outputs(self, offset, taps="lp3m2", count=160):
        frequency = model.frequency_word(self.centre)
        exact = frequency * model.SAMPLE_RATE / 2 ** 32
        tuner = loaded_tuner(taps, frequency)
        pairs = model.tone_pairs(10 * count, [(exact + offset, 1500, 0.7)])
        return [complex(result["i"], result["q"]) for result in run_tuner(tuner, pairs)][40:]

    def test_on_frequency_tone_is_constant(self):
        outputs = self.tone_outputs(self.tone_offset)
        mean = sum(outputs) / len(outputs)
        self.assertGreater(abs(mean), 40000)
        spread = max(abs(value - mean) for value in outputs)
        self.assertLess(spread, 2e-3 * abs(mean), "spread %.1f" % spread)

    def test_offset_tone_rotates(self):
        outputs = self.tone_outputs(self.rotation_offset)
        expected = 2 * math.pi * 3e6 / model.OUTPUT_RATE
        for earlier, later in zip(outputs, outputs[1:]):
            self.assertAlmostEqual(cmath.phase(later / earlier), expected, delta=0.01)

    def test_far_tone_is_attenuated(self):
        wanted = model.chain_gain(0.0, self.far_taps, self.far_centre)
        for offset in (self.far_offset, -self.far_offset):
            rejected = model.chain_gain(offset, self.far_taps, self.far_centre)
            print("\n  %+.0f MHz: %.1f dB" % (offset / 1e6, rejected - wanted), end=" ")
            self.assertLess(rejected - wanted, -40.0)


class FilterTest(unittest.TestCase):
    @classmethod
    def setUpClass(cls):
        generator = random.Random(5)
        cls.pairs = full_scale_noise(1200, 3)
        cls.pairs[700:760] = [(generator.random() < 0.5, 0, 0) for _ in range(60)]
        cls.frequency = 0x0A3D70A4
        tone = cls.frequency * model.SAMPLE_RATE / 2 ** 32
        cls.pairs[300:500] = model.tone_pairs(500, [(tone, 2047, 0.0)], lead=0)[300:500]
        cls.phase = 0x2345
        cls.taps = {name: model.design_taps(name) for name in ("lp3m2", "edge")}
        cls.reference = {name: reference_chain(cls.pairs, cls.frequency, cls.phase, taps)
                         for name, taps in cls.taps.items()}

    def trace(self, taps):
        tuner = loaded_tuner(taps, self.frequency)
        tuner.write(model.REG_PHASE, self.phase)
        stage1, stage2, stage3 = [], [], []
        for number, pair in enumerate(self.pairs):
            result = tuner.step_pair(*pair)
            stage1.append(tuner.halfband1[0])
            if number % 2:
                stage2.append(tuner.halfband2[0])
            if result:
                stage3.append((result["i"], result["q"]))
        return stage1, stage2, stage3

    def test_hb1(self):
        self.assertEqual(self.trace("lp3m2")[0], self.reference["lp3m2"][0])

    def test_hb2(self):
        self.assertEqual(self.trace("lp3m2")[1], self.reference["lp3m2"][1])

    def test_fir(self):
        for name in self.taps:
            self.assertEqual(self.trace(name)[2], self.reference[name][2], name)

    def test_saturation_exercised(self):
        self.assertGreater(self.reference["lp3m2"][3], 0)
        self.assertGreater(self.reference["edge"][3], self.reference["lp3m2"][3])

    def test_ntaps_variants(self):
        for ntaps in (24, 36):
            taps = model.design_taps("lp3m2", ntaps)
            expected = reference_chain(self.pairs[:400], self.frequency, 0, taps)[2]
            tuner = loaded_tuner(taps, self.frequency, 3, ntaps)
            got = [(r["i"], r["q"]) for r in run_tuner(tuner, self.pairs[:400])]
            self.assertEqual(got, expected, "NTAPS %d" % ntaps)

    def impulse_response(self, pair, lane):
        pairs = [(True, 0, 0)] * 80
        pairs[pair] = (True, 2047, 0) if lane == 0 else (True, 0, 2047)
        return [(r["i"], r["q"]) for r in run_tuner(loaded_tuner("edge"), pairs)]

    def test_decimation_phase(self):
        for k in (0, 1, 4):
            late = self.impulse_response(10 * k + 9, 1)
            self.assertTrue(all(value == (0, 0) for value in late[:k]))
            self.assertNotEqual(late[k], (0, 0), "pair 10k+9 must reach output %d" % k)
            for lane in (0, 1):
                early = self.impulse_response(10 * k + 10, lane)
                self.assertTrue(all(value == (0, 0) for value in early[:k + 1]),
                                "pair 10k+10 lane %d reached output %d" % (lane, k))
                self.assertTrue(any(value != (0, 0) for value in early[k + 1:]))


class TunerTest(unittest.TestCase):
    def test_registers(self):
        tuner = model.Tuner()
        self.assertEqual((tuner.freq, tuner.phase, tuner.tap_set, tuner.avg_k, tuner.enable),
                         (0, 0, 0, 4, 0))
        for address, data in ((0x400, 0x89ABCDEF), (0x401, 0x12345), (0x402, 0x3F),
                              (0x403, 0x1F), (0x404, 3), (0x405, 1), (0x800, 7)):
            tuner.write(address, data)
        self.assertEqual((tuner.freq, tuner.phase, tuner.tap_set, tuner.avg_k, tuner.enable),
                         (0x89ABCDEF, 0x2345, 0x1F, 0xF, 1))
        self.assertEqual(tuner.taps[0x000], 7)

    def test_undefined_taps(self):
        tuner = model.Tuner()
        results = run_tuner(tuner, [(True, 0, 0)] * 30)
        self.assertEqual([r["i"] for r in results], [0, 0, 0])
        results = run_tuner(tuner, [(True, 100, 100)] * 30)
        self.assertIsNone(results[-1]["i"])
        self.assertEqual(results[-1]["power"], 0)
        tuner.write(model.REG_ENABLE, 1)
        with self.assertRaises(model.UndefinedTapError):
            run_tuner(tuner, [(True, 100, 100)] * 10)

    def test_set_and_enable_sampled_at_boundary(self):
        tuner = loaded_tuner("lp3m2")
        for j, word in enumerate(model.tap_words(model.design_taps("center"))):
            tuner.write(32 + j, word)
        results = []
        for number, pair in enumerate(full_scale_noise(100, 9)):
            if number == 39:
                tuner.write(model.REG_TAP_SET, 1)
                tuner.write(model.REG_ENABLE, 1)
            result = tuner.step_pair(*pair)
            if result:
                results.append(result)
        self.assertEqual([r["tap_set"] for r in results], [0, 0, 0, 1, 1, 1, 1, 1, 1, 1])
        self.assertEqual([r["enabled"] for r in results][2:4], [False, True])


class PowerTest(unittest.TestCase):
    def test_log2_values(self):
        expected = {0: 0, 1: 0, 1023: 9 * 1024 + 1022, 1024: 10 * 1024, 2 ** 39: 39 * 1024}
        for average, value in expected.items():
            self.assertEqual(model.log2_estimate(average), value, "a = %d" % average)

    def test_estimator_starts_at_enable(self):
        tuner = loaded_tuner("lp3m2", model.frequency_word(20e6))
        tuner.write(model.REG_AVERAGING, 3)
        pairs = model.tone_pairs(1000, [(20.5e6, 1800, 0.0)])
        for result in run_tuner(tuner, pairs[:500]):
            self.assertFalse(result["enabled"])
            self.assertEqual(result["power"], 0)
        tuner.write(model.REG_ENABLE, 1)
        average = 0
        for result in run_tuner(tuner, pairs[500:]):
            self.assertTrue(result["enabled"])
            power = result["i"] ** 2 + result["q"] ** 2
            average += (power - average) // 8
            self.assertEqual(result["power"], model.log2_estimate(average))
        self.assertGreater(average, 2 ** 30)


class AgcTest(unittest.TestCase):
    target = 28576
    step = 4

    def test_step_zero_settles_in_one_update(self):
        generator = random.Random(11)
        for _ in range(2000):
            gain = generator.randint(-8192, 8191)
            power = generator.randint(0, 40959)
            target = generator.randint(0, 65535)
            settled = model.agc_update(gain, power, target, 0, 0, 0)
            self.assertEqual(model.agc_update(settled, power, target, 0, 0, 0), settled)
            if -8192 < settled < 8191:
                self.assertIn(target - power - 2 * settled, (0, 1))

    def test_fixed_gain_and_clamp(self):
        self.assertEqual(model.agc_update(100, 0, 0, 4, 1, 0xFC00), -1024)
        self.assertEqual(model.agc_update(0, 0, 65535, 0, 0, 0), 8191)
        self.assertEqual(model.agc_update(0, 40959, 0, 0, 0, 0), -8192)

    def test_requantizer(self):
        for x in (-524288, -17, -8, -1, 0, 7, 8, 524287):
            self.assertEqual(model.requantize(x, 0), model.clamp((x + 8) >> 4, -32767, 32767))
        self.assertEqual(model.requantize(524287, 8191), 32767)
        self.assertEqual(model.requantize(-524288, 8191), -32767)
        self.assertEqual(model.requantize(524287, -8192), 128)
        self.assertEqual(model.requantize(1000, 1024 + 64), (1000 * 267 + 1024) >> 11)

    def agc_run(self):
        frequencies = (15e6, 30e6, 55e6)
        tones = [(15e6, 1000, 0.1), (30e6, 500, 0.2), (55e6, 250, 0.3)]
        writes = []
        for channel, frequency in enumerate(frequencies):
            for j, word in enumerate(model.tap_words(model.design_taps("lp3m2"))):
                writes.append((0, channel, j, word))
            writes.append((0, channel, model.REG_FREQ, model.frequency_word(frequency)))
            writes.append((0, "top", 4 * channel, self.target))
            writes.append((0, "top", 4 * channel + 1, self.step))
            writes.append((1000, channel, model.REG_ENABLE, 1))
        return model.run_channels(model.tone_pairs(2500, tones), writes)

    def test_channels_settle_on_target(self):
        outputs = self.agc_run()
        for channel, expected in enumerate((-1024, 0, 1024)):
            records = outputs[channel]
            ideal = (self.target - records[-1]["power"]) / 2
            self.assertAlmostEqual(ideal, expected, delta=64)
            errors = [abs(r["gain_next"] - (self.target - r["power"]) / 2) for r in records]
            settled = max((index for index, error in enumerate(errors) if error > 32), default=-1) + 1
            print("\n  channel %d: ideal %+.0f, settled after %d samples" % (
                channel, ideal, settled), end=" ")
            # the estimator starts from zero at the enable, so its own settling comes first
            self.assertLess(settled, 100)
            level = max(abs(complex(r["out_i"], r["out_q"])) for r in records[-20:])
            self.assertAlmostEqual(20 * math.log10(level / 2 ** (self.target / 2048 - 4)), 0.0,
                                   delta=0.5)

    def test_gain_applies_to_next_sample(self):
        outputs = self.agc_run()
        for records in outputs[:3]:
            self.assertEqual(records[0]["gain_used"], 0)
            for earlier, later in zip(records, records[1:]):
                self.assertEqual(later["gain_used"], earlier["gain_next"])
                self.assertEqual(later["out_i"], model.requantize(later["i"], earlier["gain_next"]))
                self.assertEqual(later["out_q"], model.requantize(later["q"], earlier["gain_next"]))

    def test_disabled_channel_holds_gain(self):
        channel = model.Channel()
        channel.tuner = loaded_tuner("lp3m2")
        for pair in full_scale_noise(200, 2):
            result = channel.step_pair(*pair)
            if result:
                self.assertEqual(result["gain_next"], 0)


def stretch(*runs):
    """Slot list from (slots, enabled mask, dropped) runs, with "reset" as a run of its own"""
    slots = []
    reset = False
    for run in runs:
        if run == "reset":
            reset = True
            continue
        count, enabled, dropped = run
        for _ in range(count):
            slots.append((enabled, dropped, reset))
            reset = False
    return slots


def markers(writes):
    return [(k, word & 0xFFFF) for k, word in writes if word is not None]


def samples(writes):
    return [k for k, word in writes if word is None]


class LossTest(unittest.TestCase):
    def test_marker_word(self):
        self.assertEqual(model.marker_word(1), 0x80000001)
        self.assertEqual(model.marker_word(300), 0x8000012C)
        self.assertTrue(model.is_marker(model.marker_word(65535)))
        self.assertFalse(model.is_marker(0x7FFF8000))
        with self.assertRaises(ValueError):
            model.marker_word(0)

    def test_single_dropped_slot(self):
        writes = model.loss_writes(stretch((4, 0xF, False), (1, 0xF, True), (3, 0xF, False),
                                           (1, 0xF, True), (2, 0xF, False)))
        for channel in range(4):
            self.assertEqual(markers(writes[channel]), [(5, 1), (9, 1)])
            self.assertEqual(samples(writes[channel]), [0, 1, 2, 3, 5, 6, 7, 9, 10])
            self.assertEqual(writes[channel][4], (5, model.marker_word(1)))

    def test_long_stall(self):
        writes = model.loss_writes(stretch((10, 0xE, False), (300, 0xE, True), (5, 0xE, False)))
        self.assertEqual(writes[0], [])
        for channel in (1, 2, 3):
            self.assertEqual(markers(writes[channel]), [(310, 300)])

            # a receiver keeps its sample count by adding each marker's count
            count = 0
            for k, word in writes[channel]:
                if word is None:
                    self.assertEqual(k, count)
                    count += 1
                else:
                    count += word & 0xFFFF
            self.assertEqual(count, 315)

    def test_saturation(self):
        for gap, count in ((65534, 65534), (65535, 65535), (65536, 65535), (70000, 65535)):
            writes = model.loss_writes(stretch((2, 0x5, False), (gap, 0x5, True), (1, 0x5, False)))
            self.assertEqual(markers(writes[0]), [(gap + 2, count)], "gap of %d slots" % gap)
            self.assertEqual(markers(writes[2]), [(gap + 2, count)])
            self.assertEqual(writes[0][2][1] >> 16, 0x8000)

    def test_enabled_during_gap(self):
        writes = model.loss_writes(stretch((5, 0x7, False), (4, 0x7, True), (6, 0xF, True),
                                           (3, 0xF, False)))
        self.assertEqual(markers(writes[0]), [(15, 10)])
        self.assertEqual(writes[3][0], (15, model.marker_word(6)))
        self.assertEqual(samples(writes[3]), [15, 16, 17])

    def test_disabled_during_gap(self):
        loss = model.LossModel()
        written = []
        for enabled, dropped, _ in stretch((5, 0xF, False), (3, 0xF, True), (6, 0xD, True),
                                           (4, 0xD, False)):
            written.append(loss.slot(enabled, dropped))
        self.assertTrue(loss.pending[1])
        self.assertEqual(loss.count[1], 3)
        self.assertEqual([words[1] for words in written[5:]], [[]] * 13)
        self.assertEqual(written[14][0], [model.marker_word(9), None])

    def test_enabled_again_during_gap(self):
        writes = model.loss_writes(stretch((5, 0xF, False), (3, 0xF, True), (4, 0xD, True),
                                           (2, 0xF, True), (3, 0xF, False)))
        self.assertEqual(markers(writes[1]), [(14, 5)])
        self.assertEqual(markers(writes[0]), [(14, 9)])
        self.assertEqual(samples(writes[1]), [0, 1, 2, 3, 4, 14, 15, 16])

    def test_enabled_again_after_gap(self):
        writes = model.loss_writes(stretch((5, 0xF, False), (3, 0xF, True), (4, 0xD, True),
                                           (6, 0xD, False), (3, 0xF, False)))
        self.assertEqual(markers(writes[0]), [(12, 7)])
        self.assertEqual(writes[1][5:7], [(18, model.marker_word(3)), (18, None)])
        self.assertEqual(samples(writes[1]), [0, 1, 2, 3, 4, 18, 19, 20])

    def test_reset_during_gap(self):
        writes = model.loss_writes(stretch((5, 0xF, False), (40, 0xF, True), "reset", (6, 0xF, True),
                                           (5, 0xF, False), (3, 0xF, True), (2, 0xF, False)))
        for channel in range(4):
            self.assertEqual(markers(writes[channel]), [(51, 6), (59, 3)])
        writes = model.loss_writes(stretch((5, 0xB, False), (40, 0xB, True), "reset", (5, 0xB, False)))
        self.assertEqual(markers(writes[0]), [])
        self.assertEqual(samples(writes[3]), [0, 1, 2, 3, 4, 45, 46, 47, 48, 49])

    def test_drop_decision(self):
        loss = model.LossModel()
        self.assertFalse(loss.dropped(0xF, [1, 1, 1, 1]))
        self.assertTrue(loss.dropped(0xF, [1, 0, 1, 1]))
        self.assertFalse(loss.dropped(0xD, [1, 0, 1, 1]))
        loss.slot(0x3, True)
        self.assertTrue(loss.dropped(0x3, [2, 1, 5, 5]))
        self.assertFalse(loss.dropped(0xD, [2, 1, 1, 1]))
        self.assertEqual(loss.slot(0x3, False, ["s0", "s1", "s2", "s3"]),
                         [[model.marker_word(1), "s0"], [model.marker_word(1), "s1"], [], []])


class VectorTest(unittest.TestCase):
    lead = 1000
    def test_vector_files(self):
        os.makedirs(BUILD, exist_ok=True)
        with tempfile.TemporaryDirectory(dir=BUILD) as folder:
            script = os.path.join(os.path.dirname(os.path.abspath(__file__)), "ddc_model.py")
            subprocess.run([sys.executable, script, "vectors", "--out", folder, "--pairs", "3000",
                            "--lead", str(self.lead), "--invalid", "0.05"], check=True)
            lines = {}
            for name in os.listdir(folder):
                with open(os.path.join(folder, name)) as handle:
                    lines[name] = handle.read().split()
            self.assertEqual(len(lines["pairs.hex"]), 3000)
            self.assertTrue(all(re.fullmatch("[0-9A-F]{7}", line) for line in lines["pairs.hex"]))
            for channel in range(4):
                counts = {len(lines["ch%d_%s.hex" % (channel, kind)])
                          for kind in ("fir", "power", "out", "gain")}
                self.assertEqual(counts, {200})
            self.assertEqual(int(lines["cfg.hex"][0], 16), model.SYNC)


class NcoTableFileTest(unittest.TestCase):
    def test_rtl_table_matches(self):
        path = os.environ["DDC_NCO_TABLE"]
        with open(path) as handle:
            text = re.sub(r"//[^\n]*|/\*.*?\*/", "", handle.read(), flags=re.S)
        values = []
        for sign, width, signed, base, digits in re.findall(
                r"(-?)\s*(?:(\d+)?'([sS]?)([dhbDHB]))?\s*([0-9a-fA-F_]+)\b", text):
            if not base:
                continue
            value = int(digits.replace("_", ""), {"d": 10, "h": 16, "b": 2}[base.lower()])
            if signed and width and base.lower() != "d" and value >> (int(width) - 1):
                value -= 1 << int(width)
            values.append(-value if sign else value)
        sine, cosine = model.nco_table()
        layouts = [sine + cosine, cosine + sine,
                   [v for pair in zip(sine, cosine) for v in pair],
                   [v for pair in zip(cosine, sine) for v in pair]]
        print("\n  %d literals in %s" % (len(values), path), end=" ")
        self.assertTrue(values[-512:] in layouts, "no layout of %s matches the table" % path)


def same_sample_step(channel, valid, s0, s1, always=False):
    result = channel.tuner.step_pair(valid, s0, s1)
    if result is None:
        return None
    if result["enabled"] or always:
        channel.gain = model.agc_update(channel.gain, result["power"], channel.target,
                                        channel.step, channel.fixed, channel.fixed_gain)
    result["gain_used"] = result["gain_next"] = channel.gain
    if result["i"] is not None:
        result["out_i"] = model.requantize(result["i"], channel.gain)
        result["out_q"] = model.requantize(result["q"], channel.gain)
    return result


def bad_table_file():
    sine, cosine = model.nco_table()
    os.makedirs(BUILD, exist_ok=True)
    path = os.path.join(BUILD, "bad_nco_table.svh")
    with open(path, "w") as handle:
        for index in range(256):
            handle.write("  16'sd%d, 16'sd%d,\n" % (sine[index], cosine[index] + (index == 77)))
    return path


def faulty_slot(fault):
    """LossModel.slot with one rule of the specification broken"""
    def slot(loss, enabled, dropped, samples=None):
        written = [[] for _ in range(loss.channels)]
        for channel in range(loss.channels):
            if not enabled >> channel & 1:
                if fault == "disabled counted" and dropped and loss.pending[channel]:
                    loss.count[channel] += 1
                if fault == "disable clears" or (fault == "marker lost" and not dropped):
                    loss.pending[channel] = False
                    loss.count[channel] = 0
                continue
            if dropped:
                if not loss.pending[channel] and fault == "gap count":
                    loss.count[channel] = max(loss.count)
                loss.pending[channel] = True
                loss.count[channel] = min(loss.count[channel] + 1, model.COUNT_MAX)
                continue
            if loss.pending[channel]:
                written[channel].append(model.marker_word(loss.count[channel]))
                loss.pending[channel] = False
                if fault != "count kept":
                    loss.count[channel] = 0
            written[channel].append(None if samples is None else samples[channel])
        return written
    return slot


def reset_keeping_counts(loss):
    loss.pending = [False] * loss.channels
    loss.count = getattr(loss, "count", [0] * loss.channels)


FIR = model.fir
NCO = model.nco_sin_cos

# Each fault breaks the model or the test input in one way and names the tests that must fail.
FAULTS = {
    "crc polynomial": ([(model, "CRC_POLY", 0x06)], ["PacketTest.test_crc_examples"]),
    "crc without x^0": ([(model, "CRC_POLY", 0x00)], ["PacketTest.test_crc_catches_single_bit_errors"]),
    "sync word": ([(model, "SYNC", 0xA5C35A3D)], ["PacketTest.test_packet_layout"]),
    "octant fold": ([(model, "OCTANTS", model.OCTANTS[:2] + ((True, 1, 1),) + model.OCTANTS[3:])],
                    ["NcoTest.test_fold_equals_direct_table"]),
    "negative entry": ([(model, "OCTANTS", model.OCTANTS[:4] + ((False, -1, 1),) + model.OCTANTS[5:])],
                       ["NcoTest.test_negative_entries_exact"]),
    "mixer shift": ([(model, "MIX_SHIFT", 8)], ["NcoTest.test_mixer_stays_in_18_bits"]),
    "valid held pair": ([(NcoTest, "held_pair", (True, 100, 100))],
                        ["NcoTest.test_phase_holds_on_invalid_pairs"]),
    "8-bit phase": ([(model, "nco_sin_cos", lambda phase: NCO(phase & 0xFF000000))],
                    ["NcoTest.test_spur_level"]),
    "tone off frequency": ([(ChainTest, "tone_offset", 2e3)],
                           ["ChainTest.test_on_frequency_tone_is_constant"]),
    "mixer sign": ([(model, "mix", lambda x, s, c: ((x * c + 256) >> 9, (x * s + 256) >> 9))],
                   ["ChainTest.test_offset_tone_rotates"]),
    "no filtering": ([(model, "HB2_TAPS", (0,) * 5), (model, "HB2_CENTRE", 1024),
                      (ChainTest, "far_taps", "center")], ["ChainTest.test_far_tone_is_attenuated"]),
    "hb1 tap": ([(model, "HB1_TAPS", (3, -16, 76))], ["FilterTest.test_hb1"]),
    "hb2 tap": ([(model, "HB2_TAPS", (319, -94, 44, -20, 6))], ["FilterTest.test_hb2"]),
    "fir rounding": ([(model, "fir", lambda window, taps: model.sat(
        sum(taps[t] * (window[t] + window[-1 - t]) for t in range(len(taps))) >> 15, 20))],
        ["FilterTest.test_fir", "FilterTest.test_ntaps_variants"]),
    "no saturation": ([(model, "sat", lambda value, bits: value)],
                      ["FilterTest.test_saturation_exercised"]),
    "decimation phase": ([(model, "FIR_PHASE", 3)],
                         ["FilterTest.test_decimation_phase",
                          "TunerTest.test_set_and_enable_sampled_at_boundary"]),
    "tap set address": ([(model, "REG_TAP_SET", 0x405)], ["TunerTest.test_registers"]),
    "undefined tap as zero": ([(model, "fir", lambda window, taps: FIR(window, [c or 0 for c in taps]))],
                              ["TunerTest.test_undefined_taps"]),
    "log2 fill": ([(model, "log2_estimate", lambda a: 0 if a == 0 else 1024 * (a.bit_length() - 1)
                    + ((a >> max(a.bit_length() - 11, 0)) & 0x3FF))], ["PowerTest.test_log2_values"]),
    "estimator shift": ([(model, "power_update", lambda a, s, k: a + ((s - a) >> (k + 1)))],
                        ["PowerTest.test_estimator_starts_at_enable"]),
    "agc step": ([(model, "agc_update", lambda g, p, t, s, f, fg: model.clamp(
        g + ((t - p - 2 * g) >> s), -8192, 8191))], ["AgcTest.test_step_zero_settles_in_one_update"]),
    "gain clamp": ([(model, "GAIN_MAX", 8192)], ["AgcTest.test_fixed_gain_and_clamp"]),
    "mantissa": ([(model, "MANTISSA", (256, 268) + model.MANTISSA[2:])], ["AgcTest.test_requantizer"]),
    "agc slow": ([(AgcTest, "step", 7)], ["AgcTest.test_channels_settle_on_target"]),
    "gain same sample": ([(model.Channel, "step_pair", same_sample_step)],
                         ["AgcTest.test_gain_applies_to_next_sample"]),
    "disabled update": ([(model.Channel, "step_pair",
                          lambda channel, *pair: same_sample_step(channel, *pair, always=True))],
                        ["AgcTest.test_disabled_channel_holds_gain"]),
    "count not saturated": ([(model, "COUNT_MAX", 1 << 16)], ["LossTest.test_saturation"]),
    "count saturates low": ([(model, "COUNT_MAX", 65534)], ["LossTest.test_saturation"]),
    "count kept": ([(model.LossModel, "slot", faulty_slot("count kept"))],
                   ["LossTest.test_single_dropped_slot"]),
    "disabled slots counted": ([(model.LossModel, "slot", faulty_slot("disabled counted"))],
                               ["LossTest.test_disabled_during_gap",
                                "LossTest.test_enabled_again_during_gap"]),
    "disable clears count": ([(model.LossModel, "slot", faulty_slot("disable clears"))],
                             ["LossTest.test_disabled_during_gap",
                              "LossTest.test_enabled_again_during_gap"]),
    "marker lost after gap": ([(model.LossModel, "slot", faulty_slot("marker lost"))],
                              ["LossTest.test_enabled_again_after_gap"]),
    "count of the gap": ([(model.LossModel, "slot", faulty_slot("gap count"))],
                         ["LossTest.test_enabled_during_gap"]),
    "reset keeps counts": ([(model.LossModel, "reset", reset_keeping_counts)],
                           ["LossTest.test_reset_during_gap"]),
    "one word for a marker": ([(model.LossModel, "room_needed", lambda loss, channel: 1)],
                              ["LossTest.test_drop_decision"]),
    "disabled in decision": ([(model.LossModel, "dropped", lambda loss, enabled, room: any(
        free < loss.room_needed(channel) for channel, free in enumerate(room)))],
        ["LossTest.test_drop_decision"]),
    "vector lead": ([(VectorTest, "lead", 1100)], ["VectorTest.test_vector_files"]),
    "table file": ([(os.environ, "DDC_NCO_TABLE", bad_table_file)],
                   ["NcoTableFileTest.test_rtl_table_matches"]),
}


def check_faults():
    missed = 0
    for name, (patches, tests) in FAULTS.items():
        for test in tests:
            # a name that does not load would fail for that reason alone
            owner, _, method = test.partition(".")
            if not hasattr(globals().get(owner), method):
                missed += 1
                print("fault %-22s %-50s UNKNOWN TEST" % (name, test), flush=True)
                continue
            result = unittest.TestResult()
            with _patched(patches):
                suite = unittest.defaultTestLoader.loadTestsFromName(test, sys.modules[__name__])
                with open(os.devnull, "w") as sink, mock.patch("sys.stdout", sink):
                    suite.run(result)
            problems = result.failures + result.errors
            reason = problems[0][1].strip().splitlines()[-1][:60] if problems else "passed"
            missed += not problems
            print("fault %-22s %-50s %s: %s" % (name, test, "caught" if problems else "MISSED",
                                               reason), flush=True)
    print("faults: %d missed" % missed)
    return missed == 0


class _patched:
    def __init__(self, patches):
        self.patches = []
        for owner, attribute, value in patches:
            if owner is os.environ:
                self.patches.append(mock.patch.dict(owner, {attribute: value()}))
            else:
                self.patches.append(mock.patch.object(owner, attribute, value))

    def __enter__(self):
        for patch in self.patches:
            patch.start()

    def __exit__(self, *exc):
        for patch in reversed(self.patches):
            patch.stop()


def load_tests(loader, tests, pattern):
    suite = unittest.TestSuite()
    for case in (PacketTest, NcoTest, ChainTest, FilterTest, TunerTest, PowerTest, AgcTest,
                 LossTest, VectorTest):
        suite.addTests(loader.loadTestsFromTestCase(case))
    if os.environ.get("DDC_NCO_TABLE"):
        suite.addTests(loader.loadTestsFromTestCase(NcoTableFileTest))
    return suite


if __name__ == "__main__":
    if sys.argv[1:] == ["--faults"]:
        sys.exit(0 if check_faults() else 1)
    unittest.main(verbosity=2)
