// Two-lane complex mixer

module tuner_mixer (
  input  logic               clk,
  input  logic               rst_n,
  input  logic        [23:0] in_data,
  input  logic               in_valid,
  input  logic               in_odd,
  input  logic               in_last,
  input  logic signed [15:0] lane0_cos,
  input  logic signed [15:0] lane0_sin_neg,
  input  logic signed [15:0] lane1_cos,
  input  logic signed [15:0] lane1_sin_neg,
  output logic signed [17:0] lane0_i,
  output logic signed [17:0] lane0_q,
  output logic signed [17:0] lane1_i,
  output logic signed [17:0] lane1_q,
  output logic               out_odd,
  output logic               out_last
);

  logic [23:0] pair_delay_q;
  logic [1:0]  tag_delay_q;
  logic signed [11:0] lane0_x_q;
  logic signed [11:0] lane1_x_q;
  logic [1:0]  tag_q;

  // Zero an invalid pair and wait for the NCO
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pair_delay_q <= '0;
      tag_delay_q  <= '0;
    end else begin
      pair_delay_q <= in_valid ? in_data : 24'd0;
      tag_delay_q  <= {in_last, in_odd};
    end
  end

  // Stage 1 operands, in step with the NCO outputs
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lane0_x_q <= '0;
      lane1_x_q <= '0;
      tag_q     <= '0;
    end else begin
      lane0_x_q <= pair_delay_q[11:0];
      lane1_x_q <= pair_delay_q[23:12];
      tag_q     <= tag_delay_q;
    end
  end

  // Multiply and round half up at bit 9
  /* verilator lint_off UNUSEDSIGNAL */
  logic signed [27:0] lane0_i_prod;
  logic signed [27:0] lane0_q_prod;
  logic signed [27:0] lane1_i_prod;
  logic signed [27:0] lane1_q_prod;
  /* verilator lint_on UNUSEDSIGNAL */

  assign lane0_i_prod = lane0_x_q * lane0_cos + 28'sd256;
  assign lane0_q_prod = lane0_x_q * lane0_sin_neg + 28'sd256;
  assign lane1_i_prod = lane1_x_q * lane1_cos + 28'sd256;
  assign lane1_q_prod = lane1_x_q * lane1_sin_neg + 28'sd256;

  // Stage 2 outputs
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lane0_i  <= '0;
      lane0_q  <= '0;
      lane1_i  <= '0;
      lane1_q  <= '0;
      out_odd  <= 1'b0;
      out_last <= 1'b0;
    end else begin
      lane0_i  <= lane0_i_prod[26:9];
      lane0_q  <= lane0_q_prod[26:9];
      lane1_i  <= lane1_i_prod[26:9];
      lane1_q  <= lane1_q_prod[26:9];
      out_odd  <= tag_q[0];
      out_last <= tag_q[1];
    end
  end

endmodule
