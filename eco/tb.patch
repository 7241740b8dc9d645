--- a/tb/ddc_tb.sv
+++ b/tb/ddc_tb.sv
@@ -18,6 +18,7 @@
   localparam int RUN_SEGMENT_TABLE = 16;
   localparam int RUN_HOLD_AT       = 64;
   localparam int RUN_HOLD_LENGTH   = 65;
+  localparam int RUN_STALLED       = 66;
 
   localparam int MAX_PAIRS   = 16384;
   localparam int MAX_CFG     = 4096;
@@ -30,7 +31,7 @@
 
   localparam logic [15:0] MARKER_I  = 16'h8000;
   localparam int          COUNT_MAX = 65535;
-  localparam string CASE_FOLDER  = "tests/cases/";
+  localparam string CASE_FOLDER  = "build/eco/src/tests/cases/";
   localparam int MATCH_WORDS     = 4;
   localparam int ERROR_PRINTS    = 12;
   localparam int SETTLE_EDGES    = 500;
@@ -49,6 +50,10 @@
   localparam int LIMIT_ENABLE_LEAD = 300;
   localparam int LIMIT_ALONE_SLOTS = 50;
 
+  // Pair run: pair packets behind a full queue, and the reset in the first scene, as in tests/gen_cases.py
+  localparam int PAIRS_STALLED = 2;
+  localparam int PAIRS_CUT     = 1000;
+
   // Throttled link: ready in 8 of every 21 cycles, a little less than four channels need
   localparam int THROTTLE_PERIOD = 21;
   localparam int THROTTLE_READY  = 8;
@@ -126,6 +131,7 @@
   int    epoch          = 0;
 
   logic [31:0] cfg_queue [$];
+  int    cfg_edges [$];
   int    cfg_taken       = 0;
   int    cfg_stall_edges = 0;
   int    cfg_first_edge  = -1;
@@ -348,6 +354,7 @@
         // take configuration words
         if (cfg_valid && cfg_ready) begin
           void'(cfg_queue.pop_front());
+          cfg_edges.push_back(edge_index);
           cfg_taken++;
           cfg_last_edge = edge_index;
           if (cfg_first_edge < 0)
@@ -1289,18 +1296,60 @@
       fail($sformatf("saturation not exercised: the longest gap has %0d slots", longest_gap));
   endtask
 
-  initial begin
-    if (!$value$plusargs("test=%s", test_name))
-      test_name = "workload";
-    $display("bench: test %s, clock period %0.6f ns", test_name, period_ns);
+  // Pair packet p of the scene behind a full queue: its data words must wait for the stalled tuner
+  task automatic check_stalled(input int base, input int p);
+    int first;
+    int last;
+    int edges;
+    first = base + int'(run_mem[RUN_STALLED + 2 * p]);
+    last  = base + int'(run_mem[RUN_STALLED + 2 * p + 1]);
+    if (last <= first || last >= cfg_edges.size()) begin
+      fail($sformatf("stalled pair packet %0d not found in the setup", p));
+      return;
+    end
+    edges = cfg_edges[last] - cfg_edges[first];
+    $display("bench: pair packet %0d behind a full queue: %0d data words taken over %0d edges",
+             p, last - first + 1, edges + 1);
+    if (2 * edges < 3 * (last - first))
+      fail($sformatf("pair packet %0d did not wait for its stalled tuner", p));
+  endtask
+
+  task automatic test_pairs();
+    int base;
+
+    // pair packets behind a full queue in one tuner of each pair, next to single, top and
+    // broadcast writes; a write that reached the other pair, or missed a tuner, changes the words
+    base = cfg_edges.size();
+    start_scene("pairs0", 5);
+    for (int p = 0; p < PAIRS_STALLED; p++)
+      check_stalled(base, p);
+    wait_edge(data_start + PAIRS_CUT);
 
-    // Keep the reset released for a few edges first. Registers on gated clocks
-    // take their reset only from a falling reset net, and a synchronizer that
-    // starts at 0 would never fall.
-    repeat (5)
+    // cut a pair packet with a reset, its rest pending on the link
+    queue_segment(1);
+    wait_cfg_drained(100);
+    #1;
+    rst_n = 1'b0;
+    epoch++;
+    queue_segment(2);
+    check_scene();
+
+    // the rest holds pair headers that must not be taken; rejected pair headers in the setup
+    load_scene("pairs1");
+    clear_words();
+    queue_segment(0);
+    repeat (2)
       @(posedge clk);
+    #1;
+    rst_n = 1'b1;
+    wait_cfg_drained(data_start);
+    if (edge_index > data_start - SETTLE_EDGES)
+      fail($sformatf("setup took until edge %0d, the data starts at %0d", edge_index, data_start));
+    finish_scene();
+  endtask
 
-    case (test_name)
+  task automatic run_test(input string name);
+    case (name)
       "workload": test_workload();
       "agc":      test_agc();
       "ready":    test_ready();
@@ -1312,8 +1361,53 @@
       "enable":   test_enable();
       "markers":  test_markers();
       "saturation": test_saturation();
-      default:    fail($sformatf("unknown test %s", test_name));
+      "pairs":    test_pairs();
+      default:    fail($sformatf("unknown test %s", name));
     endcase
+  endtask
+
+  // Settings of the bench back to their start values, for the next test of a run
+  task automatic restore_settings();
+    ready_mode = READY_HIGH;
+    check_timing = 1'b1;
+    expect_markers = 0;
+    cfg_gaps = 1'b0;
+    stall_from = 0;
+    stall_to = 0;
+    sparse_from = 0;
+    sparse_to = 0;
+    throttle_from = 0;
+    throttle_to = 0;
+    watchdog_limit = cycle_count + 40000;
+  endtask
+
+  initial begin
+    string tests [$];
+    int from;
+    if (!$value$plusargs("test=%s", test_name))
+      test_name = "workload";
+    $display("bench: test %s, clock period %0.6f ns", test_name, period_ns);
+
+    // Keep the reset released for a few edges first. Registers on gated clocks
+    // take their reset only from a falling reset net, and a synchronizer that
+    // starts at 0 would never fall.
+    repeat (5)
+      @(posedge clk);
+
+    // Run the tests of a list such as config+pairs in turn. Sign-off takes twelve runs at most.
+    from = 0;
+    for (int i = 0; i <= test_name.len(); i++)
+      if (i == test_name.len() || test_name[i] == "+") begin
+        tests.push_back(test_name.substr(from, i - 1));
+        from = i + 1;
+      end
+    foreach (tests[i]) begin
+      if (i > 0) begin
+        $display("bench: test %s", tests[i]);
+        restore_settings();
+      end
+      run_test(tests[i]);
+    end
 
     if (error_count == 0)
       $display("BENCH PASS");
