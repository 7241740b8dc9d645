diff -ru a/tb/ddc_tb.sv b/tb/ddc_tb.sv
--- a/tb/ddc_tb.sv	2026-12-23 16:16:20.676882844 +0000
+++ b/tb/ddc_tb.sv	2026-12-23 16:38:55.590011600 +0000
@@ -5,7 +5,7 @@
 module ddc_tb;
 
   // Case file layout, shared with tests/gen_cases.py
-  localparam int RUN_WORDS         = 64;
+  localparam int RUN_WORDS         = 72;
   localparam int RUN_DATA_START    = 0;
   localparam int RUN_PAIRS         = 1;
   localparam int RUN_END           = 2;
@@ -16,6 +16,8 @@
   localparam int RUN_SETTLE_TARGET = 8;
   localparam int RUN_SETTLE_FROM   = 12;
   localparam int RUN_SEGMENT_TABLE = 16;
+  localparam int RUN_HOLD_AT       = 64;
+  localparam int RUN_HOLD_LENGTH   = 65;
 
   localparam int MAX_PAIRS   = 16384;
   localparam int MAX_CFG     = 4096;
@@ -23,8 +25,12 @@
   localparam int MAX_ALTS    = 3;
   localparam int MAX_SLOTS   = 2048;
   localparam int MAX_GAPS    = 64;
+  localparam int MAX_EVENTS  = 8192;
+  localparam int MAX_WRITES  = 32768;
 
-  localparam logic [31:0] MARKER = 32'h8000_8000;
+  localparam logic [15:0] MARKER_I  = 16'h8000;
+  localparam int          COUNT_MAX = 65535;
+  localparam string CASE_FOLDER  = "build/eco/src/tests/cases/";
   localparam int MATCH_WORDS     = 4;
   localparam int ERROR_PRINTS    = 12;
   localparam int SETTLE_EDGES    = 500;
@@ -34,6 +40,14 @@
   localparam int TAPSEL_TRIALS  = 20;
   localparam int TAPSEL_SPACING = 61;
 
+  // Marker run: enables timed from edge 200, and the reset at MARKERS_END of tests/gen_cases.py
+  localparam int CAL_EDGE           = 200;
+  localparam int MARKERS_RESET_EDGE = 16600;
+
+  // Throttled link: ready in 8 of every 21 cycles, a little less than four channels need
+  localparam int THROTTLE_PERIOD = 21;
+  localparam int THROTTLE_READY  = 8;
+
   // Design ports
   logic        clk       = 1'b0;
   logic        rst_n     = 1'b1;
@@ -83,6 +97,8 @@
   logic [24:0] pair_mem   [MAX_PAIRS];
   logic [31:0] cfg_mem    [MAX_CFG];
   logic [31:0] expect_mem [MAX_ALTS * 4 * MAX_OUTPUTS];
+  logic [31:0] event_mem  [MAX_EVENTS];
+  logic [31:0] write_mem  [MAX_WRITES];
 
   string scene_name   = "";
   int    data_start   = 32'h7fff_ffff;
@@ -90,6 +106,9 @@
   int    end_edge     = 0;
   int    output_count = 0;
   int    alt_count    = 1;
+  int    hold_at      = 0;
+  int    hold_length  = 0;
+  int    slot_count   = 0;
   logic [3:0] enabled = '0;
 
   // Bench state
@@ -113,6 +132,10 @@
   int    stall_to    = 0;
   int    sparse_from = 0;
   int    sparse_to   = 0;
+  int    throttle_from = 0;
+  int    throttle_to   = 0;
+  int    cfg_last_edge = -1;
+  int    finish_edge   = 0;
 
   logic [31:0] got_word [4][$];
   int          got_edge [4][$];
@@ -134,6 +157,28 @@
   int expect_markers = 0;
   bit check_timing   = 1'b1;
 
+  // Words of each channel in order: the slot of a sample, or -1 and the count of a marker
+  int seen_slot  [4][$];
+  int seen_count [4][$];
+
+  // Enable writes of the scene, and the write that times each channel's enable
+  int change_chan [$];
+  bit change_on   [$];
+  int change_edge [$];
+  int cal_edge [4];
+  int cal_slot [4];
+  bit cal_valid [4] = '{default: 1'b0};
+
+  // Loss model state and its words, in the encoding of seen_slot and seen_count
+  bit loss_pending [4];
+  int loss_count   [4];
+  int loss_raw     [4];
+  int predict_slot  [4][$];
+  int predict_count [4][$];
+  int predict_raw   [4][$];
+  bit slot_dropped [];
+  int longest_gap = 0;
+
   // Report a failure
   task automatic fail(input string message);
     error_count++;
@@ -156,16 +201,29 @@
     return 1024 * lead + int'(fraction);
   endfunction
 
+  function automatic bit is_marker(input logic [31:0] word);
+    return word[31:16] == MARKER_I;
+  endfunction
+
+  // Slot of the model for slot k; the input is held at zero from data index hold_at for hold_length pairs
+  function automatic int model_slot(input int k);
+    if (hold_length == 0 || 10 * k < data_start + hold_at)
+      return k;
+    if (10 * k < data_start + hold_at + hold_length)
+      return (data_start + hold_at) / 10;
+    return k - hold_length / 10;
+  endfunction
+
   function automatic logic [31:0] expected(input int alt, input int chan, input int k);
-    if (k < 0 || k >= output_count)
+    if (k < 0 || k >= slot_count)
       return 32'hxxxx_xxxx;
-    return expect_mem[(alt * 4 + chan) * output_count + k];
+    return expect_mem[(alt * 4 + chan) * output_count + model_slot(k)];
   endfunction
 
   // Load one scene
   task automatic load_scene(input string name);
     string base;
-    base = {"tests/cases/", name};
+    base = {CASE_FOLDER, name};
     foreach (run_mem[i])
       run_mem[i] = '0;
     $readmemh({base, ".run.hex"}, run_mem);
@@ -179,11 +237,19 @@
     output_count = int'(run_mem[RUN_OUTPUTS]);
     alt_count    = int'(run_mem[RUN_ALTS]);
     enabled      = run_mem[RUN_ENABLED][3:0];
+    hold_at      = int'(run_mem[RUN_HOLD_AT]);
+    hold_length  = int'(run_mem[RUN_HOLD_LENGTH]);
+    slot_count   = output_count + hold_length / 10;
+    change_chan.delete();
+    change_on.delete();
+    change_edge.delete();
     if (output_count == 0 || pair_count == 0 || pair_count > MAX_PAIRS || output_count > MAX_OUTPUTS
         || alt_count > MAX_ALTS || $isunknown(run_mem[RUN_OUTPUTS]))
       fail($sformatf("case %s could not be read", name));
     $display("bench: scene %s, data from edge %0d, %0d pairs, %0d outputs per channel",
              name, data_start, pair_count, output_count);
+    if (hold_length != 0)
+      $display("bench: input held at zero for %0d edges from edge %0d", hold_length, data_start + hold_at);
   endtask
 
   // Queue one configuration segment
@@ -278,6 +344,7 @@
         if (cfg_valid && cfg_ready) begin
           void'(cfg_queue.pop_front());
           cfg_taken++;
+          cfg_last_edge = edge_index;
           if (cfg_first_edge < 0)
             cfg_first_edge = edge_index;
         end
@@ -295,12 +362,16 @@
   // Drive the inputs for the next edge between rising edges
   always @(negedge clk) begin
     int next;
+    int index;
     next = edge_index + 1;
 
-    // pair n at the pins for edge n
-    if (rst_n && next >= data_start && next < data_start + pair_count) begin
-      adc_valid <= pair_mem[next - data_start][24];
-      adc_data  <= pair_mem[next - data_start][23:0];
+    // pair n at the pins for edge n, zero through the hold
+    index = next - data_start;
+    if (hold_length != 0 && index >= hold_at)
+      index = index < hold_at + hold_length ? -1 : index - hold_length;
+    if (rst_n && next >= data_start && index >= 0 && index < pair_count) begin
+      adc_valid <= pair_mem[index][24];
+      adc_data  <= pair_mem[index][23:0];
     end else begin
       adc_valid <= 1'b0;
       adc_data  <= '0;
@@ -318,7 +389,9 @@
     case (ready_mode)
       READY_RANDOM: out_ready <= ($urandom_range(0, 99) < 55);
       READY_STALL:  out_ready <= !(next >= stall_from && next < stall_to)
-                                && !(next >= sparse_from && next < sparse_to && $urandom_range(0, 99) >= 8);
+                                && !(next >= sparse_from && next < sparse_to && $urandom_range(0, 99) >= 8)
+                                && !(next >= throttle_from && next < throttle_to
+                                     && next % THROTTLE_PERIOD >= THROTTLE_READY);
       default:      out_ready <= 1'b1;
     endcase
   end
@@ -336,9 +409,9 @@
     if (length > MATCH_WORDS)
       length = MATCH_WORDS;
     for (int i = 0; i < length; i++)
-      if (got_word[chan][j + i] == MARKER)
+      if (is_marker(got_word[chan][j + i]))
         length = i;
-    if (length == 0 || k + length > output_count)
+    if (length == 0 || k + length > slot_count)
       return 1'b0;
     for (int i = 0; i < length; i++)
       if (got_word[chan][j + i] !== expected(alt, chan, k + i))
@@ -347,7 +420,7 @@
   endfunction
 
   function automatic int find_slot(input int alt, input int chan, input int j, input int k_from);
-    for (int k = k_from; k < output_count; k++)
+    for (int k = k_from; k < slot_count; k++)
       if (words_match(alt, chan, j, k))
         return k;
     return -1;
@@ -361,14 +434,18 @@
   // marker the next slot is matched again. The slot of a word does not depend
   // on the output latency, which the specification leaves open, so the
   // channels' alignment is then checked from the edges at which their words
-  // of one slot arrive.
-  task automatic check_scene();
+  // of one slot arrive. The marker counts are checked last, against the loss
+  // model run on the slots that every channel delivered.
+  task automatic check_words();
     int position [4];
     for (int chan = 0; chan < 4; chan++) begin
       int count;
       int first;
+      int lead;
       int k;
       int middle_uses;
+      seen_slot[chan].delete();
+      seen_count[chan].delete();
       first_k[chan] = -1;
       last_k[chan] = -1;
       markers[chan] = 0;
@@ -397,15 +474,24 @@
         for (int j = 0; j < count; j++)
           $display("dump %0d %0d %h %0d", chan, j, got_word[chan][j], got_edge[chan][j]);
 
+      // A channel first enabled in a gap starts with its marker, so only a
+      // channel that the scene enables by a timed write may start with one.
+      lead = 0;
+      if (is_marker(got_word[chan][0]) && changes_of(chan) > 0) begin
+        lead = 1;
+        seen_slot[chan].push_back(-1);
+        seen_count[chan].push_back(int'(got_word[chan][0][15:0]));
+      end
+
       // anchor on the first non-zero word
-      first = 0;
+      first = lead;
       while (first < count && got_word[chan][first] == 32'h0)
         first++;
       if (first == count) begin
         fail($sformatf("channel %0d delivered only zeros", chan));
         continue;
       end
-      if (got_word[chan][first] == MARKER) begin
+      if (is_marker(got_word[chan][first])) begin
         fail($sformatf("channel %0d starts with a loss marker", chan));
         continue;
       end
@@ -415,27 +501,39 @@
                        chan, first, got_word[chan][first]));
         continue;
       end
-      if (k < first) begin
-        fail($sformatf("channel %0d: %0d zero words ahead of slot %0d", chan, first, k));
+      if (k < first - lead) begin
+        fail($sformatf("channel %0d: %0d zero words ahead of slot %0d", chan, first - lead, k));
         continue;
       end
-      for (int j = 0; j < first; j++)
+      for (int j = lead; j < first; j++)
         if (expected(0, chan, k - first + j) != 32'h0)
           fail($sformatf("channel %0d: zero word at slot %0d, model has %h",
                          chan, k - first + j, expected(0, chan, k - first + j)));
-      first_k[chan] = k - first;
-      for (int j = 0; j < first; j++)
+      first_k[chan] = k - first + lead;
+      for (int j = lead; j < first; j++) begin
         slot_edge[chan][k - first + j] = got_edge[chan][j];
+        seen_slot[chan].push_back(k - first + j);
+        seen_count[chan].push_back(0);
+      end
+      if (lead) begin
+        marker_k[chan][0] = first_k[chan];
+        marker_next[chan][0] = first_k[chan];
+        markers[chan] = 1;
+      end
 
       // walk the words in order
       word_slot[chan].delete();
-      for (int j = 0; j < first; j++)
+      for (int j = 0; j < lead; j++)
+        word_slot[chan].push_back(-1);
+      for (int j = lead; j < first; j++)
         word_slot[chan].push_back(k - first + j);
       for (int j = first; j < count; j++) begin
         logic [31:0] word;
         word = got_word[chan][j];
-        word_slot[chan].push_back(word == MARKER ? -1 : k);
-        if (word == MARKER) begin
+        word_slot[chan].push_back(is_marker(word) ? -1 : k);
+        if (is_marker(word)) begin
+          seen_slot[chan].push_back(-1);
+          seen_count[chan].push_back(int'(word[15:0]));
           if (markers[chan] < MAX_GAPS)
             marker_k[chan][markers[chan]] = k;
           if (j + 1 < count) begin
@@ -452,10 +550,12 @@
           markers[chan]++;
           continue;
         end
-        if (k >= output_count) begin
+        if (k >= slot_count) begin
           fail($sformatf("channel %0d: more words than the model has", chan));
           break;
         end
+        seen_slot[chan].push_back(k);
+        seen_count[chan].push_back(0);
 
         if (alt_count == 1) begin
           if (word !== expected(0, chan, k))
@@ -499,6 +599,23 @@
 
     check_channels();
     check_settling();
+    check_markers();
+  endtask
+
+  // Run the checks in a process of their own. The simulator inlines a task
+  // at every call, and a single copy of the checks keeps the build short.
+  event check_start;
+  bit   check_busy = 1'b0;
+
+  always @(check_start) begin
+    check_words();
+    check_busy = 1'b0;
+  end
+
+  task automatic check_scene();
+    check_busy = 1'b1;
+    -> check_start;
+    wait (!check_busy);
   endtask
 
   // Equal slots in every enabled channel, and words of a slot close together
@@ -517,14 +634,6 @@
       if (last_k[chan] > last_k[reference] + 1 || last_k[chan] + 1 < last_k[reference])
         fail($sformatf("channels %0d and %0d end at slots %0d and %0d",
                        reference, chan, last_k[reference], last_k[chan]));
-      if (markers[chan] != markers[reference])
-        fail($sformatf("channels %0d and %0d have %0d and %0d loss markers",
-                       reference, chan, markers[reference], markers[chan]));
-      for (int gap = 0; gap < MAX_GAPS && gap < markers[chan]; gap++)
-        if (marker_k[chan][gap] != marker_k[reference][gap] || marker_next[chan][gap] != marker_next[reference][gap])
-          fail($sformatf("channels %0d and %0d lose different slots (%0d..%0d against %0d..%0d)",
-                         reference, chan, marker_k[reference][gap], marker_next[reference][gap] - 1,
-                         marker_k[chan][gap], marker_next[chan][gap] - 1));
     end
     if (!check_timing)
       return;
@@ -596,6 +705,311 @@
     end
   endtask
 
+  // Loss model, as LossModel in model/ddc_model.py
+  function automatic void loss_reset();
+    for (int chan = 0; chan < 4; chan++) begin
+      loss_pending[chan] = 1'b0;
+      loss_count[chan] = 0;
+      loss_raw[chan] = 0;
+    end
+  endfunction
+
+  function automatic void clear_predictions();
+    for (int chan = 0; chan < 4; chan++) begin
+      predict_slot[chan].delete();
+      predict_count[chan].delete();
+      predict_raw[chan].delete();
+    end
+  endfunction
+
+  function automatic void loss_slot(input int k, input logic [3:0] on, input bit dropped);
+    for (int chan = 0; chan < 4; chan++) begin
+      if (!on[chan])
+        continue;
+      if (dropped) begin
+        loss_pending[chan] = 1'b1;
+        if (loss_count[chan] < COUNT_MAX)
+          loss_count[chan]++;
+        loss_raw[chan]++;
+        continue;
+      end
+      if (loss_pending[chan]) begin
+        predict_slot[chan].push_back(-1);
+        predict_count[chan].push_back(loss_count[chan]);
+        predict_raw[chan].push_back(loss_raw[chan]);
+        loss_pending[chan] = 1'b0;
+        loss_count[chan] = 0;
+        loss_raw[chan] = 0;
+      end
+      predict_slot[chan].push_back(k);
+      predict_count[chan].push_back(0);
+      predict_raw[chan].push_back(0);
+    end
+  endfunction
+
+  // Replay the model's own slot sequence, so that this copy of the rule is held to the model
+  task automatic check_loss_model(input string name);
+    int events;
+    int writes;
+    int k;
+    int index;
+    int wrong;
+    $readmemh({CASE_FOLDER, name, ".events.hex"}, event_mem);
+    $readmemh({CASE_FOLDER, name, ".writes.hex"}, write_mem);
+    if ($isunknown(event_mem[0]) || $isunknown(write_mem[0]) || event_mem[0] == 0
+        || event_mem[0] >= MAX_EVENTS || write_mem[0] >= MAX_WRITES) begin
+      fail($sformatf("loss model case %s could not be read", name));
+      return;
+    end
+    events = int'(event_mem[0]);
+    writes = int'(write_mem[0]);
+
+    loss_reset();
+    clear_predictions();
+    k = 0;
+    for (int e = 1; e <= events; e++) begin
+      if (event_mem[e][31])
+        loss_reset();
+      for (int n = 0; n < int'(event_mem[e][23:0]); n++) begin
+        loss_slot(k, event_mem[e][27:24], event_mem[e][30]);
+        k++;
+      end
+    end
+
+    index = 1;
+    wrong = 0;
+    for (int chan = 0; chan < 4; chan++)
+      foreach (predict_slot[chan][i]) begin
+        logic [31:0] word;
+        if (predict_slot[chan][i] < 0)
+          word = {2'(chan), 1'b1, 29'(predict_count[chan][i])};
+        else
+          word = {2'(chan), 1'b0, 29'(predict_slot[chan][i])};
+        if (index > writes || write_mem[index] !== word) begin
+          wrong++;
+          if (wrong <= 4)
+            fail($sformatf("loss model word %0d: bench has %h, model %h", index, word, write_mem[index]));
+        end
+        index++;
+      end
+    if (index != writes + 1)
+      fail($sformatf("loss model: bench wrote %0d words, model %0d", index - 1, writes));
+    $display("bench: loss model replay of %s: %0d slots, %0d words, %0d differ", name, k, writes, wrong);
+  endtask
+
+  function automatic int changes_of(input int chan);
+    int total;
+    total = 0;
+    foreach (change_chan[i])
+      if (change_chan[i] == chan)
+        total++;
+    return total;
+  endfunction
+
+  // Slot of a timed enable write: writes taken a multiple of 10 edges apart land that many slots apart
+  function automatic int change_slot(input int i);
+    int chan;
+    int distance;
+    chan = change_chan[i];
+    distance = change_edge[i] - cal_edge[chan];
+    if (!cal_valid[chan] || cal_slot[chan] < 0 || distance % 10 != 0)
+      return -1;
+    return cal_slot[chan] + distance / 10;
+  endfunction
+
+  function automatic string entry_text(input int slot, input int count);
+    if (slot < 0)
+      return $sformatf("a marker counting %0d", count);
+    return $sformatf("the sample of slot %0d", slot);
+  endfunction
+
+  function automatic string enable_text(input bit on);
+    if (on)
+      return "enabled";
+    return "disabled";
+  endfunction
+
+  function automatic string gap_text(input bit in_gap);
+    if (in_gap)
+      return "in a gap";
+    return "outside gaps";
+  endfunction
+
+  function automatic bit dropped_at(input int k);
+    return k >= 0 && k < slot_dropped.size() && slot_dropped[k];
+  endfunction
+
+  // Markers and counts against the loss model, run on the slots that the channels delivered.
+  //
+  // A channel is enabled from its first sample and as its timed writes say. A
+  // slot is dropped when no enabled channel delivered its sample, and must
+  // then be missing in every enabled channel. Words still on their way at the
+  // end are left out: only slots up to the last that every channel enabled at
+  // the end has delivered are compared.
+  task automatic check_markers();
+    int last;
+    int horizon;
+    int wrong;
+    logic [3:0] on_mask [];
+    logic [3:0] written [];
+    logic [3:0] on_end;
+
+    last = -1;
+    for (int chan = 0; chan < 4; chan++) begin
+      if (cal_valid[chan] && cal_slot[chan] < 0)
+        cal_slot[chan] = first_k[chan];
+      if (last_k[chan] > last)
+        last = last_k[chan];
+    end
+    if (last < 0)
+      return;
+    on_mask = new[last + 1];
+    written = new[last + 1];
+    slot_dropped = new[last + 1];
+    foreach (on_mask[s]) begin
+      on_mask[s] = '0;
+      written[s] = '0;
+      slot_dropped[s] = 1'b0;
+    end
+
+    // enables and samples by slot
+    on_end = '0;
+    for (int chan = 0; chan < 4; chan++) begin
+      int at [$];
+      bit value [$];
+      int next;
+      bit state;
+      foreach (seen_slot[chan][i])
+        if (seen_slot[chan][i] >= 0 && seen_slot[chan][i] <= last)
+          written[seen_slot[chan][i]][chan] = 1'b1;
+      if (seen_slot[chan].size() != 0 && seen_slot[chan][0] >= 0) begin
+        at.push_back(first_k[chan]);
+        value.push_back(1'b1);
+      end
+      foreach (change_chan[i])
+        if (change_chan[i] == chan) begin
+          if (change_slot(i) < 0 || (at.size() != 0 && change_slot(i) < at[at.size() - 1])) begin
+            fail($sformatf("channel %0d: enable write at edge %0d has no slot", chan, change_edge[i]));
+            continue;
+          end
+          at.push_back(change_slot(i));
+          value.push_back(change_on[i]);
+        end
+      next = 0;
+      state = 1'b0;
+      for (int s = 0; s <= last; s++) begin
+        while (next < at.size() && at[next] <= s) begin
+          state = value[next];
+          next++;
+        end
+        on_mask[s][chan] = state;
+      end
+      if (at.size() != 0)
+        on_end[chan] = value[at.size() - 1];
+    end
+
+    horizon = last;
+    for (int chan = 0; chan < 4; chan++)
+      if (on_end[chan] && last_k[chan] >= 0 && last_k[chan] < horizon)
+        horizon = last_k[chan];
+
+    // run the model
+    loss_reset();
+    clear_predictions();
+    wrong = 0;
+    for (int s = 0; s <= horizon; s++) begin
+      bit dropped;
+      dropped = on_mask[s] != 0 && (written[s] & on_mask[s]) == 0;
+      slot_dropped[s] = dropped;
+      if ((written[s] & ~on_mask[s]) != 0 || (!dropped && (written[s] & on_mask[s]) != on_mask[s])) begin
+        wrong++;
+        if (wrong <= 4)
+          fail($sformatf("slot %0d: samples in channels %b, enabled %b", s, written[s], on_mask[s]));
+      end
+      loss_slot(s, on_mask[s], dropped);
+    end
+
+    // compare word by word
+    longest_gap = 0;
+    for (int chan = 0; chan < 4; chan++) begin
+      int length;
+      int shown;
+      int largest;
+      length = 0;
+      foreach (seen_slot[chan][i])
+        if (seen_slot[chan][i] >= 0 && seen_slot[chan][i] <= horizon)
+          length = i + 1;
+      if (length != predict_slot[chan].size())
+        fail($sformatf("channel %0d: %0d words up to slot %0d, the loss model writes %0d",
+                       chan, length, horizon, predict_slot[chan].size()));
+      shown = 0;
+      largest = 0;
+      for (int i = 0; i < length && i < predict_slot[chan].size(); i++) begin
+        if (seen_slot[chan][i] != predict_slot[chan][i] || seen_count[chan][i] != predict_count[chan][i]) begin
+          fail($sformatf("channel %0d word %0d: %s, the loss model has %s", chan, i,
+                         entry_text(seen_slot[chan][i], seen_count[chan][i]),
+                         entry_text(predict_slot[chan][i], predict_count[chan][i])));
+          break;
+        end
+        if (seen_slot[chan][i] >= 0)
+          continue;
+        if (predict_raw[chan][i] > longest_gap)
+          longest_gap = predict_raw[chan][i];
+        if (seen_count[chan][i] > largest)
+          largest = seen_count[chan][i];
+        shown++;
+        if (shown <= 6)
+          $display("bench: channel %0d: marker ahead of slot %0d counts %0d, model %0d",
+                   chan, i + 1 < length ? seen_slot[chan][i + 1] : -1, seen_count[chan][i], predict_count[chan][i]);
+      end
+      if (shown != 0)
+        $display("bench: channel %0d: %0d markers up to slot %0d, largest count %0d", chan, shown, horizon, largest);
+    end
+  endtask
+
+  // Timed enable writes: each takes one packet with the link idle
+  task automatic time_enable(input int chan, input int at);
+    wait_edge(at);
+    queue_segment(1 + chan);
+    wait_cfg_drained(100);
+    cal_edge[chan] = cfg_last_edge;
+    cal_slot[chan] = -1;
+    cal_valid[chan] = 1'b1;
+    $display("bench: channel %0d enabled by the word taken at edge %0d", chan, cfg_last_edge);
+  endtask
+
+  task automatic write_enable(input int chan, input bit on, input int at);
+    wait_edge(at);
+    queue_segment(on ? 1 + chan : 5 + chan);
+    wait_cfg_drained(100);
+    change_chan.push_back(chan);
+    change_on.push_back(on);
+    change_edge.push_back(cfg_last_edge);
+    $display("bench: channel %0d %s by the word taken at edge %0d", chan, enable_text(on), cfg_last_edge);
+    if (!cal_valid[chan] || (cfg_last_edge - cal_edge[chan]) % 10 != 0)
+      fail($sformatf("channel %0d: enable write at edge %0d out of step with edge %0d",
+                     chan, cfg_last_edge, cal_edge[chan]));
+  endtask
+
+  // The row of the specification that a timed write stands for, by the slot it lands in
+  task automatic expect_row(input string row, input int i, input bit in_gap);
+    int slot;
+    slot = change_slot(i);
+    $display("bench: %s: channel %0d %s at slot %0d, %s", row, change_chan[i],
+             enable_text(change_on[i]), slot, gap_text(dropped_at(slot)));
+    if (slot < 0 || dropped_at(slot) != in_gap)
+      fail($sformatf("%s not exercised: the write landed %s", row, gap_text(!in_gap)));
+  endtask
+
+  function automatic int markers_counting(input int chan, input int count);
+    int total;
+    total = 0;
+    foreach (seen_slot[chan][i])
+      if (seen_slot[chan][i] < 0 && seen_count[chan][i] == count)
+        total++;
+    return total;
+  endfunction
+
   // Reset, setup and wait for the data
   task automatic start_scene(input string name, input int reset_periods);
     load_scene(name);
@@ -612,6 +1026,7 @@
 
   task automatic finish_scene();
     wait_edge(end_edge);
+    finish_edge = edge_index;
     check_scene();
   endtask
 
@@ -623,7 +1038,7 @@
       int count;
       count = 0;
       for (int j = 0; j < got_edge[chan].size(); j++)
-        if (got_edge[chan][j] >= from && got_edge[chan][j] < from + length && got_word[chan][j] != MARKER)
+        if (got_edge[chan][j] >= from && got_edge[chan][j] < from + length && !is_marker(got_word[chan][j]))
           count++;
       if (count < fewest)
         fewest = count;
@@ -633,7 +1048,7 @@
       return;
     end
     $display("FIGURE cycles_per_sample %0.4f", real'(length) / real'(fewest));
-    $display("FIGURE cycles %0d", edge_index);
+    $display("FIGURE cycles %0d", finish_edge);
     if (real'(length) / real'(fewest) > 10.01)
       fail("throughput below four channels");
   endtask
@@ -756,6 +1171,99 @@
     finish_scene();
   endtask
 
+  task automatic test_markers();
+    int stalled;
+    expect_markers = -1;
+    check_timing = 1'b0;
+    check_loss_model("markers");
+    start_scene("markers0", 5);
+    for (int chan = 0; chan < 4; chan++)
+      time_enable(chan, CAL_EDGE + 10 * chan);
+
+    // gap A: enables change while it lasts and after it has ended
+    ready_mode = READY_STALL;
+    stall_from = 1700;
+    stall_to = 5700;
+    write_enable(3, 1'b0, 1600);
+    write_enable(2, 1'b0, 4500);
+    write_enable(1, 1'b0, 4700);
+    write_enable(3, 1'b1, 4900);
+    write_enable(2, 1'b1, 5200);
+    write_enable(1, 1'b1, 6200);
+
+    // fill the FIFOs, then throttle the link a little below the four channels for single-slot gaps
+    stall_from = 8000;
+    stall_to = 10600;
+    throttle_from = 10600;
+    throttle_to = 13600;
+    wait_edge(13600);
+
+    // reset in a long gap
+    stall_from = 13600;
+    stall_to = 32'h7fff_ffff;
+    wait_edge(MARKERS_RESET_EDGE);
+    #1;
+    rst_n = 1'b0;
+    epoch++;
+    ready_mode = READY_HIGH;
+    stalled = (MARKERS_RESET_EDGE - stall_from) / 10;
+    $display("bench: reset after %0d slots of stall, with room for 256 words in each FIFO", stalled);
+    if (stalled < 256 + 40)
+      fail("reset during a gap not exercised: the stall is too short to drop slots");
+    check_scene();
+    expect_row("channel disabled outside a gap", 0, 1'b0);
+    expect_row("channel disabled during a gap", 1, 1'b1);
+    expect_row("channel disabled during a gap, enabled after it", 2, 1'b1);
+    expect_row("channel enabled during a gap", 3, 1'b1);
+    expect_row("channel with a marker pending enabled again during the gap", 4, 1'b1);
+    expect_row("channel with a marker pending enabled again after the gap", 5, 1'b0);
+    if (change_slot(5) >= 0) begin
+      int ended;
+      ended = 0;
+      for (int k = change_slot(2); k < change_slot(5); k++)
+        ended += !dropped_at(k);
+      if (ended == 0)
+        fail("the gap did not end while channel 1 was disabled");
+    end
+    for (int chan = 0; chan < 4; chan++) begin
+      $display("bench: channel %0d: %0d markers count a single dropped slot", chan, markers_counting(chan, 1));
+      if (markers_counting(chan, 1) == 0)
+        fail($sformatf("channel %0d: no single dropped slot", chan));
+    end
+
+    // channel 3 stays disabled after the reset until a gap
+    throttle_from = 0;
+    throttle_to = 0;
+    repeat (4)
+      @(posedge clk);
+    #1;
+    rst_n = 1'b1;
+    start_scene("markers1", 0);
+    ready_mode = READY_STALL;
+    stall_from = 1500;
+    stall_to = 4900;
+    write_enable(3, 1'b1, 4400);
+    finish_scene();
+    expect_row("channel enabled during a gap, first since the reset", 0, 1'b1);
+    if (seen_slot[3].size() == 0 || seen_slot[3][0] >= 0)
+      fail("channel 3 did not start with its marker");
+  endtask
+
+  task automatic test_saturation();
+    expect_markers = 1;
+    check_timing = 1'b0;
+    start_scene("saturation", 5);
+    watchdog_limit = cycle_count + end_edge + 20000;
+    // stall from before the hold into the data after it, as tests/gen_cases.py plans the gap
+    ready_mode = READY_STALL;
+    stall_from = data_start + 100;
+    stall_to = data_start + hold_at + hold_length + 700;
+    finish_scene();
+    $display("bench: longest gap %0d slots", longest_gap);
+    if (longest_gap <= COUNT_MAX)
+      fail($sformatf("saturation not exercised: the longest gap has %0d slots", longest_gap));
+  endtask
+
   initial begin
     if (!$value$plusargs("test=%s", test_name))
       test_name = "workload";
@@ -777,6 +1285,8 @@
       "headers":  test_headers();
       "reset":    test_reset();
       "enable":   test_enable();
+      "markers":  test_markers();
+      "saturation": test_saturation();
       default:    fail($sformatf("unknown test %s", test_name));
     endcase
 
diff -ru a/tests/gen_cases.py b/tests/gen_cases.py
--- a/tests/gen_cases.py	2026-12-23 16:16:20.676980637 +0000
+++ b/tests/gen_cases.py	2026-12-23 16:36:48.322446263 +0000
@@ -14,10 +14,9 @@
 HEADER = "// Generated by tests/gen_cases.py from model/ddc_model.py. Do not edit."
 NTAPS = 24
 SET_WORDS = NTAPS // 4
-MARKER_WORD = 0x80008000
 
 # Layout of NAME.run.hex, shared with tb/ddc_tb.sv
-RUN_WORDS = 64
+RUN_WORDS = 72
 RUN_DATA_START = 0
 RUN_PAIRS = 1
 RUN_END = 2
@@ -28,6 +27,8 @@
 RUN_SETTLE_TARGET = 8
 RUN_SETTLE_FROM = 12
 RUN_SEGMENT_TABLE = 16
+RUN_HOLD_AT = 64
+RUN_HOLD_LENGTH = 65
 MAX_SEGMENTS = 24
 
 # Setup must be over this many edges before the data starts, so that the
@@ -105,6 +106,8 @@
         self.enabled = 0
         self.settle_target = [0] * 4
         self.settle_from = [0] * 4
+        self.hold_at = 0
+        self.hold_length = 0
 
     def segment(self, words):
         self.segments.append(list(words))
@@ -130,7 +133,7 @@
         outputs = [[] for _ in range(4)]
         gains = [[] for _ in range(4)]
         raw = [[] for _ in range(4)]
-        for number in range(self.end + 40):
+        for number in range(self.end - self.hold_length + 40):
             valid, s0, s1 = self.stream.pair(number)
             for index, channel in enumerate(channels):
                 result = channel.step_pair(valid, s0 & 0xFFF, s1 & 0xFFF)
@@ -166,6 +169,19 @@
             self.expected.append(outputs)
             self.gains.append(gains)
         self.outputs = len(self.expected[0][0])
+        self.check_hold()
+
+    def check_hold(self):
+        """The bench holds the input at zero for hold_length pairs, so the model's words around it must be zero"""
+        if not self.hold_length:
+            return
+        at = self.start + self.hold_at
+        if at % 10 or self.hold_length % 10:
+            raise RuntimeError("%s: the hold must keep the slot phase" % self.name)
+        for outputs in self.expected:
+            for channel in outputs:
+                if any(channel[at // 10 - 20:at // 10 + 20]):
+                    raise RuntimeError("%s: words around the hold are not zero" % self.name)
 
     def files(self, folder):
         self.build()
@@ -188,6 +204,8 @@
         run[RUN_SETTLE_TARGET:RUN_SETTLE_TARGET + 4] = self.settle_target
         run[RUN_SETTLE_FROM:RUN_SETTLE_FROM + 4] = self.settle_from
         run[RUN_SEGMENT_TABLE:RUN_SEGMENT_TABLE + len(table)] = table
+        run[RUN_HOLD_AT] = self.hold_at
+        run[RUN_HOLD_LENGTH] = self.hold_length
 
         expected = [word for outputs in self.expected for channel in outputs for word in channel]
         pairs = [model.pack_pair(valid, s0, s1) for valid, s0, s1 in self.stream.data]
@@ -694,8 +712,123 @@
     return [scene]
 
 
+# Scene ends of the marker run; the bench resets in a gap at MARKERS_END
+MARKERS_END = 16600
+MARKERS_AFTER_RESET_END = 7100
+
+
+def enable_segments(scene):
+    """Segments 1 to 4 enable channel 0 to 3, segments 5 to 8 disable them"""
+    for value in (1, 0):
+        for channel in range(4):
+            scene.segment(model.packet(channel, model.REG_ENABLE, [value]))
+
+
+def case_markers(rng):
+    """Marker counts where enables change in a gap, in single-slot gaps and across a reset"""
+    start = 1200
+    tones = [(13.0e6, 500), (36.0e6, 400), (57.0e6, 500), (74.0e6, 400)]
+    first = Scene("markers0", start, noise_tones(rng, MARKERS_END - start, tones, 250.0), MARKERS_END)
+
+    # every channel starts disabled, and the bench enables each on its own to time the enable
+    first.enabled = 0
+    plan = [(channel + 20, random_taps(rng, 3000), mhz(13.0 + 21 * channel), 0x300 * channel,
+             fixed((700, -400, 1300, 200)[channel])) for channel in range(4)]
+    first.segment(setup_channels(first, plan))
+    enable_segments(first)
+    first.enabled = 0xF
+
+    # after the reset channel 3 stays disabled until a gap
+    second = Scene("markers1", start, noise_tones(rng, MARKERS_AFTER_RESET_END - start, tones, 250.0),
+                   MARKERS_AFTER_RESET_END)
+    second.enabled = 0x7
+    second.segment(setup_channels(second, plan))
+    enable_segments(second)
+    second.enabled = 0xF
+    return [first, second, LossReplay("markers", rng)]
+
+
+def case_saturation(rng):
+    """A gap of more than 65535 slots; the bench holds the input at zero in its middle"""
+    start = 700
+    count = 4000
+
+    # The bench stalls the link from 100 edges after the data start to 700 edges after the hold.
+    # Less the 256 slots that fill the FIFOs, that leaves a gap about 20 slots longer than 65535.
+    hold = 654500
+    tones = [(17.0e6, 500), (41.0e6, 400), (61.0e6, 500)]
+    pairs = noise_tones(rng, count, tones, 250.0)
+    pairs[200:3400] = [(False, 0, 0)] * 3200
+    scene = Scene("saturation", start, pairs, start + 5600 + hold)
+    scene.hold_at = 3000
+    scene.hold_length = hold
+    scene.enabled = 0xF
+    plan = [(channel + 24, random_taps(rng, 3000), mhz(17.0 + 18 * channel), 0, fixed(300 * channel))
+            for channel in range(4)]
+    scene.segment(setup_channels(scene, plan))
+    return [scene]
+
+
+class LossReplay:
+    """Slot sequence and the loss model's words, for the bench to replay against its own copy of the rule"""
+
+    def __init__(self, name, rng):
+        self.name = name
+        self.runs = []
+
+        # every row of the specification's table, then random slots
+        self.add(20, 0xF)
+        self.add(1, 0xF, True)
+        self.add(10, 0xF)
+        self.add(300, 0xF, True)
+        self.add(5, 0xF)
+        self.add(65540, 0xF, True)
+        self.add(5, 0xF)
+        self.add(5, 0x7)
+        self.add(10, 0x7, True)
+        self.add(10, 0xF, True)
+        self.add(5, 0xD, True)
+        self.add(5, 0x9, True)
+        self.add(5, 0xB, True)
+        self.add(4, 0xB)
+        self.add(3, 0xF)
+        self.add(30, 0xF, True)
+        self.add(12, 0xF, True, reset=True)
+        self.add(6, 0xF)
+        self.add(3, 0xF, True)
+        self.add(6, 0xF)
+        enabled = 0xF
+        for _ in range(400):
+            if rng.random() < 0.2:
+                enabled ^= 1 << rng.randrange(4)
+            self.add(rng.choice((1, 1, 2, 3, 8)), enabled, rng.random() < 0.5, reset=rng.random() < 0.02)
+
+    def add(self, count, enabled, dropped=False, reset=False):
+        self.runs.append((count, enabled, dropped, reset))
+
+    def files(self, folder):
+        slots = []
+        for count, enabled, dropped, reset in self.runs:
+            slots += [(enabled, dropped, reset and index == 0) for index in range(count)]
+        writes = model.loss_writes(slots)
+        events = [(reset << 31) | (dropped << 30) | (enabled << 24) | count
+                  for count, enabled, dropped, reset in self.runs]
+        words = []
+        for channel, channel_writes in enumerate(writes):
+            for k, word in channel_writes:
+                if word is None:
+                    words.append((channel << 30) | k)
+                else:
+                    words.append((channel << 30) | (1 << 29) | (word & 0xFFFF))
+        write(folder, self.name + ".events.hex", [len(events)] + events, 8)
+        write(folder, self.name + ".writes.hex", [len(words)] + words, 8)
+        markers = sum(word >> 29 & 1 for word in words)
+        print("case %-10s loss model: %d slots in %d runs, %d words, %d markers" % (
+            self.name, len(slots), len(events), len(words), markers), flush=True)
+
+
 CASES = (case_workload, case_agc, case_ready, case_tapsel, case_config, case_loss,
-         case_headers, case_reset, case_enable)
+         case_headers, case_reset, case_enable, case_markers, case_saturation)
 
 
 def main():
