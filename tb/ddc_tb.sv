// Top-level testbench of ddc_top

`timescale 1ns/1ps

module ddc_tb;

  // Case file layout, shared with tests/gen_cases.py
  localparam int RUN_WORDS         = 64;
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

  localparam int MAX_PAIRS   = 16384;
  localparam int MAX_CFG     = 4096;
  localparam int MAX_OUTPUTS = 2048;
  localparam int MAX_ALTS    = 3;
  localparam int MAX_SLOTS   = 2048;
  localparam int MAX_GAPS    = 64;

  localparam logic [31:0] MARKER = 32'h8000_8000;
  localparam int MATCH_WORDS     = 4;
  localparam int ERROR_PRINTS    = 12;
  localparam int SETTLE_EDGES    = 500;
  localparam int SETTLE_WINDOW   = 160;

  // Set selects of the tap set run, as in tests/gen_cases.py
  localparam int TAPSEL_TRIALS  = 20;
  localparam int TAPSEL_SPACING = 61;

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

  string scene_name   = "";
  int    data_start   = 32'h7fff_ffff;
  int    pair_count   = 0;
  int    end_edge     = 0;
  int    output_count = 0;
  int    alt_count    = 1;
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

  function automatic logic [31:0] expected(input int alt, input int chan, input int k);
    if (k < 0 || k >= output_count)
      return 32'hxxxx_xxxx;
    return expect_mem[(alt * 4 + chan) * output_count + k];
  endfunction

  // Load one scene
  task automatic load_scene(input string name);
    string base;
    base = {"tests/cases/", name};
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
    if (output_count == 0 || pair_count == 0 || pair_count > MAX_PAIRS || output_count > MAX_OUTPUTS
        || alt_count > MAX_ALTS || $isunknown(run_mem[RUN_OUTPUTS]))
      fail($sformatf("case %s could not be read", name));
    $display("bench: scene %s, data from edge %0d, %0d pairs, %0d outputs per channel",
             name, data_start, pair_count, output_count);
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
    next = edge_index + 1;

    // pair n at the pins for edge n
    if (rst_n && next >= data_start && next < data_start + pair_count) begin
      adc_valid <= pair_mem[next - data_start][24];
      adc_data  <= pair_mem[next - data_start][23:0];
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
                                && !(next >= sparse_from && next < sparse_to && $urandom_range(0, 99) >= 8);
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
      if (got_word[chan][j + i] == MARKER)
        length = i;
    if (length == 0 || k + length > output_count)
      return 1'b0;
    for (int i = 0; i < length; i++)
      if (got_word[chan][j + i] !== expected(alt, chan, k + i))
        return 1'b0;
    return 1'b1;
  endfunction

  function automatic int find_slot(input int alt, input int chan, input int j, input int k_from);
    for (int k = k_from; k < output_count; k++)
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
  // of one slot arrive.
  task automatic check_scene();
    int position [4];
    for (int chan = 0; chan < 4; chan++) begin
      int count;
      int first;
      int k;
      int middle_uses;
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

      // anchor on the first non-zero word
      first = 0;
      while (first < count && got_word[chan][first] == 32'h0)
        first++;
      if (first == count) begin
        fail($sformatf("channel %0d delivered only zeros", chan));
        continue;
      end
      if (got_word[chan][first] == MARKER) begin
        fail($sformatf("channel %0d starts with a loss marker", chan));
        continue;
      end
      k = find_slot(0, chan, first, 0);
      if (k < 0) begin
        fail($sformatf("channel %0d: word %0d (%h) matches no slot of the model",
                       chan, first, got_word[chan][first]));
        continue;
      end
      if (k < first) begin
        fail($sformatf("channel %0d: %0d zero words ahead of slot %0d", chan, first, k));
        continue;
      end
      for (int j = 0; j < first; j++)
        if (expected(0, chan, k - first + j) != 32'h0)
          fail($sformatf("channel %0d: zero word at slot %0d, model has %h",
                         chan, k - first + j, expected(0, chan, k - first + j)));
      first_k[chan] = k - first;
      for (int j = 0; j < first; j++)
        slot_edge[chan][k - first + j] = got_edge[chan][j];

      // walk the words in order
      word_slot[chan].delete();
      for (int j = 0; j < first; j++)
        word_slot[chan].push_back(k - first + j);
      for (int j = first; j < count; j++) begin
        logic [31:0] word;
        word = got_word[chan][j];
        word_slot[chan].push_back(word == MARKER ? -1 : k);
        if (word == MARKER) begin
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
        if (k >= output_count) begin
          fail($sformatf("channel %0d: more words than the model has", chan));
          break;
        end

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
      if (markers[chan] != markers[reference])
        fail($sformatf("channels %0d and %0d have %0d and %0d loss markers",
                       reference, chan, markers[reference], markers[chan]));
      for (int gap = 0; gap < MAX_GAPS && gap < markers[chan]; gap++)
        if (marker_k[chan][gap] != marker_k[reference][gap] || marker_next[chan][gap] != marker_next[reference][gap])
          fail($sformatf("channels %0d and %0d lose different slots (%0d..%0d against %0d..%0d)",
                         reference, chan, marker_k[reference][gap], marker_next[reference][gap] - 1,
                         marker_k[chan][gap], marker_next[chan][gap] - 1));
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
        if (got_edge[chan][j] >= from && got_edge[chan][j] < from + length && got_word[chan][j] != MARKER)
          count++;
      if (count < fewest)
        fewest = count;
    end
    if (fewest == 0) begin
      fail("no words in the measured window");
      return;
    end
    $display("FIGURE cycles_per_sample %0.4f", real'(length) / real'(fewest));
    $display("FIGURE cycles %0d", edge_index);
    if (real'(length) / real'(fewest) > 10.01)
      fail("throughput below four channels");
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
      default:    fail($sformatf("unknown test %s", test_name));
    endcase

    if (error_count == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %0d errors in test %s", error_count, test_name);
    $finish;
  end

endmodule
