diff -ru a/model/ddc_model.py b/model/ddc_model.py
--- a/model/ddc_model.py	2026-12-23 16:16:20.676670577 +0000
+++ b/model/ddc_model.py	2026-12-23 16:18:15.176525672 +0000
@@ -32,7 +32,8 @@
 GAIN_MAX = 8191
 MANTISSA = (256, 267, 279, 292, 304, 318, 332, 347,
             362, 378, 395, 412, 431, 450, 470, 490)
-MARKER = (-32768, -32768)
+MARKER_I = -32768
+COUNT_MAX = 65535
 
 # octant fold: (sine and cosine swapped, sine sign, cosine sign)
 OCTANTS = ((False, 1, 1), (True, 1, 1), (True, 1, -1), (False, 1, -1),
@@ -360,6 +361,73 @@
         return result
 
 
+# Loss markers
+
+def marker_word(count):
+    if count < 1:
+        raise ValueError("a marker counts at least one dropped slot")
+    return ((MARKER_I & 0xFFFF) << 16) | min(count, COUNT_MAX)
+
+
+def is_marker(word):
+    return (word >> 16) & 0xFFFF == MARKER_I & 0xFFFF
+
+
+class LossModel:
+    """Pending markers and their counts, slot by slot"""
+
+    def __init__(self, channels=4):
+        self.channels = channels
+        self.reset()
+
+    def reset(self):
+        self.pending = [False] * self.channels
+        self.count = [0] * self.channels
+
+    def room_needed(self, channel):
+        return 2 if self.pending[channel] else 1
+
+    def dropped(self, enabled, room):
+        """room[c] is the free words in FIFO c when the slot arrives"""
+        return any(enabled >> channel & 1 and room[channel] < self.room_needed(channel)
+                   for channel in range(self.channels))
+
+    def slot(self, enabled, dropped, samples=None):
+        """Words that one slot writes to each channel; the sample is None unless samples are given"""
+        written = [[] for _ in range(self.channels)]
+        for channel in range(self.channels):
+            if not enabled >> channel & 1:
+                continue
+            if dropped:
+                self.pending[channel] = True
+                self.count[channel] = min(self.count[channel] + 1, COUNT_MAX)
+                continue
+            if self.pending[channel]:
+                written[channel].append(marker_word(self.count[channel]))
+                self.pending[channel] = False
+                self.count[channel] = 0
+            written[channel].append(None if samples is None else samples[channel])
+        return written
+
+
+def loss_writes(slots, samples=None):
+    """slots[k] = (enabled mask, dropped, reset before the slot); returns (slot, word) per channel
+
+    samples[c][k] is the sample word of channel c in slot k. Without it the sample is None, so
+    a marker shows as its word and a sample as None. A reset also empties the FIFOs, so the
+    words written before it may never reach the output."""
+    loss = LossModel()
+    writes = [[] for _ in range(loss.channels)]
+    for k, (enabled, dropped, reset) in enumerate(slots):
+        if reset:
+            loss.reset()
+        words = loss.slot(enabled, dropped,
+                          None if samples is None else [column[k] for column in samples])
+        for channel in range(loss.channels):
+            writes[channel] += [(k, word) for word in words[channel]]
+    return writes
+
+
 def run_channels(pairs, writes, ntaps=24):
     channels = [Channel(ntaps) for _ in range(4)]
     outputs = [[] for _ in range(4)]
diff -ru a/model/test_ddc_model.py b/model/test_ddc_model.py
--- a/model/test_ddc_model.py	2026-12-23 16:16:20.676778860 +0000
+++ b/model/test_ddc_model.py	2026-12-23 16:19:01.773356321 +0000
@@ -388,6 +388,122 @@
                 self.assertEqual(result["gain_next"], 0)
 
 
+def stretch(*runs):
+    """Slot list from (slots, enabled mask, dropped) runs, with "reset" as a run of its own"""
+    slots = []
+    reset = False
+    for run in runs:
+        if run == "reset":
+            reset = True
+            continue
+        count, enabled, dropped = run
+        for _ in range(count):
+            slots.append((enabled, dropped, reset))
+            reset = False
+    return slots
+
+
+def markers(writes):
+    return [(k, word & 0xFFFF) for k, word in writes if word is not None]
+
+
+def samples(writes):
+    return [k for k, word in writes if word is None]
+
+
+class LossTest(unittest.TestCase):
+    def test_marker_word(self):
+        self.assertEqual(model.marker_word(1), 0x80000001)
+        self.assertEqual(model.marker_word(300), 0x8000012C)
+        self.assertTrue(model.is_marker(model.marker_word(65535)))
+        self.assertFalse(model.is_marker(0x7FFF8000))
+        with self.assertRaises(ValueError):
+            model.marker_word(0)
+
+    def test_single_dropped_slot(self):
+        writes = model.loss_writes(stretch((4, 0xF, False), (1, 0xF, True), (3, 0xF, False),
+                                           (1, 0xF, True), (2, 0xF, False)))
+        for channel in range(4):
+            self.assertEqual(markers(writes[channel]), [(5, 1), (9, 1)])
+            self.assertEqual(samples(writes[channel]), [0, 1, 2, 3, 5, 6, 7, 9, 10])
+            self.assertEqual(writes[channel][4], (5, model.marker_word(1)))
+
+    def test_long_stall(self):
+        writes = model.loss_writes(stretch((10, 0xE, False), (300, 0xE, True), (5, 0xE, False)))
+        self.assertEqual(writes[0], [])
+        for channel in (1, 2, 3):
+            self.assertEqual(markers(writes[channel]), [(310, 300)])
+
+            # a receiver keeps its sample count by adding each marker's count
+            count = 0
+            for k, word in writes[channel]:
+                if word is None:
+                    self.assertEqual(k, count)
+                    count += 1
+                else:
+                    count += word & 0xFFFF
+            self.assertEqual(count, 315)
+
+    def test_saturation(self):
+        for gap, count in ((65534, 65534), (65535, 65535), (65536, 65535), (70000, 65535)):
+            writes = model.loss_writes(stretch((2, 0x5, False), (gap, 0x5, True), (1, 0x5, False)))
+            self.assertEqual(markers(writes[0]), [(gap + 2, count)], "gap of %d slots" % gap)
+            self.assertEqual(markers(writes[2]), [(gap + 2, count)])
+            self.assertEqual(writes[0][2][1] >> 16, 0x8000)
+
+    def test_enabled_during_gap(self):
+        writes = model.loss_writes(stretch((5, 0x7, False), (4, 0x7, True), (6, 0xF, True),
+                                           (3, 0xF, False)))
+        self.assertEqual(markers(writes[0]), [(15, 10)])
+        self.assertEqual(writes[3][0], (15, model.marker_word(6)))
+        self.assertEqual(samples(writes[3]), [15, 16, 17])
+
+    def test_disabled_during_gap(self):
+        loss = model.LossModel()
+        written = []
+        for enabled, dropped, _ in stretch((5, 0xF, False), (3, 0xF, True), (6, 0xD, True),
+                                           (4, 0xD, False)):
+            written.append(loss.slot(enabled, dropped))
+        self.assertTrue(loss.pending[1])
+        self.assertEqual(loss.count[1], 3)
+        self.assertEqual([words[1] for words in written[5:]], [[]] * 13)
+        self.assertEqual(written[14][0], [model.marker_word(9), None])
+
+    def test_enabled_again_during_gap(self):
+        writes = model.loss_writes(stretch((5, 0xF, False), (3, 0xF, True), (4, 0xD, True),
+                                           (2, 0xF, True), (3, 0xF, False)))
+        self.assertEqual(markers(writes[1]), [(14, 5)])
+        self.assertEqual(markers(writes[0]), [(14, 9)])
+        self.assertEqual(samples(writes[1]), [0, 1, 2, 3, 4, 14, 15, 16])
+
+    def test_enabled_again_after_gap(self):
+        writes = model.loss_writes(stretch((5, 0xF, False), (3, 0xF, True), (4, 0xD, True),
+                                           (6, 0xD, False), (3, 0xF, False)))
+        self.assertEqual(markers(writes[0]), [(12, 7)])
+        self.assertEqual(writes[1][5:7], [(18, model.marker_word(3)), (18, None)])
+        self.assertEqual(samples(writes[1]), [0, 1, 2, 3, 4, 18, 19, 20])
+
+    def test_reset_during_gap(self):
+        writes = model.loss_writes(stretch((5, 0xF, False), (40, 0xF, True), "reset", (6, 0xF, True),
+                                           (5, 0xF, False), (3, 0xF, True), (2, 0xF, False)))
+        for channel in range(4):
+            self.assertEqual(markers(writes[channel]), [(51, 6), (59, 3)])
+        writes = model.loss_writes(stretch((5, 0xB, False), (40, 0xB, True), "reset", (5, 0xB, False)))
+        self.assertEqual(markers(writes[0]), [])
+        self.assertEqual(samples(writes[3]), [0, 1, 2, 3, 4, 45, 46, 47, 48, 49])
+
+    def test_drop_decision(self):
+        loss = model.LossModel()
+        self.assertFalse(loss.dropped(0xF, [1, 1, 1, 1]))
+        self.assertTrue(loss.dropped(0xF, [1, 0, 1, 1]))
+        self.assertFalse(loss.dropped(0xD, [1, 0, 1, 1]))
+        loss.slot(0x3, True)
+        self.assertTrue(loss.dropped(0x3, [2, 1, 5, 5]))
+        self.assertFalse(loss.dropped(0xD, [2, 1, 1, 1]))
+        self.assertEqual(loss.slot(0x3, False, ["s0", "s1", "s2", "s3"]),
+                         [[model.marker_word(1), "s0"], [model.marker_word(1), "s1"], [], []])
+
+
 class VectorTest(unittest.TestCase):
     lead = 1000
     def test_vector_files(self):
@@ -455,6 +571,39 @@
     return path
 
 
+def faulty_slot(fault):
+    """LossModel.slot with one rule of the specification broken"""
+    def slot(loss, enabled, dropped, samples=None):
+        written = [[] for _ in range(loss.channels)]
+        for channel in range(loss.channels):
+            if not enabled >> channel & 1:
+                if fault == "disabled counted" and dropped and loss.pending[channel]:
+                    loss.count[channel] += 1
+                if fault == "disable clears" or (fault == "marker lost" and not dropped):
+                    loss.pending[channel] = False
+                    loss.count[channel] = 0
+                continue
+            if dropped:
+                if not loss.pending[channel] and fault == "gap count":
+                    loss.count[channel] = max(loss.count)
+                loss.pending[channel] = True
+                loss.count[channel] = min(loss.count[channel] + 1, model.COUNT_MAX)
+                continue
+            if loss.pending[channel]:
+                written[channel].append(model.marker_word(loss.count[channel]))
+                loss.pending[channel] = False
+                if fault != "count kept":
+                    loss.count[channel] = 0
+            written[channel].append(None if samples is None else samples[channel])
+        return written
+    return slot
+
+
+def reset_keeping_counts(loss):
+    loss.pending = [False] * loss.channels
+    loss.count = getattr(loss, "count", [0] * loss.channels)
+
+
 FIR = model.fir
 NCO = model.nco_sin_cos
 
@@ -494,7 +643,7 @@
     "log2 fill": ([(model, "log2_estimate", lambda a: 0 if a == 0 else 1024 * (a.bit_length() - 1)
                     + ((a >> max(a.bit_length() - 11, 0)) & 0x3FF))], ["PowerTest.test_log2_values"]),
     "estimator shift": ([(model, "power_update", lambda a, s, k: a + ((s - a) >> (k + 1)))],
-                        ["PowerTest.test_estimator_runs_on_every_output"]),
+                        ["PowerTest.test_estimator_starts_at_enable"]),
     "agc step": ([(model, "agc_update", lambda g, p, t, s, f, fg: model.clamp(
         g + ((t - p - 2 * g) >> s), -8192, 8191))], ["AgcTest.test_step_zero_settles_in_one_update"]),
     "gain clamp": ([(model, "GAIN_MAX", 8192)], ["AgcTest.test_fixed_gain_and_clamp"]),
@@ -505,6 +654,27 @@
     "disabled update": ([(model.Channel, "step_pair",
                           lambda channel, *pair: same_sample_step(channel, *pair, always=True))],
                         ["AgcTest.test_disabled_channel_holds_gain"]),
+    "count not saturated": ([(model, "COUNT_MAX", 1 << 16)], ["LossTest.test_saturation"]),
+    "count saturates low": ([(model, "COUNT_MAX", 65534)], ["LossTest.test_saturation"]),
+    "count kept": ([(model.LossModel, "slot", faulty_slot("count kept"))],
+                   ["LossTest.test_single_dropped_slot"]),
+    "disabled slots counted": ([(model.LossModel, "slot", faulty_slot("disabled counted"))],
+                               ["LossTest.test_disabled_during_gap",
+                                "LossTest.test_enabled_again_during_gap"]),
+    "disable clears count": ([(model.LossModel, "slot", faulty_slot("disable clears"))],
+                             ["LossTest.test_disabled_during_gap",
+                              "LossTest.test_enabled_again_during_gap"]),
+    "marker lost after gap": ([(model.LossModel, "slot", faulty_slot("marker lost"))],
+                              ["LossTest.test_enabled_again_after_gap"]),
+    "count of the gap": ([(model.LossModel, "slot", faulty_slot("gap count"))],
+                         ["LossTest.test_enabled_during_gap"]),
+    "reset keeps counts": ([(model.LossModel, "reset", reset_keeping_counts)],
+                           ["LossTest.test_reset_during_gap"]),
+    "one word for a marker": ([(model.LossModel, "room_needed", lambda loss, channel: 1)],
+                              ["LossTest.test_drop_decision"]),
+    "disabled in decision": ([(model.LossModel, "dropped", lambda loss, enabled, room: any(
+        free < loss.room_needed(channel) for channel, free in enumerate(room)))],
+        ["LossTest.test_drop_decision"]),
     "vector lead": ([(VectorTest, "lead", 1100)], ["VectorTest.test_vector_files"]),
     "table file": ([(os.environ, "DDC_NCO_TABLE", bad_table_file)],
                    ["NcoTableFileTest.test_rtl_table_matches"]),
@@ -515,6 +685,12 @@
     missed = 0
     for name, (patches, tests) in FAULTS.items():
         for test in tests:
+            # a name that does not load would fail for that reason alone
+            owner, _, method = test.partition(".")
+            if not hasattr(globals().get(owner), method):
+                missed += 1
+                print("fault %-22s %-50s UNKNOWN TEST" % (name, test), flush=True)
+                continue
             result = unittest.TestResult()
             with _patched(patches):
                 suite = unittest.defaultTestLoader.loadTestsFromName(test, sys.modules[__name__])
@@ -550,7 +726,7 @@
 def load_tests(loader, tests, pattern):
     suite = unittest.TestSuite()
     for case in (PacketTest, NcoTest, ChainTest, FilterTest, TunerTest, PowerTest, AgcTest,
-                 VectorTest):
+                 LossTest, VectorTest):
         suite.addTests(loader.loadTestsFromTestCase(case))
     if os.environ.get("DDC_NCO_TABLE"):
         suite.addTests(loader.loadTestsFromTestCase(NcoTableFileTest))
