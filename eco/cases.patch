--- a/tests/gen_cases.py
+++ b/tests/gen_cases.py
@@ -31,6 +31,13 @@
 RUN_HOLD_LENGTH = 65
 MAX_SEGMENTS = 24
 
+# First and last data word, in segment 0, of each pair packet that waits behind a full queue
+RUN_STALLED = 66
+PAIRS_STALLED = 2
+
+# The bench resets the first pair scene this many edges after its data start
+PAIRS_CUT = 1000
+
 # Setup must be over this many edges before the data starts, so that the
 # loops and averages have settled on zeros.
 SETTLE_EDGES = 500
@@ -108,6 +115,7 @@
         self.settle_from = [0] * 4
         self.hold_at = 0
         self.hold_length = 0
+        self.stalled = []
 
     def segment(self, words):
         self.segments.append(list(words))
@@ -118,16 +126,20 @@
         for index in targets:
             self.alternatives[index].append((destination, address, data))
 
+    def decoded(self, words):
+        """Model writes of a segment, as the model's decoder reads its words"""
+        for destination, address, data in model.decode(words):
+            self.write(destination, address, data)
+        return words
+
     def run_model(self, alternative):
         channels = [model.Channel(NTAPS) for _ in range(4)]
         for destination, address, data in self.alternatives[alternative]:
             if destination == "top":
                 channels[(address >> 2) & 3].write_top(address & 3, data)
-            elif destination == "all":
-                for channel in channels:
-                    channel.write(address, data)
             else:
-                channels[destination].write(address, data)
+                for index in model.TARGET_TUNERS[model.TARGET_ALL if destination == "all" else destination]:
+                    channels[index].write(address, data)
 
         # expected words for every channel, whether or not the hardware enables it
         outputs = [[] for _ in range(4)]
@@ -206,6 +218,9 @@
         run[RUN_SEGMENT_TABLE:RUN_SEGMENT_TABLE + len(table)] = table
         run[RUN_HOLD_AT] = self.hold_at
         run[RUN_HOLD_LENGTH] = self.hold_length
+        if len(self.stalled) > 2 * PAIRS_STALLED:
+            raise RuntimeError("too many stalled pair packets")
+        run[RUN_STALLED:RUN_STALLED + len(self.stalled)] = self.stalled
 
         expected = [word for outputs in self.expected for channel in outputs for word in channel]
         pairs = [model.pack_pair(valid, s0, s1) for valid, s0, s1 in self.stream.data]
@@ -907,8 +922,165 @@
             self.name, len(slots), len(events), len(words), markers), flush=True)
 
 
+# Decoder faults that the pair scenes must show, as tuners taken by a pair target
+PAIR_FAULTS = (
+    ("pair 6 also to tuner 2", {6: (0, 1, 2)}),
+    ("pair 6 also to tuner 3", {6: (0, 1, 3)}),
+    ("pair 7 also to tuner 0", {7: (0, 2, 3)}),
+    ("pair 7 also to tuner 1", {7: (1, 2, 3)}),
+    ("pair 6 without tuner 0", {6: (1,)}),
+    ("pair 6 without tuner 1", {6: (0,)}),
+    ("pair 7 without tuner 2", {7: (3,)}),
+    ("pair 7 without tuner 3", {7: (2,)}),
+    ("pairs swapped", {6: (2, 3), 7: (0, 1)}),
+    ("pairs as broadcasts", {6: (0, 1, 2, 3), 7: (0, 1, 2, 3)}),
+)
+
+
+def slots_changed(scene, writes, last):
+    """Slots up to last that differ in the most changed channel when the scene gets these writes instead"""
+    probe = Scene(scene.name, scene.start, scene.stream.data, scene.end)
+    probe.enabled = scene.enabled
+    probe.alternatives = [list(writes)]
+    try:
+        probe.build()
+    except RuntimeError:
+        # an undefined tap or an unsettled gain shows as well
+        return scene.outputs
+    first = scene.start // 10
+    return max(sum(1 for k in range(first, min(last, scene.outputs)) if probe.expected[0][channel][k] != words[k])
+               for channel, words in enumerate(scene.expected[0]))
+
+
+def check_faults_show(scene, words, others=(), cut=None):
+    """Every decoder fault of PAIR_FAULTS, and each other (name, writes), must change many of the
+    slots that the bench sees, which end cut edges after the data start when it resets the scene"""
+    scene.build()
+    faults = []
+    correct = model.TARGET_TUNERS
+    try:
+        for name, change in PAIR_FAULTS:
+            model.TARGET_TUNERS = dict(correct)
+            model.TARGET_TUNERS.update(change)
+            faults.append((name, model.decode(words)))
+    finally:
+        model.TARGET_TUNERS = correct
+    last = scene.outputs if cut is None else (scene.start + cut) // 10 - 5
+    for name, writes in faults + list(others):
+        changed = slots_changed(scene, writes, last)
+        if changed < 20:
+            raise RuntimeError("%s: %s changes only %d slots" % (scene.name, name, changed))
+    print("  %s: each of %d decoder faults changes the words of 20 slots or more" % (
+        scene.name, len(faults) + len(others)), flush=True)
+
+
+def case_pairs(rng):
+    """Pair targets 6 and 7: behind a full queue, next to single, top and broadcast writes, cut by a reset"""
+    start = 2000
+    count = 1200
+    tones = [(12.0e6, 500), (27.0e6, 400), (49.0e6, 500), (68.0e6, 400)]
+    first = Scene("pairs0", start, noise_tones(rng, count, tones, 250.0), start + count)
+    first.enabled = 0xF
+    words = []
+
+    # every tuner on its own set, frequency and phase, and every channel disabled
+    for tuner in range(4):
+        words += model.packet(tuner, 32 * (8 + tuner), set_words(random_taps(rng, 3000)))
+        words += model.packet(tuner, model.REG_FREQ,
+                              [mhz(12.0 + 19 * tuner), 0x1800 * (tuner + 1), 8 + tuner, 0, 0])
+    top = []
+    for gain in (-200, 400, -600, 800):
+        top += [34816, 4, fixed_gain(gain), 0]
+    words += model.packet(model.TARGET_TOP, 0, top)
+
+    # set 5 to each pair, each behind a full queue in one tuner of the pair
+    for target, tuner in ((model.TARGET_PAIR_LOW, 0), (model.TARGET_PAIR_HIGH, 3)):
+        words += model.packet(tuner, 32 * (24 + 2 * tuner), [rng.getrandbits(32) for _ in range(64)])
+        first.stalled.append(len(words) + 2)
+        words += model.packet(target, 32 * 5, set_words(random_taps(rng, 3500), rng, 32))
+        first.stalled.append(len(words) - 1)
+        words += model.packet(target, model.REG_TAP_SET, [5])
+
+    # pair writes followed at once by a single tuner and by the top, and the other way round
+    words += model.packet(model.TARGET_PAIR_LOW, model.REG_PHASE, [0x6000])
+    single = model.packet(1, model.REG_PHASE, [0x9000])
+    words += single
+    words += model.packet(model.TARGET_TOP, 2, [fixed_gain(-350)])
+    words += model.packet(model.TARGET_PAIR_HIGH, model.REG_FREQ, [mhz(66.0)])
+    words += model.packet(model.TARGET_TOP, 10, [fixed_gain(-500)])
+    words += model.packet(2, model.REG_FREQ, [mhz(50.0)])
+
+    # a broadcast right behind a pair write enables every channel
+    words += model.packet(model.TARGET_PAIR_LOW, model.REG_FREQ, [mhz(13.0)])
+    words += model.packet(model.TARGET_ALL, model.REG_ENABLE, [1])
+    first.segment(first.decoded(words))
+
+    # the single write after the pair write must reach its own tuner only
+    writes = model.decode(words)
+    leak = writes.index((1, model.REG_PHASE, 0x9000))
+    check_faults_show(first, words, [
+        ("a single write after a pair write to both tuners",
+         writes[:leak] + [(0, model.REG_PHASE, 0x9000)] + writes[leak:]),
+        ("a single write after a pair write lost", writes[:leak] + writes[leak + 1:])], PAIRS_CUT)
+
+    # the head of a pair packet to dropped addresses, then the rest that the reset cuts off
+    head = model.packet(model.TARGET_PAIR_HIGH, 0x405, [rng.getrandbits(32) for _ in range(3)])
+    head[1] = model.command_word(model.TARGET_PAIR_HIGH, 0x405, 40)
+    first.segment(head)
+
+    # the rest holds pair headers with a correct CRC, which must not be taken; the next scene
+    # leaves every phase at its reset value, so a taken one shows
+    rest = [rng.getrandbits(32) for _ in range(5)]
+    for target, data in ((model.TARGET_PAIR_LOW, 0x2345), (model.TARGET_PAIR_HIGH, 0x3456)):
+        rest += [model.command_word(target, model.REG_PHASE, 1), data]
+    first.segment(rest)
+    if model.decode(rest):
+        raise RuntimeError("pairs0: the model takes a header from the rest of the cut packet")
+
+    # after the reset
+    second = Scene("pairs1", start, noise_tones(rng, count, tones, 250.0), start + count)
+    second.enabled = 0xF
+    words = []
+
+    # headers to reject: a count of 0 right ahead of a packet, and wrong CRCs; the data of either
+    # would write phases that the scene leaves at 0
+    words += [model.SYNC, model.command_word(model.TARGET_PAIR_LOW, model.REG_PHASE, 0)]
+    words += model.packet(model.TARGET_PAIR_HIGH, model.REG_TAP_SET, [1])
+    rejected = []
+    for target in (model.TARGET_PAIR_LOW, model.TARGET_PAIR_HIGH):
+        bad = model.packet(target, model.REG_PHASE, [0x4321 + target])
+        rejected += model.decode(bad)
+        bad[1] ^= 1 << (9 + 16 * (target - model.TARGET_PAIR_LOW))
+        words += bad
+
+    # set 0 to each pair, the second after a sync word in the place of the command word, and set 1
+    for target in (model.TARGET_PAIR_LOW, model.TARGET_PAIR_HIGH):
+        words += [model.SYNC] if target == model.TARGET_PAIR_HIGH else []
+        words += model.packet(target, 0, set_words(random_taps(rng, 3500), rng, 32))
+        words += model.packet(target, 32, set_words(random_taps(rng, 3500)))
+
+    # frequencies to each pair, then gains, then every channel enabled right behind a pair write
+    words += model.packet(model.TARGET_PAIR_HIGH, model.REG_FREQ, [mhz(61.0)])
+    words += model.packet(model.TARGET_PAIR_LOW, model.REG_FREQ, [mhz(24.0)])
+    top = []
+    for gain in (300, -300, 700, -700):
+        top += [34816, 4, fixed_gain(gain), 0]
+    words += model.packet(model.TARGET_TOP, 0, top)
+    words += model.packet(model.TARGET_PAIR_HIGH, model.REG_AVERAGING, [2])
+    words += model.packet(model.TARGET_ALL, model.REG_ENABLE, [1])
+    second.segment(second.decoded(words))
+
+    # taken headers of the cut packet, or of the rejected ones, must show
+    writes = model.decode(words)
+    others = [("a header of the cut packet taken", model.decode([model.SYNC] + rest[index:index + 2]) + writes)
+              for index in (5, 7)]
+    others.append(("headers with a wrong CRC taken", rejected + writes))
+    check_faults_show(second, words, others)
+    return [first, second]
+
+
 CASES = (case_workload, case_agc, case_ready, case_tapsel, case_config, case_loss,
-         case_headers, case_reset, case_enable, case_markers, case_saturation)
+         case_headers, case_reset, case_enable, case_markers, case_saturation, case_pairs)
 
 
 def main():
