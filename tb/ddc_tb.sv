// Top-level testbench of ddc_top

`timescale 1ns/1ps

module ddc_tb;

  // Case file layout, shared with tests/gen_cases.py
  localparam int RUN_WORDS         = 72;
  localparam int RUN_DATA_START    = 0;
  localparam int RUN_PAIRS         = 1;
  localparam int RUN_END           = 2;
  localparam int RUN_OUTPUTS       = 3;
  localparam int RUN_ALTS          = 4;
  localparam int RUN_ENABLED       = 5;
  localparam int RUN_SEGMENTS      = 6;
  localparam int RUN_SETTLE_TARGET = 8;
  localparam int RUN_SETTLE_FROM   = 12;
  localparam int RUN_SEGMENT_TABLE = 16;
  localparam int RUN_HOLD_AT       = 64;
  localparam int RUN_HOLD_LENGTH   = 65;

  localparam int MAX_PAIRS   = 16384;
  localparam int MAX_CFG     = 4096;
  localparam int MAX_OUTPUTS = 2048;
  localparam int MAX_ALTS    = 3;
  localparam int MAX_SLOTS   = 2048;
  localparam int MAX_GAPS    = 64;
  localparam int MAX_EVENTS  = 8192;
  localparam int MAX_WRITES  = 32768;

  localparam logic [15:0] MARKER_I  = 16'h8000;
  localparam int          COUNT_MAX = 65535;
  localparam string CASE_FOLDER  = "tests/cases/";
  localparam int MATCH_WORDS     = 4;
  localparam int ERROR_PRINTS    = 12;
  localparam int SETTLE_EDGES    = 500;
  localparam int SETTLE_WINDOW   = 160;

  // Set selects of the tap set run, as in tests/gen_cases.py
  localparam int TAPSEL_TRIALS  = 20;
  localparam int TAPSEL_SPACING = 61;

  // Marker run: enables timed from edge 200, and the reset at MARKERS_END of tests/gen_cases.py
  localparam int CAL_EDGE           = 200;
  localparam int MARKERS_RESET_EDGE = 16600;

  // Limits scene of the AGC run: channels 1 to 3 join LIMIT_ENABLE_LEAD edges ahead of the data,
  // as in tests/gen_cases.py, after channel 0 has delivered alone for LIMIT_ALONE_SLOTS or more
  localparam int LIMIT_ENABLE_LEAD = 300;
  localparam int LIMIT_ALONE_SLOTS = 50;

  // Throttled link: ready in 8 of every 21 cycles, a little less than four channels need
  localparam int THROTTLE_PERIOD = 21;
  localparam int THROTTLE_READY  = 8;

  // Design ports
  logic        clk       = 1'b0;
  logic        rst_n     = 1'b1;
  logic [23:0] adc_data  = '0;
  logic        adc_valid = 1'b0;
  logic        out_ready = 1'b0;
  logic [31:0] cfg_data  = '0;
  logic        cfg_valid = 1'b0;
  logic [31:0] out_data;
  logic [1:0]  out_chan;
  logic        out_valid;
  logic        cfg_ready;
  logic [7:0]  scan_out;

  ddc_top dut (
    .clk       (clk),
    .rst_n     (rst_n),
    .adc_data  (adc_data),
    .adc_valid (adc_valid),
    .out_data  (out_data),
    .out_chan  (out_chan),
    .out_valid (out_valid),
    .out_ready (out_ready),
    .cfg_data  (cfg_data),
    .cfg_valid (cfg_valid),
    .cfg_ready (cfg_ready),
    .scan_en   (1'b0),
    .test_mode (1'b0),
    .scan_in   (8'h00),
    .scan_out  (scan_out)
  );

  // Clock
  real period_ns = 9.765625;

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 9.765625;
    forever begin
      #(period_ns / 2.0);
      clk = ~clk;
    end
  end

  // Case data
  logic [31:0] run_mem    [RUN_WORDS];
  logic [24:0] pair_mem   [MAX_PAIRS];
  logic [31:0] cfg_mem    [MAX_CFG];
  logic [31:0] expect_mem [MAX_ALTS * 4 * MAX_OUTPUTS];
  logic [31:0] event_mem  [MAX_EVENTS];
  logic [31:0] write_mem  [MAX_WRITES];

  string scene_name   = "";
  int    data_start   = 32'h7fff_ffff;
  int    pair_count   = 0;
  int    end_edge     = 0;
  int    output_count = 0;
  int    alt_count    = 1;
  int    hold_at      = 0;
  int    hold_length  = 0;
  int    slot_count   = 0;
  logic [3:0] enabled = '0;

  // Bench state
  string test_name      = "workload";
  int    edge_index     = -1;
  int    cycle_count    = 0;
  int    watchdog_limit = 40000;
  int    error_count    = 0;
  bit    reset_acted    = 1'b0;
  int    epoch          = 0;

  logic [31:0] cfg_queue [$];
  int    cfg_taken       = 0;
  int    cfg_stall_edges = 0;
  int    cfg_first_edge  = -1;
  bit    cfg_gaps        = 1'b0;

  typedef enum int {READY_HIGH, READY_RANDOM, READY_STALL} ready_mode_t;
  ready_mode_t ready_mode = READY_HIGH;
  int    stall_from  = 0;
  int    stall_to    = 0;
  int    sparse_from = 0;
  int    sparse_to   = 0;
  int    throttle_from = 0;
  int    throttle_to   = 0;
  int    cfg_last_edge = -1;
  int    finish_edge   = 0;

  logic [31:0] got_word [4][$];
  int          got_edge [4][$];
  int          transfers = 0;

  bit          hold_pending = 1'b0;
  logic [31:0] hold_data    = '0;
  logic [1:0]  hold_chan    = '0;

  // Results of the last epoch check, per channel
  int word_slot   [4][$];
  int first_k     [4];
  int last_k      [4];
  int markers     [4];
  int marker_k    [4][MAX_GAPS];
  int marker_next [4][MAX_GAPS];
  int slot_edge   [4][MAX_SLOTS];
  logic [31:0] slot_word [4][MAX_SLOTS];
  int expect_markers = 0;
  bit check_timing   = 1'b1;

  // Words of each channel in order: the slot of a sample, or -1 and the count of a marker
  int seen_slot  [4][$];
  int seen_count [4][$];

  // Enable writes of the scene, and the write that times each channel's enable
  int change_chan [$];
  bit change_on   [$];
  int change_edge [$];
  int cal_edge [4];
  int cal_slot [4];
  bit cal_valid [4] = '{default: 1'b0};

  // Loss model state and its words, in the encoding of seen_slot and seen_count
  bit loss_pending [4];
  int loss_count   [4];
  int loss_raw     [4];
  int predict_slot  [4][$];
  int predict_count [4][$];
  int predict_raw   [4][$];
  bit slot_dropped [];
  int longest_gap = 0;

  // Report a failure
  task automatic fail(input string message);
    error_count++;
    if (error_count <= ERROR_PRINTS)
      $display("BENCH FAIL %s (edge %0d, %0t)", message, edge_index, $time);
  endtask

  function automatic int log2_format(input longint unsigned value);
    int lead;
    longint unsigned fraction;
    if (value == 0)
      return 0;
    lead = 63;
    while (((value >> lead) & 1) == 0)
      lead--;
    if (lead >= 10)
      fraction = (value >> (lead - 10)) & 64'h3ff;
    else
      fraction = (value << (10 - lead)) & 64'h3ff;
    return 1024 * lead + int'(fraction);
  endfunction

  function automatic bit is_marker(input logic [31:0] word);
    return word[31:16] == MARKER_I;
  endfunction

  // Slot of the model for slot k; the input is held at zero from data index hold_at for hold_length pairs
  function automatic int model_slot(input int k);
    if (hold_length == 0 || 10 * k < data_start + hold_at)
      return k;
    if (10 * k < data_start + hold_at + hold_length)
      return (data_start + hold_at) / 10;
    return k - hold_length / 10;
  endfunction

  function automatic logic [31:0] expected(input int alt, input int chan, input int k);
    if (k < 0 || k >= slot_count)
      return 32'hxxxx_xxxx;
    return expect_mem[(alt * 4 + chan) * output_count + model_slot(k)];
  endfunction

  // Load one scene
  task automatic load_scene(input string name);
    string base;
    base = {CASE_FOLDER, name};
    foreach (run_mem[i])
      run_mem[i] = '0;
    $readmemh({base, ".run.hex"}, run_mem);
    $readmemh({base, ".pairs.hex"}, pair_mem);
    $readmemh({base, ".cfg.hex"}, cfg_mem);
    $readmemh({base, ".expect.hex"}, expect_mem);
    scene_name   = name;
    data_start   = int'(run_mem[RUN_DATA_START]);
    pair_count   = int'(run_mem[RUN_PAIRS]);
    end_edge     = int'(run_mem[RUN_END]);
    output_count = int'(run_mem[RUN_OUTPUTS]);
    alt_count    = int'(run_mem[RUN_ALTS]);
    enabled      = run_mem[RUN_ENABLED][3:0];
    hold_at      = int'(run_mem[RUN_HOLD_AT]);
    hold_length  = int'(run_mem[RUN_HOLD_LENGTH]);
    slot_count   = output_count + hold_length / 10;
    change_chan.delete();
    change_on.delete();
    change_edge.delete();
    if (output_count == 0 || pair_count == 0 || pair_count > MAX_PAIRS || output_count > MAX_OUTPUTS
        || alt_count > MAX_ALTS || $isunknown(run_mem[RUN_OUTPUTS]))
      fail($sformatf("case %s could not be read", name));
    $display("bench: scene %s, data from edge %0d, %0d pairs, %0d outputs per channel",
             name, data_start, pair_count, output_count);
    if (hold_length != 0)
      $display("bench: input held at zero for %0d edges from edge %0d", hold_length, data_start + hold_at);
  endtask

  // Queue one configuration segment
  task automatic queue_segment(input int segment);
    int start;
    int length;
    start  = int'(run_mem[RUN_SEGMENT_TABLE + 2 * segment]);
    length = int'(run_mem[RUN_SEGMENT_TABLE + 2 * segment + 1]);
    if (segment >= int'(run_mem[RUN_SEGMENTS]) || length == 0)
      fail($sformatf("segment %0d missing in %s", segment, scene_name));
    for (int i = 0; i < length; i++)
      cfg_queue.push_back(cfg_mem[start + i]);
  endtask

  task automatic wait_edge(input int target);
    while (edge_index < target)
      @(posedge clk);
  endtask

  task automatic wait_cfg_drained(input int limit);
    int waited;
    waited = 0;
    while (cfg_queue.size() != 0 && waited < limit) begin
      @(posedge clk);
      waited++;
    end
    if (cfg_queue.size() != 0)
      fail($sformatf("configuration link stuck with %0d words left", cfg_queue.size()));
  endtask

  // Reset low for the given number of clock periods, from just after a rising edge
  task automatic pulse_reset(input int periods);
    @(posedge clk);
    #1;
    rst_n = 1'b0;
    epoch++;
    repeat (periods)
      @(posedge clk);
    #1;
    rst_n = 1'b1;
  endtask

  task automatic clear_words();
    for (int chan = 0; chan < 4; chan++) begin
      got_word[chan].delete();
      got_edge[chan].delete();
    end
    transfers = 0;
  endtask

  // Edge count and port checks at every rising edge
  always @(posedge clk) begin
    cycle_count++;
    if (!rst_n) begin
      edge_index = -1;
      hold_pending = 1'b0;

      // outputs must be low once the reset has acted
      if (reset_acted) begin
        if (out_valid !== 1'b0)
          fail("out_valid not low in reset");
        if (cfg_ready !== 1'b0)
          fail("cfg_ready not low in reset");
      end
      reset_acted = 1'b1;
    end else begin
      edge_index++;
      if (reset_acted) begin
        if ($isunknown(out_valid) || $isunknown(cfg_ready))
          fail("out_valid or cfg_ready unknown");

        // held word must not change
        if (hold_pending && (out_valid !== 1'b1 || out_data !== hold_data || out_chan !== hold_chan))
          fail($sformatf("output word not held: %h ch %0d became %h ch %0d valid %b",
                         hold_data, hold_chan, out_data, out_chan, out_valid));
        hold_pending = out_valid && !out_ready;
        hold_data    = out_data;
        hold_chan    = out_chan;

        // take output words
        if (out_valid && out_ready) begin
          if ($isunknown(out_data) || $isunknown(out_chan))
            fail("output word unknown");
          else begin
            got_word[out_chan].push_back(out_data);
            got_edge[out_chan].push_back(edge_index);
          end
          transfers++;
        end

        // take configuration words
        if (cfg_valid && cfg_ready) begin
          void'(cfg_queue.pop_front());
          cfg_taken++;
          cfg_last_edge = edge_index;
          if (cfg_first_edge < 0)
            cfg_first_edge = edge_index;
        end
        if (cfg_valid && !cfg_ready)
          cfg_stall_edges++;
      end
    end

    if (cycle_count > watchdog_limit) begin
      $display("BENCH FAIL watchdog after %0d cycles in test %s", cycle_count, test_name);
      $finish;
    end
  end

  // Drive the inputs for the next edge between rising edges
  always @(negedge clk) begin
    int next;
    int index;
    next = edge_index + 1;

    // pair n at the pins for edge n, zero through the hold
    index = next - data_start;
    if (hold_length != 0 && index >= hold_at)
      index = index < hold_at + hold_length ? -1 : index - hold_length;
    if (rst_n && next >= data_start && index >= 0 && index < pair_count) begin
      adc_valid <= pair_mem[index][24];
      adc_data  <= pair_mem[index][23:0];
    end else begin
      adc_valid <= 1'b0;
      adc_data  <= '0;
    end

    // configuration words, with gaps when asked for
    if (cfg_queue.size() != 0 && !(cfg_gaps && $urandom_range(0, 3) == 0)) begin
      cfg_valid <= 1'b1;
      cfg_data  <= cfg_queue[0];
    end else begin
      cfg_valid <= 1'b0;
      cfg_data  <= '0;
    end

    case (ready_mode)
      READY_RANDOM: out_ready <= ($urandom_range(0, 99) < 55);
      READY_STALL:  out_ready <= !(next >= stall_from && next < stall_to)
                                && !(next >= sparse_from && next < sparse_to && $urandom_range(0, 99) >= 8)
                                && !(next >= throttle_from && next < throttle_to
                                     && next % THROTTLE_PERIOD >= THROTTLE_READY);
      default:      out_ready <= 1'b1;
    endcase
  end

  function automatic int slot_of_word(input int chan, input int j);
    if (j < 0 || j >= word_slot[chan].size())
      return -1;
    return word_slot[chan][j];
  endfunction

  // Match words of one channel against the expected words from k on
  function automatic bit words_match(input int alt, input int chan, input int j, input int k);
    int length;
    length = got_word[chan].size() - j;
    if (length > MATCH_WORDS)
      length = MATCH_WORDS;
    for (int i = 0; i < length; i++)
      if (is_marker(got_word[chan][j + i]))
        length = i;
    if (length == 0 || k + length > slot_count)
      return 1'b0;
    for (int i = 0; i < length; i++)
      if (got_word[chan][j + i] !== expected(alt, chan, k + i))
        return 1'b0;
    return 1'b1;
  endfunction

  function automatic int find_slot(input int alt, input int chan, input int j, input int k_from);
    for (int k = k_from; k < slot_count; k++)
      if (words_match(alt, chan, j, k))
        return k;
    return -1;
  endfunction

  // Check the words of the finished scene, channel by channel.
  //
  // The slot index k of a word is found from its content: words before the
  // data starts are zero, so the first non-zero word is matched against the
  // expected words, and each later word is the next slot. After a loss
  // marker the next slot is matched again. The slot of a word does not depend
  // on the output latency, which the specification leaves open, so the
  // channels' alignment is then checked from the edges at which their words
  // of one slot arrive. The marker counts are checked last, against the loss
  // model run on the slots that every channel delivered.
  task automatic check_words();
    int position [4];
    for (int chan = 0; chan < 4; chan++) begin
      int count;
      int first;
      int lead;
      int k;
      int middle_uses;
      seen_slot[chan].delete();
      seen_count[chan].delete();
      first_k[chan] = -1;
      last_k[chan] = -1;
      markers[chan] = 0;
      for (int gap = 0; gap < MAX_GAPS; gap++) begin
        marker_k[chan][gap] = -1;
        marker_next[chan][gap] = -1;
      end
      position[chan] = 0;
      middle_uses = 0;
      for (int s = 0; s < MAX_SLOTS; s++)
        slot_edge[chan][s] = -1;
      count = got_word[chan].size();

      if (!enabled[chan]) begin
        if (count != 0)
          fail($sformatf("disabled channel %0d delivered %0d words", chan, count));
        continue;
      end
      if (count == 0) begin
        fail($sformatf("channel %0d delivered no words", chan));
        continue;
      end

      // list the words for a closer look
      if ($test$plusargs("dump"))
        for (int j = 0; j < count; j++)
          $display("dump %0d %0d %h %0d", chan, j, got_word[chan][j], got_edge[chan][j]);

      // A channel first enabled in a gap starts with its marker, so only a
      // channel that the scene enables by a timed write may start with one.
      lead = 0;
      if (is_marker(got_word[chan][0]) && changes_of(chan) > 0) begin
        lead = 1;
        seen_slot[chan].push_back(-1);
        seen_count[chan].push_back(int'(got_word[chan][0][15:0]));
      end

      // anchor on the first non-zero word
      first = lead;
      while (first < count && got_word[chan][first] == 32'h0)
        first++;
      if (first == count) begin
        fail($sformatf("channel %0d delivered only zeros", chan));
        continue;
      end
      if (is_marker(got_word[chan][first])) begin
        fail($sformatf("channel %0d starts with a loss marker", chan));
        continue;
      end
      k = find_slot(0, chan, first, 0);
      if (k < 0) begin
        fail($sformatf("channel %0d: word %0d (%h) matches no slot of the model",
                       chan, first, got_word[chan][first]));
        continue;
      end
      if (k < first - lead) begin
        fail($sformatf("channel %0d: %0d zero words ahead of slot %0d", chan, first - lead, k));
        continue;
      end
      for (int j = lead; j < first; j++)
        if (expected(0, chan, k - first + j) != 32'h0)
          fail($sformatf("channel %0d: zero word at slot %0d, model has %h",
                         chan, k - first + j, expected(0, chan, k - first + j)));
      first_k[chan] = k - first + lead;
      for (int j = lead; j < first; j++) begin
        slot_edge[chan][k - first + j] = got_edge[chan][j];
        seen_slot[chan].push_back(k - first + j);
        seen_count[chan].push_back(0);
      end
      if (lead) begin
        marker_k[chan][0] = first_k[chan];
        marker_next[chan][0] = first_k[chan];
        markers[chan] = 1;
      end

      // walk the words in order
      word_slot[chan].delete();
      for (int j = 0; j < lead; j++)
        word_slot[chan].push_back(-1);
      for (int j = lead; j < first; j++)
        word_slot[chan].push_back(k - first + j);
      for (int j = first; j < count; j++) begin
        logic [31:0] word;
        word = got_word[chan][j];
        word_slot[chan].push_back(is_marker(word) ? -1 : k);
        if (is_marker(word)) begin
          seen_slot[chan].push_back(-1);
          seen_count[chan].push_back(int'(word[15:0]));
          if (markers[chan] < MAX_GAPS)
            marker_k[chan][markers[chan]] = k;
          if (j + 1 < count) begin
            int resume;
            resume = find_slot(alt_count == 1 ? 0 : position[chan] % 3, chan, j + 1, k + 1);
            if (resume < 0) begin
              fail($sformatf("channel %0d: no slot matches the words after the marker at slot %0d", chan, k));
              break;
            end
            if (markers[chan] < MAX_GAPS)
              marker_next[chan][markers[chan]] = resume;
            k = resume;
          end
          markers[chan]++;
          continue;
        end
        if (k >= slot_count) begin
          fail($sformatf("channel %0d: more words than the model has", chan));
          break;
        end
        seen_slot[chan].push_back(k);
        seen_count[chan].push_back(0);

        if (alt_count == 1) begin
          if (word !== expected(0, chan, k))
            fail($sformatf("channel %0d slot %0d: got %h, model %h", chan, k, word, expected(0, chan, k)));
        end else begin
          // tap set walk: even positions are the final sets of the trials, odd ones the middle sets
          int p;
          p = position[chan];
          if (word === expected(p % 3, chan, k)) begin
            if (p % 2 == 1) begin
              middle_uses++;
              if (middle_uses > 1)
                fail($sformatf("channel %0d slot %0d: middle set of a trial used twice", chan, k));
            end
          end else if (p % 2 == 0 && p + 1 <= 2 * TAPSEL_TRIALS && word === expected((p + 1) % 3, chan, k)) begin
            position[chan] = p + 1;
            middle_uses = 1;
          end else if (p + 2 - p % 2 <= 2 * TAPSEL_TRIALS && word === expected((p + 2 - p % 2) % 3, chan, k)) begin
            position[chan] = p + 2 - p % 2;
          end else begin
            fail($sformatf("channel %0d slot %0d: %h matches no allowed tap set (position %0d: %h %h %h)",
                           chan, k, word, p, expected(0, chan, k), expected(1, chan, k), expected(2, chan, k)));
          end
        end
        if (k < MAX_SLOTS) begin
          slot_edge[chan][k] = got_edge[chan][j];
          slot_word[chan][k] = word;
        end
        last_k[chan] = k;
        k++;
      end
      $display("bench: channel %0d: %0d words, slots %0d to %0d, %0d markers",
               chan, count, first_k[chan], last_k[chan], markers[chan]);

      if (alt_count > 1 && position[chan] != 2 * TAPSEL_TRIALS)
        fail($sformatf("channel %0d: tap set walk ended at position %0d of %0d",
                       chan, position[chan], 2 * TAPSEL_TRIALS));
      if (expect_markers >= 0 ? markers[chan] != expect_markers : markers[chan] == 0)
        fail($sformatf("channel %0d: %0d loss markers, expected %0d", chan, markers[chan], expect_markers));
    end

    check_channels();
    check_settling();
    check_markers();
  endtask

  // Run the checks in a process of their own. The simulator inlines a task
  // at every call, and a single copy of the checks keeps the build short.
  event check_start;
  bit   check_busy = 1'b0;

  always @(check_start) begin
    check_words();
    check_busy = 1'b0;
  end

  task automatic check_scene();
    check_busy = 1'b1;
    -> check_start;
    wait (!check_busy);
  endtask

  // Equal slots in every enabled channel, and words of a slot close together
  task automatic check_channels();
    int reference;
    int spread;
    int worst;
    reference = -1;
    for (int chan = 0; chan < 4; chan++) begin
      if (!enabled[chan] || last_k[chan] < 0)
        continue;
      if (reference < 0) begin
        reference = chan;
        continue;
      end
      if (last_k[chan] > last_k[reference] + 1 || last_k[chan] + 1 < last_k[reference])
        fail($sformatf("channels %0d and %0d end at slots %0d and %0d",
                       reference, chan, last_k[reference], last_k[chan]));
    end
    if (!check_timing)
      return;

    // one slot is 10 edges, so words of one slot arrive less than that apart
    worst = 0;
    for (int k = 0; k < MAX_SLOTS && k < output_count; k++) begin
      int low;
      int high;
      low = 32'h7fff_ffff;
      high = -1;
      for (int chan = 0; chan < 4; chan++) begin
        if (!enabled[chan] || slot_edge[chan][k] < 0)
          continue;
        if (slot_edge[chan][k] < low)
          low = slot_edge[chan][k];
        if (slot_edge[chan][k] > high)
          high = slot_edge[chan][k];
      end
      if (high >= 0) begin
        spread = high - low;
        if (spread > worst)
          worst = spread;
      end
    end
    $display("bench: words of one slot arrive at most %0d edges apart", worst);
    if (worst >= 10)
      fail($sformatf("channels out of step: words of one slot %0d edges apart", worst));
  endtask

  // AGC runs: the output power reaches the target and stays there
  task automatic check_settling();
    for (int chan = 0; chan < 4; chan++) begin
      int target;
      int from;
      int worst;
      int last;
      target = int'(run_mem[RUN_SETTLE_TARGET + chan]);
      from   = int'(run_mem[RUN_SETTLE_FROM + chan]);
      if (target == 0)
        continue;
      worst = 0;
      last = (data_start + pair_count) / 10 - 2;
      if (last > last_k[chan])
        last = last_k[chan];
      if (last - from < 40)
        fail($sformatf("channel %0d: too few settled slots to check", chan));
      for (int k = from; k <= last; k++) begin
        logic signed [15:0] i;
        logic signed [15:0] q;
        longint unsigned power;
        int error;
        if (k >= MAX_SLOTS || slot_edge[chan][k] < 0) begin
          fail($sformatf("channel %0d: slot %0d missing for the settling check", chan, k));
          break;
        end
        i = slot_word[chan][k][31:16];
        q = slot_word[chan][k][15:0];
        power = 256 * (longint'(i) * longint'(i) + longint'(q) * longint'(q));
        error = log2_format(power) - target;
        if (error < 0)
          error = -error;
        if (error > worst)
          worst = error;
      end
      $display("bench: channel %0d settles from slot %0d at target %0d, within %0d", chan, from, target, worst);
      if (worst > SETTLE_WINDOW)
        fail($sformatf("channel %0d: output power %0d off its target", chan, worst));
    end
  endtask

  // Loss model, as LossModel in model/ddc_model.py
  function automatic void loss_reset();
    for (int chan = 0; chan < 4; chan++) begin
      loss_pending[chan] = 1'b0;
      loss_count[chan] = 0;
      loss_raw[chan] = 0;
    end
  endfunction

  function automatic void clear_predictions();
    for (int chan = 0; chan < 4; chan++) begin
      predict_slot[chan].delete();
      predict_count[chan].delete();
      predict_raw[chan].delete();
    end
  endfunction

  function automatic void loss_slot(input int k, input logic [3:0] on, input bit dropped);
    for (int chan = 0; chan < 4; chan++) begin
      if (!on[chan])
        continue;
      if (dropped) begin
        loss_pending[chan] = 1'b1;
        if (loss_count[chan] < COUNT_MAX)
          loss_count[chan]++;
        loss_raw[chan]++;
        continue;
      end
      if (loss_pending[chan]) begin
        predict_slot[chan].push_back(-1);
        predict_count[chan].push_back(loss_count[chan]);
        predict_raw[chan].push_back(loss_raw[chan]);
        loss_pending[chan] = 1'b0;
        loss_count[chan] = 0;
        loss_raw[chan] = 0;
      end
      predict_slot[chan].push_back(k);
      predict_count[chan].push_back(0);
      predict_raw[chan].push_back(0);
    end
  endfunction

  // Replay the model's own slot sequence, so that this copy of the rule is held to the model
  task automatic check_loss_model(input string name);
    int events;
    int writes;
    int k;
    int index;
    int wrong;
    $readmemh({CASE_FOLDER, name, ".events.hex"}, event_mem);
    $readmemh({CASE_FOLDER, name, ".writes.hex"}, write_mem);
    if ($isunknown(event_mem[0]) || $isunknown(write_mem[0]) || event_mem[0] == 0
        || event_mem[0] >= MAX_EVENTS || write_mem[0] >= MAX_WRITES) begin
      fail($sformatf("loss model case %s could not be read", name));
      return;
    end
    events = int'(event_mem[0]);
    writes = int'(write_mem[0]);

    loss_reset();
    clear_predictions();
    k = 0;
    for (int e = 1; e <= events; e++) begin
      if (event_mem[e][31])
        loss_reset();
      for (int n = 0; n < int'(event_mem[e][23:0]); n++) begin
        loss_slot(k, event_mem[e][27:24], event_mem[e][30]);
        k++;
      end
    end

    index = 1;
    wrong = 0;
    for (int chan = 0; chan < 4; chan++)
      for (int i = 0; i < predict_slot[chan].size(); i++) begin
        logic [31:0] word;
        if (predict_slot[chan][i] < 0)
          word = {2'(chan), 1'b1, 29'(predict_count[chan][i])};
        else
          word = {2'(chan), 1'b0, 29'(predict_slot[chan][i])};
        if (index > writes || write_mem[index] !== word) begin
          wrong++;
          if (wrong <= 4)
            fail($sformatf("loss model word %0d: bench has %h, model %h", index, word, write_mem[index]));
        end
        index++;
      end
    if (index != writes + 1)
      fail($sformatf("loss model: bench wrote %0d words, model %0d", index - 1, writes));
    $display("bench: loss model replay of %s: %0d slots, %0d words, %0d differ", name, k, writes, wrong);
  endtask

  function automatic int changes_of(input int chan);
    int total;
    total = 0;
    foreach (change_chan[i])
      if (change_chan[i] == chan)
        total++;
    return total;
  endfunction

  // Slot of a timed enable write: writes taken a multiple of 10 edges apart land that many slots apart
  function automatic int change_slot(input int i);
    int chan;
    int distance;
    chan = change_chan[i];
    distance = change_edge[i] - cal_edge[chan];
    if (!cal_valid[chan] || cal_slot[chan] < 0 || distance % 10 != 0)
      return -1;
    return cal_slot[chan] + distance / 10;
  endfunction

  function automatic string entry_text(input int slot, input int count);
    if (slot < 0)
      return $sformatf("a marker counting %0d", count);
    return $sformatf("the sample of slot %0d", slot);
  endfunction

  function automatic string enable_text(input bit on);
    if (on)
      return "enabled";
    return "disabled";
  endfunction

  function automatic string gap_text(input bit in_gap);
    if (in_gap)
      return "in a gap";
    return "outside gaps";
  endfunction

  function automatic bit dropped_at(input int k);
    return k >= 0 && k < slot_dropped.size() && slot_dropped[k];
  endfunction

  // Markers and counts against the loss model, run on the slots that the channels delivered.
  //
  // A channel is enabled from its first sample and as its timed writes say. A
  // slot is dropped when no enabled channel delivered its sample, and must
  // then be missing in every enabled channel. Words still on their way at the
  // end are left out: only slots up to the last that every channel enabled at
  // the end has delivered are compared.
  task automatic check_markers();
    int last;
    int horizon;
    int wrong;
    logic [3:0] on_mask [];
    logic [3:0] written [];
    logic [3:0] on_end;

    last = -1;
    for (int chan = 0; chan < 4; chan++) begin
      if (cal_valid[chan] && cal_slot[chan] < 0)
        cal_slot[chan] = first_k[chan];
      if (last_k[chan] > last)
        last = last_k[chan];
    end
    if (last < 0)
      return;
    on_mask = new[last + 1];
    written = new[last + 1];
    slot_dropped = new[last + 1];
    foreach (on_mask[s]) begin
      on_mask[s] = '0;
      written[s] = '0;
      slot_dropped[s] = 1'b0;
    end

    // enables and samples by slot
    on_end = '0;
    for (int chan = 0; chan < 4; chan++) begin
      int at [$];
      bit value [$];
      int next;
      bit state;
      for (int i = 0; i < seen_slot[chan].size(); i++)
        if (seen_slot[chan][i] >= 0 && seen_slot[chan][i] <= last)
          written[seen_slot[chan][i]][chan] = 1'b1;
      if (seen_slot[chan].size() != 0 && seen_slot[chan][0] >= 0) begin
        at.push_back(first_k[chan]);
        value.push_back(1'b1);
      end
      foreach (change_chan[i])
        if (change_chan[i] == chan) begin
          if (change_slot(i) < 0 || (at.size() != 0 && change_slot(i) < at[at.size() - 1])) begin
            fail($sformatf("channel %0d: enable write at edge %0d has no slot", chan, change_edge[i]));
            continue;
          end
          at.push_back(change_slot(i));
          value.push_back(change_on[i]);
        end
      next = 0;
      state = 1'b0;
      for (int s = 0; s <= last; s++) begin
        while (next < at.size() && at[next] <= s) begin
          state = value[next];
          next++;
        end
        on_mask[s][chan] = state;
      end
      if (at.size() != 0)
        on_end[chan] = value[at.size() - 1];
    end

    horizon = last;
    for (int chan = 0; chan < 4; chan++)
      if (on_end[chan] && last_k[chan] >= 0 && last_k[chan] < horizon)
        horizon = last_k[chan];

    // run the model
    loss_reset();
    clear_predictions();
    wrong = 0;
    for (int s = 0; s <= horizon; s++) begin
      bit dropped;
      dropped = on_mask[s] != 0 && (written[s] & on_mask[s]) == 0;
      slot_dropped[s] = dropped;
      if ((written[s] & ~on_mask[s]) != 0 || (!dropped && (written[s] & on_mask[s]) != on_mask[s])) begin
        wrong++;
        if (wrong <= 4)
          fail($sformatf("slot %0d: samples in channels %b, enabled %b", s, written[s], on_mask[s]));
      end
      loss_slot(s, on_mask[s], dropped);
    end

    // compare word by word
    longest_gap = 0;
    for (int chan = 0; chan < 4; chan++) begin
      int length;
      int shown;
      int largest;
      length = 0;
      for (int i = 0; i < seen_slot[chan].size(); i++)
        if (seen_slot[chan][i] >= 0 && seen_slot[chan][i] <= horizon)
          length = i + 1;
      if (length != predict_slot[chan].size())
        fail($sformatf("channel %0d: %0d words up to slot %0d, the loss model writes %0d",
                       chan, length, horizon, predict_slot[chan].size()));
      shown = 0;
      largest = 0;
      for (int i = 0; i < length && i < predict_slot[chan].size(); i++) begin
        if (seen_slot[chan][i] != predict_slot[chan][i] || seen_count[chan][i] != predict_count[chan][i]) begin
          fail($sformatf("channel %0d word %0d: %s, the loss model has %s", chan, i,
                         entry_text(seen_slot[chan][i], seen_count[chan][i]),
                         entry_text(predict_slot[chan][i], predict_count[chan][i])));
          break;
        end
        if (seen_slot[chan][i] >= 0)
          continue;
        if (predict_raw[chan][i] > longest_gap)
          longest_gap = predict_raw[chan][i];
        if (seen_count[chan][i] > largest)
          largest = seen_count[chan][i];
        shown++;
        if (shown <= 6)
          $display("bench: channel %0d: marker ahead of slot %0d counts %0d, model %0d",
                   chan, i + 1 < length ? seen_slot[chan][i + 1] : -1, seen_count[chan][i], predict_count[chan][i]);
      end
      if (shown != 0)
        $display("bench: channel %0d: %0d markers up to slot %0d, largest count %0d", chan, shown, horizon, largest);
    end
  endtask

  // Timed enable writes: each takes one packet with the link idle
  task automatic time_enable(input int chan, input int at);
    wait_edge(at);
    queue_segment(1 + chan);
    wait_cfg_drained(100);
    cal_edge[chan] = cfg_last_edge;
    cal_slot[chan] = -1;
    cal_valid[chan] = 1'b1;
    $display("bench: channel %0d enabled by the word taken at edge %0d", chan, cfg_last_edge);
  endtask

  task automatic write_enable(input int chan, input bit on, input int at);
    wait_edge(at);
    queue_segment(on ? 1 + chan : 5 + chan);
    wait_cfg_drained(100);
    change_chan.push_back(chan);
    change_on.push_back(on);
    change_edge.push_back(cfg_last_edge);
    $display("bench: channel %0d %s by the word taken at edge %0d", chan, enable_text(on), cfg_last_edge);
    if (!cal_valid[chan] || (cfg_last_edge - cal_edge[chan]) % 10 != 0)
      fail($sformatf("channel %0d: enable write at edge %0d out of step with edge %0d",
                     chan, cfg_last_edge, cal_edge[chan]));
  endtask

  // The row of the specification that a timed write stands for, by the slot it lands in
  task automatic expect_row(input string row, input int i, input bit in_gap);
    int slot;
    slot = change_slot(i);
    $display("bench: %s: channel %0d %s at slot %0d, %s", row, change_chan[i],
             enable_text(change_on[i]), slot, gap_text(dropped_at(slot)));
    if (slot < 0 || dropped_at(slot) != in_gap)
      fail($sformatf("%s not exercised: the write landed %s", row, gap_text(!in_gap)));
  endtask

  function automatic int markers_counting(input int chan, input int count);
    int total;
    total = 0;
    for (int i = 0; i < seen_slot[chan].size(); i++)
      if (seen_slot[chan][i] < 0 && seen_count[chan][i] == count)
        total++;
    return total;
  endfunction

  // Reset, setup and wait for the data
  task automatic start_scene(input string name, input int reset_periods);
    load_scene(name);
    clear_words();
    if (reset_periods > 0)
      pulse_reset(reset_periods);
    queue_segment(0);
    wait_cfg_drained(data_start);
    $display("bench: setup of %s taken by edge %0d (%0d words, %0d stalled edges)",
             name, edge_index, cfg_taken, cfg_stall_edges);
    if (edge_index > data_start - SETTLE_EDGES)
      fail($sformatf("setup took until edge %0d, the data starts at %0d", edge_index, data_start));
  endtask

  task automatic finish_scene();
    wait_edge(end_edge);
    finish_edge = edge_index;
    check_scene();
  endtask

  // Throughput over a window of whole slots
  task automatic cycles_per_sample(input int from, input int length);
    int fewest;
    fewest = 32'h7fff_ffff;
    for (int chan = 0; chan < 4; chan++) begin
      int count;
      count = 0;
      for (int j = 0; j < got_edge[chan].size(); j++)
        if (got_edge[chan][j] >= from && got_edge[chan][j] < from + length && !is_marker(got_word[chan][j]))
          count++;
      if (count < fewest)
        fewest = count;
    end
    if (fewest == 0) begin
      fail("no words in the measured window");
      return;
    end
    $display("FIGURE cycles_per_sample %0.4f", real'(length) / real'(fewest));
    $display("FIGURE cycles %0d", finish_edge);
    if (real'(length) / real'(fewest) > 10.01)
      fail("throughput below four channels");
  endtask

  // Channel 0 must have delivered alone for some slots before the others started
  task automatic check_lone_start(input int slots);
    int alone;
    alone = 0;
    if (got_word[0].size() != 0 && got_word[1].size() != 0)
      alone = (got_edge[1][0] - got_edge[0][0]) / 10;
    $display("bench: channel 0 delivered alone for %0d slots", alone);
    if (alone < slots)
      fail($sformatf("lone channel not exercised: channel 0 alone for %0d slots", alone));
  endtask

  // Tests
  task automatic test_workload();
    start_scene("workload", 5);
    finish_scene();
    cycles_per_sample(data_start + 300, 10000);
  endtask

  task automatic test_agc();
    start_scene("agc", 5);
    finish_scene();

    // FIR limits, with channel 0 alone until the others are enabled ahead of the data
    start_scene("agc_limits", 5);
    wait_edge(data_start - LIMIT_ENABLE_LEAD);
    queue_segment(1);
    wait_cfg_drained(100);
    $display("bench: channels 1 to 3 enabled by the word taken at edge %0d", cfg_last_edge);
    finish_scene();
    check_lone_start(LIMIT_ALONE_SLOTS);
  endtask

  task automatic test_ready();
    ready_mode = READY_RANDOM;
    check_timing = 1'b0;
    start_scene("ready", 5);
    finish_scene();
  endtask

  task automatic test_tapsel();
    start_scene("tapsel", 5);
    for (int trial = 0; trial < TAPSEL_TRIALS; trial++) begin
      wait_edge(data_start + 200 + trial * TAPSEL_SPACING);
      queue_segment(1 + trial);
    end
    finish_scene();
  endtask

  task automatic test_config();
    start_scene("config", 5);
    if (cfg_stall_edges < 100)
      fail($sformatf("setup stalled the link for %0d edges only", cfg_stall_edges));
    finish_scene();
  endtask

  task automatic test_loss();
    int stall_phase;
    expect_markers = -1;
    check_timing = 1'b0;
    start_scene("loss", 5);
    if (!$value$plusargs("stall_phase=%d", stall_phase))
      stall_phase = 0;
    stall_from = data_start + 200 + stall_phase;
    stall_to = stall_from + 2700;
    sparse_from = stall_to + 1500;
    sparse_to = sparse_from + 5000;
    ready_mode = READY_STALL;
    finish_scene();

    // words that each channel held through the stall before its first gap
    for (int chan = 0; chan < 4; chan++) begin
      int last_before;
      int held;
      if (!enabled[chan] || markers[chan] == 0)
        continue;
      last_before = -1;
      for (int j = 0; j < got_edge[chan].size(); j++)
        if (got_edge[chan][j] < stall_from)
          last_before = j;
      held = marker_k[chan][0] - slot_of_word(chan, last_before) - 1;
      $display("bench: channel %0d held %0d words through the stall", chan, held);
      if (held < 256 || held > 258)
        fail($sformatf("channel %0d held %0d words through the stall, its FIFO holds 256", chan, held));
    end
  endtask

  task automatic test_headers();
    cfg_gaps = 1'b1;
    start_scene("headers", 5);
    queue_segment(1);
    wait_edge(data_start + 300);
    queue_segment(2);
    wait_cfg_drained(2000);
    finish_scene();
  endtask

  task automatic test_reset();
    start_scene("reset0", 5);
    wait_edge(data_start + 300);

    // send the head of a packet and reset at once, the rest pending on the link
    queue_segment(1);
    wait_cfg_drained(100);
    #1;
    rst_n = 1'b0;
    epoch++;
    queue_segment(2);
    check_scene();
    if (epoch != 2)
      fail("first scene did not start from the first reset");

    // minimum reset in mid-traffic, with cfg_valid high throughout
    load_scene("reset1");
    clear_words();
    cfg_first_edge = -1;
    queue_segment(0);
    repeat (2)
      @(posedge clk);
    #1;
    rst_n = 1'b1;
    wait_cfg_drained(data_start);
    $display("bench: after the reset the first word was taken at edge %0d", cfg_first_edge);
    if (cfg_first_edge < 0 || cfg_first_edge > 5)
      fail($sformatf("first configuration word after the reset taken at edge %0d", cfg_first_edge));
    if (edge_index > data_start - SETTLE_EDGES)
      fail($sformatf("setup took until edge %0d, the data starts at %0d", edge_index, data_start));
    finish_scene();
  endtask

  task automatic test_enable();
    start_scene("enable", 5);
    wait_edge(data_start + 200);
    queue_segment(1);
    wait_cfg_drained(3000);
    $display("bench: channel 3 enabled behind the tap packet by edge %0d", edge_index);
    finish_scene();
  endtask

  task automatic test_markers();
    int stalled;
    expect_markers = -1;
    check_timing = 1'b0;
    check_loss_model("markers");
    start_scene("markers0", 5);
    for (int chan = 0; chan < 4; chan++)
      time_enable(chan, CAL_EDGE + 10 * chan);

    // gap A: enables change while it lasts and after it has ended
    ready_mode = READY_STALL;
    stall_from = 1700;
    stall_to = 5700;
    write_enable(3, 1'b0, 1600);
    write_enable(2, 1'b0, 4500);
    write_enable(1, 1'b0, 4700);
    write_enable(3, 1'b1, 4900);
    write_enable(2, 1'b1, 5200);
    write_enable(1, 1'b1, 6200);

    // fill the FIFOs, then throttle the link a little below the four channels for single-slot gaps
    stall_from = 8000;
    stall_to = 10600;
    throttle_from = 10600;
    throttle_to = 13600;
    wait_edge(13600);

    // reset in a long gap
    stall_from = 13600;
    stall_to = 32'h7fff_ffff;
    wait_edge(MARKERS_RESET_EDGE);
    #1;
    rst_n = 1'b0;
    epoch++;
    ready_mode = READY_HIGH;
    stalled = (MARKERS_RESET_EDGE - stall_from) / 10;
    $display("bench: reset after %0d slots of stall, with room for 256 words in each FIFO", stalled);
    if (stalled < 256 + 40)
      fail("reset during a gap not exercised: the stall is too short to drop slots");
    check_scene();
    expect_row("channel disabled outside a gap", 0, 1'b0);
    expect_row("channel disabled during a gap", 1, 1'b1);
    expect_row("channel disabled during a gap, enabled after it", 2, 1'b1);
    expect_row("channel enabled during a gap", 3, 1'b1);
    expect_row("channel with a marker pending enabled again during the gap", 4, 1'b1);
    expect_row("channel with a marker pending enabled again after the gap", 5, 1'b0);
    if (change_slot(5) >= 0) begin
      int ended;
      ended = 0;
      for (int k = change_slot(2); k < change_slot(5); k++)
        ended += !dropped_at(k);
      if (ended == 0)
        fail("the gap did not end while channel 1 was disabled");
    end
    for (int chan = 0; chan < 4; chan++) begin
      $display("bench: channel %0d: %0d markers count a single dropped slot", chan, markers_counting(chan, 1));
      if (markers_counting(chan, 1) == 0)
        fail($sformatf("channel %0d: no single dropped slot", chan));
    end

    // channel 3 stays disabled after the reset until a gap
    throttle_from = 0;
    throttle_to = 0;
    repeat (4)
      @(posedge clk);
    #1;
    rst_n = 1'b1;
    start_scene("markers1", 0);
    ready_mode = READY_STALL;
    stall_from = 1500;
    stall_to = 4900;
    write_enable(3, 1'b1, 4400);
    finish_scene();
    expect_row("channel enabled during a gap, first since the reset", 0, 1'b1);
    if (seen_slot[3].size() == 0 || seen_slot[3][0] >= 0)
      fail("channel 3 did not start with its marker");
  endtask

  task automatic test_saturation();
    expect_markers = 1;
    check_timing = 1'b0;
    start_scene("saturation", 5);
    watchdog_limit = cycle_count + end_edge + 20000;
    // stall from before the hold into the data after it, as tests/gen_cases.py plans the gap
    ready_mode = READY_STALL;
    stall_from = data_start + 100;
    stall_to = data_start + hold_at + hold_length + 700;
    finish_scene();
    $display("bench: longest gap %0d slots", longest_gap);
    if (longest_gap <= COUNT_MAX)
      fail($sformatf("saturation not exercised: the longest gap has %0d slots", longest_gap));
  endtask

  initial begin
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    $display("bench: test %s, clock period %0.6f ns", test_name, period_ns);

    // Keep the reset released for a few edges first. Registers on gated clocks
    // take their reset only from a falling reset net, and a synchronizer that
    // starts at 0 would never fall.
    repeat (5)
      @(posedge clk);

    case (test_name)
      "workload": test_workload();
      "agc":      test_agc();
      "ready":    test_ready();
      "tapsel":   test_tapsel();
      "config":   test_config();
      "loss":     test_loss();
      "headers":  test_headers();
      "reset":    test_reset();
      "enable":   test_enable();
      "markers":  test_markers();
      "saturation": test_saturation();
      default:    fail($sformatf("unknown test %s", test_name));
    endcase

    if (error_count == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %0d errors in test %s", error_count, test_name);
    $finish;
  end

endmodule
