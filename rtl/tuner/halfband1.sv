// First halfband decimator

module halfband1 (
  input  logic               clk,
  input  logic               rst_n,
  input  logic signed [17:0] lane0_i,
  input  logic signed [17:0] lane0_q,
  input  logic signed [17:0] lane1_i,
  input  logic signed [17:0] lane1_q,
  input  logic               in_odd,
  input  logic               in_last,
  output logic signed [17:0] w_i,
  output logic signed [17:0] w_q,
  output logic               w_odd,
  output logic               w_last
);

  logic [1:0] tag_s1_q;
  logic [1:0] tag_s2_q;

  // Pass the decimation phase along the three stages
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tag_s1_q <= '0;
      tag_s2_q <= '0;
      w_odd    <= 1'b0;
      w_last   <= 1'b0;
    end else begin
      tag_s1_q <= {in_last, in_odd};
      tag_s2_q <= tag_s1_q;
      w_odd    <= tag_s2_q[0];
      w_last   <= tag_s2_q[1];
    end
  end

  logic signed [17:0] lane0_in [2];
  logic signed [17:0] lane1_in [2];
  logic signed [17:0] w_out [2];

  assign lane0_in[0] = lane0_i;
  assign lane0_in[1] = lane0_q;
  assign lane1_in[0] = lane1_i;
  assign lane1_in[1] = lane1_q;
  assign w_i = w_out[0];
  assign w_q = w_out[1];

  // One filter each for I and Q
  for (genvar part = 0; part < 2; part++) begin : g_part
    logic signed [17:0] line1_q [1:5];
    logic signed [17:0] line0_q [1:2];
    logic signed [18:0] sum05_q;
    logic signed [18:0] sum14_q;
    logic signed [18:0] sum23_q;
    logic signed [17:0] centre_q;
    logic signed [23:0] outer_d;
    logic signed [26:0] inner_d;
    logic signed [23:0] outer_q;
    logic signed [26:0] inner_q;
    /* verilator lint_off UNUSEDSIGNAL */
    logic signed [26:0] acc;
    /* verilator lint_on UNUSEDSIGNAL */
    logic signed [18:0] acc_shifted;

    // Hold five lane 1 and two lane 0 samples
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        for (int tap = 1; tap <= 5; tap++) begin
          line1_q[tap] <= '0;
        end
        line0_q[1] <= '0;
        line0_q[2] <= '0;
      end else begin
        line1_q[1] <= lane1_in[part];
        for (int tap = 2; tap <= 5; tap++) begin
          line1_q[tap] <= line1_q[tap-1];
        end
        line0_q[1] <= lane0_in[part];
        line0_q[2] <= line0_q[1];
      end
    end

    // Stage 1 folds the symmetric taps
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        sum05_q  <= '0;
        sum14_q  <= '0;
        sum23_q  <= '0;
        centre_q <= '0;
      end else begin
        sum05_q  <= 19'(lane1_in[part]) + 19'(line1_q[5]);
        sum14_q  <= 19'(line1_q[1]) + 19'(line1_q[4]);
        sum23_q  <= 19'(line1_q[2]) + 19'(line1_q[3]);
        centre_q <= line0_q[2];
      end
    end

    // Stage 2 applies 3, -16, 77 and 128 by shifts, with the rounding constant
    assign outer_d = 24'(sum05_q) + (24'(sum05_q) <<< 1) - (24'(sum14_q) <<< 4);
    assign inner_d = (27'(sum23_q) <<< 6) + (27'(sum23_q) <<< 3) + (27'(sum23_q) <<< 2) + 27'(sum23_q)
                   + (27'(centre_q) <<< 7) + 27'sd128;

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        outer_q <= '0;
        inner_q <= '0;
      end else begin
        outer_q <= outer_d;
        inner_q <= inner_d;
      end
    end

    // Stage 3 adds, scales by 1/256 and saturates
    assign acc = 27'(outer_q) + 27'(inner_q);
    assign acc_shifted = acc[26:8];

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        w_out[part] <= '0;
      end else if (acc_shifted > 19'sd131071) begin
        w_out[part] <= 18'sh1ffff;
      end else if (acc_shifted < -19'sd131072) begin
        w_out[part] <= 18'sh20000;
      end else begin
        w_out[part] <= acc_shifted[17:0];
      end
    end
  end

endmodule
