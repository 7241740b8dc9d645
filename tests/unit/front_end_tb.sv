// Tuner front-end testbench

`timescale 1ns/1ps

module front_end_tb;

  localparam int MAX_PAIRS = 8192;
  localparam int NCO_LATENCY = 2;
  localparam int MIX_LATENCY = 3;
  localparam int HB1_LATENCY = 6;
  localparam int HB2_FIRST = 10;

  logic clk = 1'b0;
  logic rst_n = 1'b1;
  logic scan_en = 1'b0;

  always #4.8828125 clk = ~clk;

  // Stimulus acts as the input pin registers of the tuner
  logic [23:0] in_data;
  logic        in_valid;
  logic [31:0] freq;
  logic [15:0] phase_off;
  logic [3:0]  pair_phase;

  logic signed [15:0] lane0_cos;
  logic signed [15:0] lane0_sin_neg;
  logic signed [15:0] lane1_cos;
  logic signed [15:0] lane1_sin_neg;
  logic signed [17:0] mix0_i;
  logic signed [17:0] mix0_q;
  logic signed [17:0] mix1_i;
  logic signed [17:0] mix1_q;
  logic               mix_odd;
  logic               mix_last;
  logic signed [17:0] w_i;
  logic signed [17:0] w_q;
  logic               w_odd;
  logic               w_last;
  logic               v_valid;
  logic               v_last;
  logic signed [17:0] v_i;
  logic signed [17:0] v_q;

  tuner_nco u_nco (
    .clk           (clk),
    .rst_n         (rst_n),
    .advance       (in_valid),
    .freq          (freq),
    .phase_off     (phase_off),
    .lane0_cos     (lane0_cos),
    .lane0_sin_neg (lane0_sin_neg),
    .lane1_cos     (lane1_cos),
    .lane1_sin_neg (lane1_sin_neg)
  );

  tuner_mixer u_mixer (
    .clk           (clk),
    .rst_n         (rst_n),
    .in_data       (in_data),
    .in_valid      (in_valid),
    .in_odd        (pair_phase[0]),
    .in_last       (pair_phase == 4'd9),
    .lane0_cos     (lane0_cos),
    .lane0_sin_neg (lane0_sin_neg),
    .lane1_cos     (lane1_cos),
    .lane1_sin_neg (lane1_sin_neg),
    .lane0_i       (mix0_i),
    .lane0_q       (mix0_q),
    .lane1_i       (mix1_i),
    .lane1_q       (mix1_q),
    .out_odd       (mix_odd),
    .out_last      (mix_last)
  );

  halfband1 u_hb1 (
    .clk     (clk),
    .rst_n   (rst_n),
    .lane0_i (mix0_i),
    .lane0_q (mix0_q),
    .lane1_i (mix1_i),
    .lane1_q (mix1_q),
    .in_odd  (mix_odd),
    .in_last (mix_last),
    .w_i     (w_i),
    .w_q     (w_q),
    .w_odd   (w_odd),
    .w_last  (w_last)
  );

  halfband2 u_hb2 (
    .clk     (clk),
    .rst_n   (rst_n),
    .scan_en (scan_en),
    .w_i     (w_i),
    .w_q     (w_q),
    .w_odd   (w_odd),
    .w_last  (w_last),
    .v_valid (v_valid),
    .v_last  (v_last),
    .v_i     (v_i),
    .v_q     (v_q)
  );

  logic [72:0] stim_mem [MAX_PAIRS];
  logic [63:0] nco_mem [MAX_PAIRS];
  logic [71:0] mix_mem [MAX_PAIRS];
  logic [35:0] w_mem [MAX_PAIRS];
  logic [36:0] v_mem [MAX_PAIRS];
  logic [31:0] count_mem [2];

  int pairs;
  int outputs;
  int cycle;
  int errors;
  int checks;
  int v_seen;
  string vectors;

  task automatic expect_equal(string what, int index, logic [127:0] got, logic [127:0] want);
    checks++;
    if (got !== want) begin
      errors++;
      if (errors <= 20) begin
        $display("MISMATCH %s index %0d cycle %0d: got %h want %h", what, index, cycle, got, want);
      end
    end
  endtask

  // Load the vectors written by front_end_vectors.py
  initial begin
    if (!$value$plusargs("vectors=%s", vectors)) begin
      vectors = "build/unit-front/vectors";
    end
    $readmemh({vectors, "/count.hex"}, count_mem);
    pairs = int'(count_mem[0]);
    outputs = int'(count_mem[1]);
    if (pairs <= 0 || pairs > MAX_PAIRS) begin
      $fatal(1, "front_end_tb: no vectors in %s", vectors);
    end
    $readmemh({vectors, "/stim.hex"}, stim_mem);
    $readmemh({vectors, "/nco.hex"}, nco_mem);
    $readmemh({vectors, "/mix.hex"}, mix_mem);
    $readmemh({vectors, "/w.hex"}, w_mem);
    $readmemh({vectors, "/v.hex"}, v_mem);
    $display("front_end_tb: %0d pairs, %0d hb2 outputs from %s", pairs, outputs, vectors);
  end

  // Apply pair `cycle` after each falling edge and check the stages behind it
  initial begin
    in_data = '0;
    in_valid = 1'b0;
    freq = '0;
    phase_off = '0;
    pair_phase = '0;
    cycle = 0;
    errors = 0;
    checks = 0;
    v_seen = 0;

    // Assert the reset with a falling edge, as the asynchronous resets need
    #1 rst_n = 1'b0;
    repeat (3) @(negedge clk);
    rst_n = 1'b1;
    while (cycle < pairs + HB2_FIRST + 2) begin
      if (cycle < pairs) begin
        {in_valid, in_data, freq, phase_off} = stim_mem[cycle];
      end else begin
        {in_valid, in_data, freq, phase_off} = '0;
      end
      pair_phase = 4'(cycle % 10);

      if (cycle >= NCO_LATENCY && cycle - NCO_LATENCY < pairs) begin
        expect_equal("nco", cycle - NCO_LATENCY, {lane0_cos, lane0_sin_neg, lane1_cos, lane1_sin_neg},
                     nco_mem[cycle - NCO_LATENCY]);
      end
      if (cycle >= MIX_LATENCY && cycle - MIX_LATENCY < pairs) begin
        expect_equal("mixer", cycle - MIX_LATENCY, {mix0_i, mix0_q, mix1_i, mix1_q},
                     mix_mem[cycle - MIX_LATENCY]);
      end
      if (cycle >= HB1_LATENCY && cycle - HB1_LATENCY < pairs) begin
        expect_equal("hb1", cycle - HB1_LATENCY, {w_i, w_q}, w_mem[cycle - HB1_LATENCY]);
      end

      // One output every second cycle, in step with the pair phase
      expect_equal("v_valid", cycle, v_valid, cycle >= HB2_FIRST && cycle % 2 == 0);
      if (v_valid) begin
        if (v_seen < outputs) begin
          expect_equal("hb2", v_seen, {v_last, v_i, v_q}, v_mem[v_seen]);
        end
        v_seen++;
      end

      @(negedge clk);
      cycle++;
      if (cycle % 500 == 0) begin
        $display("front_end_tb: cycle %0d, %0d checks, %0d errors", cycle, checks, errors);
      end
    end

    if (v_seen < outputs) begin
      errors++;
      $display("MISMATCH hb2 gave %0d outputs, want %0d", v_seen, outputs);
    end
    $display("front_end_tb: %0d checks, %0d errors, %0d hb2 outputs", checks, errors, v_seen);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $error("front_end_tb: %0d mismatches", errors);
      $display("BENCH FAIL");
    end
    $finish;
  end

  // Stop a hung run
  initial begin
    #2ms;
    $fatal(1, "front_end_tb: watchdog");
  end

endmodule
