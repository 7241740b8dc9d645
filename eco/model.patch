--- a/model/ddc_model.py
+++ b/model/ddc_model.py
@@ -15,6 +15,14 @@
 CRC_POLY = 0x07
 TARGET_ALL = 4
 TARGET_TOP = 5
+TARGET_PAIR_LOW = 6
+TARGET_PAIR_HIGH = 7
+
+# tuners that take the words of each target, the top aside
+TARGET_TUNERS = {0: (0,), 1: (1,), 2: (2,), 3: (3,), TARGET_ALL: (0, 1, 2, 3),
+                 TARGET_PAIR_LOW: (0, 1), TARGET_PAIR_HIGH: (2, 3)}
+TOP_REGISTERS = 16
+ADDRESSES = 2048
 
 REG_FREQ = 0x400
 REG_PHASE = 0x401
@@ -82,6 +90,46 @@
     return [SYNC, command_word(target, address, len(words))] + words
 
 
+def command_ok(word):
+    """Correct CRC and a count of 1 or more; from release 3.1 on every target holds"""
+    return crc8(word >> 8) == word & 0xFF and (word >> 8) & 0x3FF != 0
+
+
+def decode(words):
+    """Writes of a word stream from reset, as (tuner or "top", address, data)
+
+    A word of a tuner target is listed once for each tuner of the target, and for no other
+    tuner. A top word to an address without a register is taken and dropped, so it is not
+    listed."""
+    writes = []
+    state = "search"
+    target = address = left = 0
+    for word in words:
+        word &= 0xFFFFFFFF
+        if state == "search":
+            if word == SYNC:
+                state = "command"
+        elif state == "command":
+            if word == SYNC:
+                continue
+            if command_ok(word):
+                target, address, left = word >> 29, (word >> 18) & 0x7FF, (word >> 8) & 0x3FF
+                state = "data"
+            else:
+                state = "search"
+        else:
+            if target == TARGET_TOP:
+                if address < TOP_REGISTERS:
+                    writes.append(("top", address, word))
+            else:
+                writes += [(tuner, address, word) for tuner in TARGET_TUNERS[target]]
+            address = (address + 1) % ADDRESSES
+            left -= 1
+            if left == 0:
+                state = "search"
+    return writes
+
+
 # NCO
 
 _TABLE = None
@@ -439,11 +487,9 @@
             position += 1
             if destination in ("top", TARGET_TOP):
                 channels[(address >> 2) & 3].write_top(address & 3, data)
-            elif destination in ("all", TARGET_ALL):
-                for channel in channels:
-                    channel.write(address, data)
             else:
-                channels[destination].write(address, data)
+                for index in TARGET_TUNERS[TARGET_ALL if destination == "all" else destination]:
+                    channels[index].write(address, data)
         for index, channel in enumerate(channels):
             result = channel.step_pair(valid, s0, s1)
             if result is not None and result["enabled"]:
--- a/model/test_ddc_model.py
+++ b/model/test_ddc_model.py
@@ -110,6 +110,73 @@
             model.packet(0, 0, [0] * 1024)
 
 
+def tuner_writes(writes, tuner):
+    return [(address, data) for destination, address, data in writes if destination == tuner]
+
+
+class DecoderTest(unittest.TestCase):
+    def test_pair_example(self):
+        self.assertEqual(model.command_word(6, 0x400, 5), 0xD0000534)
+
+    def test_pair_targets(self):
+        data = [0x100, 0x101, 0x102]
+        for target, tuners in ((6, (0, 1)), (7, (2, 3))):
+            writes = model.decode(model.packet(target, 0x3FF, data))
+            for tuner in range(4):
+                expected = list(zip((0x3FF, 0x400, 0x401), data)) if tuner in tuners else []
+                self.assertEqual(tuner_writes(writes, tuner), expected,
+                                 "target %d, tuner %d" % (target, tuner))
+            self.assertEqual(tuner_writes(writes, "top"), [])
+
+    def test_single_and_broadcast_targets(self):
+        for target in range(4):
+            writes = model.decode(model.packet(target, 0x402, [9]))
+            self.assertEqual(writes, [(target, 0x402, 9)])
+        writes = model.decode(model.packet(4, 0x402, [9]))
+        self.assertEqual(writes, [(tuner, 0x402, 9) for tuner in range(4)])
+
+    def test_no_target_reserved(self):
+        for target in range(8):
+            word = model.command_word(target, 4, 1)
+            self.assertTrue(model.command_ok(word), "target %d" % target)
+            takers = 1 if target == model.TARGET_TOP else len(model.TARGET_TUNERS[target])
+            self.assertEqual(len(model.decode([model.SYNC, word, 7])), takers, "target %d" % target)
+
+    def test_rejected_headers(self):
+        following = model.packet(7, model.REG_PHASE, [0x55])
+        for target in (6, 7):
+            zero = model.command_word(target, model.REG_PHASE, 0)
+            self.assertEqual(model.decode([model.SYNC, zero] + following),
+                             [(2, model.REG_PHASE, 0x55), (3, model.REG_PHASE, 0x55)])
+            for bit in range(32):
+                word = model.command_word(target, model.REG_PHASE, 2) ^ (1 << bit)
+                self.assertEqual(model.decode([model.SYNC, word, 0x11, 0x22]), [], "bit %d" % bit)
+
+    def test_sync_in_command_place(self):
+        words = [model.SYNC, model.SYNC] + model.packet(6, 0, [3])[1:]
+        self.assertEqual(model.decode(words), [(0, 0, 3), (1, 0, 3)])
+
+    def test_cut_packet_rest(self):
+        rest = [model.command_word(6, model.REG_PHASE, 1), 0x2345,
+                model.command_word(7, model.REG_TAP_SET, 1), 13]
+        self.assertEqual(model.decode(rest), [])
+
+    def test_address_wrap(self):
+        writes = model.decode(model.packet(7, 0x7FF, [1, 2]))
+        self.assertEqual(tuner_writes(writes, 2), [(0x7FF, 1), (0x000, 2)])
+        self.assertEqual(tuner_writes(writes, 3), [(0x7FF, 1), (0x000, 2)])
+
+    def test_top_addresses(self):
+        writes = model.decode(model.packet(5, 14, [1, 2, 3]))
+        self.assertEqual(writes, [("top", 14, 1), ("top", 15, 2)])
+
+    def test_pair_writes_in_channels(self):
+        for target, tuners in ((6, (0, 1)), (7, (2, 3))):
+            outputs = model.run_channels([(True, 0, 0)] * 60, [(0, target, model.REG_ENABLE, 1)])
+            self.assertEqual([bool(records) for records in outputs],
+                             [tuner in tuners for tuner in range(4)], "target %d" % target)
+
+
 class NcoTest(unittest.TestCase):
     held_pair = (False, 100, 100)
     def test_fold_equals_direct_table(self):
@@ -612,6 +679,23 @@
     "crc polynomial": ([(model, "CRC_POLY", 0x06)], ["PacketTest.test_crc_examples"]),
     "crc without x^0": ([(model, "CRC_POLY", 0x00)], ["PacketTest.test_crc_catches_single_bit_errors"]),
     "sync word": ([(model, "SYNC", 0xA5C35A3D)], ["PacketTest.test_packet_layout"]),
+    "pair target reserved": ([(model, "command_ok", lambda word: model.crc8(word >> 8) == word & 0xFF
+                                and (word >> 8) & 0x3FF != 0 and word >> 29 <= 5)],
+                             ["DecoderTest.test_pair_targets", "DecoderTest.test_no_target_reserved"]),
+    "pairs swapped": ([(model, "TARGET_TUNERS", {**model.TARGET_TUNERS, 6: (2, 3), 7: (0, 1)})],
+                      ["DecoderTest.test_pair_targets", "DecoderTest.test_pair_writes_in_channels"]),
+    "pair as broadcast": ([(model, "TARGET_TUNERS", {**model.TARGET_TUNERS, 7: (0, 1, 2, 3)})],
+                          ["DecoderTest.test_pair_targets", "DecoderTest.test_rejected_headers"]),
+    "pair word twice": ([(model, "TARGET_TUNERS", {**model.TARGET_TUNERS, 6: (0, 1, 1)})],
+                        ["DecoderTest.test_pair_targets", "DecoderTest.test_sync_in_command_place"]),
+    "one tuner of a pair": ([(model, "TARGET_TUNERS", {**model.TARGET_TUNERS, 6: (0,)})],
+                            ["DecoderTest.test_pair_targets", "DecoderTest.test_pair_writes_in_channels"]),
+    "count 0 taken": ([(model, "command_ok", lambda word: model.crc8(word >> 8) == word & 0xFF)],
+                      ["DecoderTest.test_rejected_headers"]),
+    "crc not checked": ([(model, "command_ok", lambda word: (word >> 8) & 0x3FF != 0)],
+                        ["DecoderTest.test_rejected_headers"]),
+    "address not wrapped": ([(model, "ADDRESSES", 4096)], ["DecoderTest.test_address_wrap"]),
+    "top address not decoded": ([(model, "TOP_REGISTERS", 2048)], ["DecoderTest.test_top_addresses"]),
     "octant fold": ([(model, "OCTANTS", model.OCTANTS[:2] + ((True, 1, 1),) + model.OCTANTS[3:])],
                     ["NcoTest.test_fold_equals_direct_table"]),
     "negative entry": ([(model, "OCTANTS", model.OCTANTS[:4] + ((False, -1, 1),) + model.OCTANTS[5:])],
@@ -725,7 +809,7 @@
 
 def load_tests(loader, tests, pattern):
     suite = unittest.TestSuite()
-    for case in (PacketTest, NcoTest, ChainTest, FilterTest, TunerTest, PowerTest, AgcTest,
+    for case in (PacketTest, DecoderTest, NcoTest, ChainTest, FilterTest, TunerTest, PowerTest, AgcTest,
                  LossTest, VectorTest):
         suite.addTests(loader.loadTestsFromTestCase(case))
     if os.environ.get("DDC_NCO_TABLE"):
