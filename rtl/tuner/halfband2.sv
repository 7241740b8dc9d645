// Second halfband decimator

module halfband2 (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,
  input  logic signed [17:0] w_i,
  input  logic signed [17:0] w_q,
  input  logic               w_odd,
  input  logic               w_last,
  output logic               v_valid,
  output logic               v_last,
  output logic signed [17:0] v_i,
  output logic signed [17:0] v_q
);

  logic gclk_odd;
  logic gclk_even;

  // Gate the lines and results, which load every second cycle
  clock_gate u_gate_odd (
    .clk         (clk),
    .enable      (w_odd),
    .test_enable (scan_en),
    .gclk        (gclk_odd)
  );

  clock_gate u_gate_even (
    .clk         (clk),
    .enable      (!w_odd),
    .test_enable (scan_en),
    .gclk        (gclk_even)
  );

  // Odd and even sample lines for I and Q
  logic signed [17:0] odd_i_q [1:9];
  logic signed [17:0] odd_q_q [0:9];
  logic signed [17:0] even_i_q [0:4];
  logic signed [17:0] even_q_q [0:4];

  always_ff @(posedge gclk_odd or negedge rst_n) begin
    if (!rst_n) begin
      for (int tap = 1; tap <= 9; tap++) begin
        odd_i_q[tap] <= '0;
      end
      for (int tap = 0; tap <= 9; tap++) begin
        odd_q_q[tap] <= '0;
      end
    end else begin
      odd_i_q[1] <= w_i;
      for (int tap = 2; tap <= 9; tap++) begin
        odd_i_q[tap] <= odd_i_q[tap-1];
      end
      odd_q_q[0] <= w_q;
      for (int tap = 1; tap <= 9; tap++) begin
        odd_q_q[tap] <= odd_q_q[tap-1];
      end
    end
  end

  always_ff @(posedge gclk_even or negedge rst_n) begin
    if (!rst_n) begin
      for (int tap = 0; tap <= 4; tap++) begin
        even_i_q[tap] <= '0;
        even_q_q[tap] <= '0;
      end
    end else begin
      even_i_q[0] <= w_i;
      even_q_q[0] <= w_q;
      for (int tap = 1; tap <= 4; tap++) begin
        even_i_q[tap] <= even_i_q[tap-1];
        even_q_q[tap] <= even_q_q[tap-1];
      end
    end
  end

  // Share one filter between I and Q. I is taken in the cycle of the odd input, which is still
  // at the input, and Q in the next cycle from the Q line, which holds one more sample.
  logic signed [17:0] window [0:9];
  logic signed [17:0] centre;

  always_comb begin
    window[0] = w_odd ? w_i : odd_q_q[0];
    for (int tap = 1; tap <= 9; tap++) begin
      window[tap] = w_odd ? odd_i_q[tap] : odd_q_q[tap];
    end
  end

  assign centre = w_odd ? even_i_q[4] : even_q_q[4];

  // Stage 1 folds the five symmetric pairs
  logic signed [18:0] pair_sum_q [0:4];
  logic signed [17:0] centre_q;
  logic               stage1_i_q;
  logic               stage1_q_q;
  logic               last1_q;
  logic               last2_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int pair = 0; pair <= 4; pair++) begin
        pair_sum_q[pair] <= '0;
      end
      centre_q   <= '0;
      stage1_i_q <= 1'b0;
      stage1_q_q <= 1'b0;
      last1_q    <= 1'b0;
      last2_q    <= 1'b0;
    end else begin
      for (int pair = 0; pair <= 4; pair++) begin
        pair_sum_q[pair] <= 19'(window[4-pair]) + 19'(window[5+pair]);
      end
      centre_q   <= centre;
      stage1_i_q <= w_odd;
      stage1_q_q <= stage1_i_q;
      last1_q    <= w_last;
      last2_q    <= last1_q;
    end
  end

  // Stage 2 applies 512, 319, -94, 44, -20 and 7 by shifts
  logic signed [29:0] term1;
  logic signed [29:0] term3;
  logic signed [29:0] term5;
  logic signed [29:0] term7;
  logic signed [29:0] term9;
  /* verilator lint_off UNUSEDSIGNAL */
  logic signed [29:0] acc;
  /* verilator lint_on UNUSEDSIGNAL */
  logic signed [19:0] acc_shifted;
  logic signed [17:0] result;

  assign term1 = (30'(pair_sum_q[0]) <<< 8) + (30'(pair_sum_q[0]) <<< 6) - 30'(pair_sum_q[0]);
  assign term3 = (30'(pair_sum_q[1]) <<< 6) + (30'(pair_sum_q[1]) <<< 5) - (30'(pair_sum_q[1]) <<< 1);
  assign term5 = (30'(pair_sum_q[2]) <<< 5) + (30'(pair_sum_q[2]) <<< 3) + (30'(pair_sum_q[2]) <<< 2);
  assign term7 = (30'(pair_sum_q[3]) <<< 4) + (30'(pair_sum_q[3]) <<< 2);
  assign term9 = (30'(pair_sum_q[4]) <<< 3) - 30'(pair_sum_q[4]);
  assign acc = (30'(centre_q) <<< 9) + term1 - term3 + term5 - term7 + term9 + 30'sd512;
  assign acc_shifted = acc[29:10];

  // Saturate to 18 bits
  always_comb begin
    if (acc_shifted > 20'sd131071) begin
      result = 18'sh1ffff;
    end else if (acc_shifted < -20'sd131072) begin
      result = 18'sh20000;
    end else begin
      result = acc_shifted[17:0];
    end
  end

  // I loads after its stage 2 cycle, Q one cycle later
  always_ff @(posedge gclk_even or negedge rst_n) begin
    if (!rst_n) begin
      v_i <= '0;
    end else begin
      v_i <= result;
    end
  end

  always_ff @(posedge gclk_odd or negedge rst_n) begin
    if (!rst_n) begin
      v_q <= '0;
    end else begin
      v_q <= result;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      v_valid <= 1'b0;
      v_last  <= 1'b0;
    end else begin
      v_valid <= stage1_q_q;
      v_last  <= stage1_q_q & last2_q;
    end
  end

endmodule
