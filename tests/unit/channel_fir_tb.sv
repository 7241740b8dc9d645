// Channel FIR unit testbench

`timescale 1ns/1ps

module channel_fir_tb;

  parameter int NTAPS = 32;
  parameter int OUTPUTS = 400;

  localparam int WORDS = NTAPS / 4;
  localparam int LATENCY = WORDS + 5;
  localparam int MAX_SAMPLES = 5 * OUTPUTS + 4000;

  logic clk = 1'b0;
  logic rst_n = 1'b1;

  always #4.8828125 clk = ~clk;

  // Design under test and its SRAM
  logic               v_valid = 1'b0;
  logic               v_last = 1'b0;
  logic signed [17:0] v_i = '0;
  logic signed [17:0] v_q = '0;
  logic [4:0]         set_sel = '0;
  logic               enable = 1'b0;
  logic               tap_wr_valid = 1'b0;
  logic [9:0]         tap_wr_addr = '0;
  logic [31:0]        tap_wr_data = '0;
  logic               tap_wr_ready;
  logic               ram_men;
  logic               ram_wen;
  logic               ram_ren;
  logic [9:0]         ram_addr;
  logic [31:0]        ram_wdata;
  logic [31:0]        ram_rdata;
  logic               u_valid;
  logic               u_en;
  logic signed [19:0] u_i;
  logic signed [19:0] u_q;

  channel_fir #(.NTAPS(NTAPS)) dut (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(1'b0),
    .v_valid(v_valid),
    .v_last(v_last),
    .v_i(v_i),
    .v_q(v_q),
    .set_sel(set_sel),
    .enable(enable),
    .tap_wr_valid(tap_wr_valid),
    .tap_wr_addr(tap_wr_addr),
    .tap_wr_data(tap_wr_data),
    .tap_wr_ready(tap_wr_ready),
    .ram_men(ram_men),
    .ram_wen(ram_wen),
    .ram_ren(ram_ren),
    .ram_addr(ram_addr),
    .ram_wdata(ram_wdata),
    .ram_rdata(ram_rdata),
    .u_valid(u_valid),
    .u_en(u_en),
    .u_i(u_i),
    .u_q(u_q)
  );

  tap_ram u_tap_ram (
    .clk(clk),
    .men(ram_men),
    .wen(ram_wen),
    .ren(ram_ren),
    .addr(ram_addr),
    .wdata(ram_wdata),
    .rdata(ram_rdata)
  );

  // Reference state
  logic [31:0] tap_model [1024];
  bit          word_loaded [1024];
  bit          set_locked [32];
  longint      hist_i [MAX_SAMPLES];
  longint      hist_q [MAX_SAMPLES];
  int          samples = 0;
  int          edge_count = 0;
  int          errors = 0;
  int          checked = 0;
  int          saturated = 0;
  int          skipped = 0;
  bit          loaded = 1'b0;
  int          written = 0;
  int          last_boundary = -1000;
  int          last_set = 0;
  int          cached_set = -1;
  int          cache_hits = 0;
  int          selected_rewrites = 0;
  bit          last_hit = 1'b0;
  bit          word_read [16];
  int          read_order [16];
  bit          order_shown = 1'b0;
  int          invalidations = 0;
  int          last_u_valid = -1;
  bit          write_due = 1'b0;
  bit          write_taken = 1'b0;
  logic [9:0]  write_due_addr;
  logic [31:0] write_due_data;

  typedef struct {
    int            edge_index;
    bit            known;
    logic          en;
    longint        u_i;
    longint        u_q;
  } expect_t;

  expect_t expected [$];

  function automatic longint sample_at(input int index, input bit lane_q);
    if (index < 0) begin
      return 0;
    end
    return lane_q ? hist_q[index] : hist_i[index];
  endfunction

  function automatic longint tap_at(input int set, input int t);
    logic [31:0] word;
    word = tap_model[32 * set + t / 2];
    if (t % 2 == 0) begin
      return longint'($signed(word[15:0]));
    end
    return longint'($signed(word[31:16]));
  endfunction

  function automatic longint channel_output(input int newest, input int set, input bit lane_q);
    longint acc;
    longint scaled;
    acc = 0;
    for (int t = 0; t < NTAPS / 2; t++) begin
      acc += tap_at(set, t) * (sample_at(newest - t, lane_q) + sample_at(newest - (NTAPS - 1 - t), lane_q));
    end
    scaled = (acc + 16384) >>> 15;
    if (scaled > 524287) begin
      return 524287;
    end
    if (scaled < -524288) begin
      return -524288;
    end
    return scaled;
  endfunction

  // Check the SRAM schedule, record samples and predict outputs
  always @(posedge clk) begin
    if (rst_n) begin
      automatic int since = edge_count - last_boundary;

      if (since >= 1 && since <= WORDS && last_hit) begin
        if (ram_ren) begin
          $display("FAIL: edge %0d read address %0d, while the tap cache holds set %0d",
                   edge_count, ram_addr, last_set);
          errors++;
        end
      end else if (since >= 1 && since <= WORDS) begin
        if (!(ram_men && ram_ren && !ram_wen && ram_addr[9:5] == 5'(last_set) && !ram_addr[4]
              && int'(ram_addr[3:0]) < WORDS && !word_read[ram_addr[3:0]])) begin
          $display("FAIL: edge %0d expected a read of a word of set %0d not yet read, saw men=%b ren=%b wen=%b addr=%0d",
                   edge_count, last_set, ram_men, ram_ren, ram_wen, ram_addr);
          errors++;
        end else begin
          word_read[ram_addr[3:0]] = 1'b1;
          read_order[since - 1] = int'(ram_addr[3:0]);
        end
      end else if (ram_ren) begin
        $display("FAIL: edge %0d read outside the read slots (addr %0d)", edge_count, ram_addr);
        errors++;
      end
      if (ram_men != (ram_ren | ram_wen)) begin
        $display("FAIL: edge %0d men=%b with ren=%b wen=%b", edge_count, ram_men, ram_ren, ram_wen);
        errors++;
      end
      if (write_due) begin
        if (!(ram_wen && ram_addr == write_due_addr && ram_wdata == write_due_data)) begin
          $display("FAIL: edge %0d expected write of %h to %0d", edge_count, write_due_data, write_due_addr);
          errors++;
        end
      end else if (ram_wen) begin
        $display("FAIL: edge %0d write that no request asked for", edge_count);
        errors++;
      end

      write_taken = tap_wr_valid && tap_wr_ready;
      write_due = tap_wr_valid && tap_wr_ready;
      write_due_addr = tap_wr_addr;
      write_due_data = tap_wr_data;
      if (tap_wr_valid && tap_wr_ready) begin
        tap_model[tap_wr_addr] = tap_wr_data;
        word_loaded[tap_wr_addr] = 1'b1;
        written++;
        if (int'(tap_wr_addr[9:5]) == cached_set) begin
          cached_set = -1;
          invalidations++;
        end
      end

      if (v_valid && v_last && dut.phase !== 3'd4) begin
        $display("FAIL: edge %0d v_last came with the sample count at %0d, not 4", edge_count, dut.phase);
        errors++;
      end
      if (v_valid) begin
        hist_i[samples] = longint'(v_i);
        hist_q[samples] = longint'(v_q);
        samples++;
      end
      if (v_valid && v_last) begin
        automatic expect_t item;
        item.known = 1'b1;
        for (int j = 0; j < WORDS; j++) begin
          if (!word_loaded[32 * set_sel + j]) begin
            item.known = 1'b0;
          end
        end
        if (!item.known && loaded) begin
          $display("FAIL: testbench selected set %0d before loading it", set_sel);
          errors++;
        end
        item.edge_index = edge_count;
        item.en = enable;
        item.u_i = channel_output(samples - 1, set_sel, 1'b0);
        item.u_q = channel_output(samples - 1, set_sel, 1'b1);
        expected.push_back(item);
        if (last_boundary >= 0 && !last_hit && !order_shown && loaded) begin
          $write("channel_fir_tb: SRAM read order");
          for (int j = 0; j < WORDS; j++) begin
            $write(" %0d", read_order[j]);
          end
          $display("");
          order_shown = 1'b1;
        end
        if (last_boundary >= 0 && !last_hit) begin
          for (int j = 0; j < WORDS; j++) begin
            if (!word_read[j]) begin
              $display("FAIL: edge %0d word %0d of set %0d was not read in its period", edge_count, j, last_set);
              errors++;
            end
          end
        end
        for (int j = 0; j < 16; j++) begin
          word_read[j] = 1'b0;
        end
        last_boundary = edge_count;
        last_set = set_sel;
        last_hit = cached_set == int'(set_sel);
        cached_set = int'(set_sel);
        if (last_hit) begin
          cache_hits++;
        end
      end

      if (u_valid) begin
        if (last_u_valid >= 0 && edge_count - last_u_valid != 10) begin
          $display("FAIL: u_valid %0d cycles after the previous one", edge_count - last_u_valid);
          errors++;
        end
        last_u_valid = edge_count;
        if (expected.size() == 0) begin
          $display("FAIL: edge %0d u_valid with no output due", edge_count);
          errors++;
        end else begin
          automatic expect_t item = expected.pop_front();
          if (edge_count - item.edge_index != LATENCY) begin
            $display("FAIL: output %0d cycles after its boundary, expected %0d", edge_count - item.edge_index, LATENCY);
            errors++;
          end
          if (u_en !== item.en) begin
            $display("FAIL: output %0d has en %b, expected %b", checked, u_en, item.en);
            errors++;
          end
          if (!item.known) begin
            skipped++;
          end else if (longint'(u_i) != item.u_i || longint'(u_q) != item.u_q) begin
            $display("FAIL: output %0d got %0d %0d en %b, expected %0d %0d en %b", checked, u_i, u_q, u_en,
                     item.u_i, item.u_q, item.en);
            errors++;
          end
          if (item.u_i == 524287 || item.u_i == -524288 || item.u_q == 524287 || item.u_q == -524288) begin
            saturated++;
          end
          checked++;
          if (checked % 100 == 0) begin
            $display("channel_fir_tb: %0d outputs checked, %0d tap words written", checked, written);
          end
        end
      end
      edge_count++;
    end
  end

  // Tap writes
  // Change the request between edges and learn of its acceptance from the monitor, so that both
  // simulators order the handshake alike
  task automatic write_word(input int address, input logic [31:0] data);
    @(negedge clk);
    tap_wr_valid = 1'b1;
    tap_wr_addr = 10'(address);
    tap_wr_data = data;
    do begin
      @(negedge clk);
    end while (!write_taken);
    tap_wr_valid = 1'b0;
  endtask

  function automatic logic [15:0] random_tap(input int style);
    case (style)
      0: return 16'h8000;
      1: return 16'h7FFF;
      2: return 16'($urandom_range(0, 1) ? 16'h8000 : 16'h7FFF);
      3: return 16'($urandom);
      default: return 16'($signed(12'($urandom)));
    endcase
  endfunction

  task automatic load_set(input int set, input int style);
    for (int j = 0; j < 32; j++) begin
      write_word(32 * set + j, {random_tap(style), random_tap(style)});
      if ($urandom_range(0, 3) == 0) begin
        repeat ($urandom_range(1, 4)) @(negedge clk);
      end
    end
  endtask

  // Sample stream: one sample every two cycles, v_last on every fifth. Inputs change between edges
  // so that both simulators order them alike against the gated clocks.
  int sample_style = 3;

  function automatic logic signed [17:0] random_sample();
    case (sample_style)
      0: return 18'sh1FFFF;
      1: return -18'sh20000;
      2: return $urandom_range(0, 1) ? 18'sh1FFFF : -18'sh20000;
      3: return 18'($urandom);
      4: return 18'($signed(6'($urandom)));
      default: return 18'($signed(14'($urandom)));
    endcase
  endfunction

  bit streaming = 1'b0;

  initial begin : sample_stream
    int count;
    count = 0;
    wait (streaming);
    forever begin
      @(negedge clk);
      v_valid = 1'b1;
      v_last = (count % 5) == 4;
      v_i = random_sample();
      v_q = random_sample();
      count++;
      @(negedge clk);
      v_valid = 1'b0;
      v_last = 1'b0;
      v_i = 18'($urandom);
      v_q = 18'($urandom);
      if (count % 25 == 0) begin
        sample_style = $urandom_range(0, 7);
      end
    end
  end

  // Select sets and enable at random cycles, boundary cycles included
  initial begin : select_sets
    wait (streaming);
    forever begin
      @(negedge clk);
      if ($urandom_range(0, 14) == 0) begin
        automatic int choice = $urandom_range(0, 31);
        if (!set_locked[choice] && word_loaded[32 * choice] && word_loaded[32 * choice + WORDS - 1]) begin
          set_sel = 5'(choice);
        end
      end
      if ($urandom_range(0, 20) == 0) begin
        enable = ~enable;
      end
    end
  end

  // Main sequence
  initial begin
    int seed;
    if ($value$plusargs("seed=%d", seed)) begin
      void'($urandom(seed));
    end
    for (int s = 0; s < 32; s++) begin
      set_locked[s] = 1'b1;
    end

    // Assert reset with an edge, which the gated registers need
    #1;
    rst_n = 1'b0;
    repeat (5) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;

    // Load sets in the free cycles: random, all most negative, all most positive, mixed. Outputs
    // before the first set is loaded read undefined SRAM words and are not compared.
    streaming = 1'b1;
    load_set(0, 3);
    load_set(1, 0);
    load_set(2, 1);
    load_set(31, 2);
    set_locked[0] = 1'b0;
    set_locked[1] = 1'b0;
    set_locked[2] = 1'b0;
    set_locked[31] = 1'b0;
    loaded = 1'b1;

    // Load other sets while streaming
    for (int round = 0; round < 12; round++) begin
      automatic int target = $urandom_range(3, 30);
      set_locked[target] = 1'b1;
      repeat (2) @(negedge clk);
      if (set_sel == 5'(target)) begin
        set_sel = 5'd0;
      end
      repeat (30) @(negedge clk);
      load_set(target, $urandom_range(0, 5));
      set_locked[target] = 1'b0;
    end

    // Rewrite the selected set while it is in use, so that the tap cache must follow the writes
    for (int round = 0; round < 4; round++) begin
      repeat (40) @(negedge clk);
      load_set(int'(set_sel), $urandom_range(0, 5));
      selected_rewrites++;
    end

    wait (checked >= OUTPUTS);
    repeat (20) @(posedge clk);
    if (expected.size() > 2) begin
      $display("FAIL: %0d outputs never came", expected.size());
      errors++;
    end
    $display("channel_fir_tb: NTAPS=%0d, %0d outputs checked (%0d saturated, %0d before the taps were loaded), %0d tap words written",
             NTAPS, checked, saturated, skipped, written);
    $display("channel_fir_tb: %0d periods took their taps from the cache, %0d rewrites of the selected set, %0d writes cleared the cache",
             cache_hits, selected_rewrites, invalidations);
    if (errors == 0 && checked >= OUTPUTS && saturated > 0 && saturated < checked / 2
        && cache_hits > 0 && selected_rewrites == 4 && invalidations > 0 && order_shown) begin
      $display("PASS: channel_fir_tb");
    end else begin
      $display("FAIL: channel_fir_tb, %0d errors", errors);
    end
    $finish;
  end

  // Watchdog
  initial begin
    #(10.0 * 12 * (OUTPUTS + 200) * 10);
    $display("FAIL: channel_fir_tb timed out with %0d outputs checked", checked);
    $finish;
  end

endmodule
