// Tuner NCO

module tuner_nco (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               advance,
  input  logic        [31:0] freq,
  input  logic        [15:0] phase_off,
  output logic signed [15:0] lane0_cos,
  output logic signed [15:0] lane0_sin_neg,
  output logic signed [15:0] lane1_cos,
  output logic signed [15:0] lane1_sin_neg
);

  `include "tuner_nco_table.svh"

  // Map an octant and table index to {cos, -sin}
  function automatic logic [31:0] fold(input logic [10:0] phase);
    logic [2:0]  octant;
    logic [7:0]  index;
    logic [29:0] entry;
    logic [15:0] sin_mag;
    logic [15:0] cos_mag;
    logic [15:0] cos_mag_sel;
    logic [15:0] sin_mag_sel;
    logic [15:0] cos_val;
    logic [15:0] sin_neg_val;
    octant      = phase[10:8];
    index       = octant[0] ? ~phase[7:0] : phase[7:0];
    entry       = NCO_TABLE[index];
    sin_mag     = {1'b0, entry[29:15]};
    cos_mag     = {1'b0, entry[14:0]};
    cos_mag_sel = (octant[0] ^ octant[1]) ? sin_mag : cos_mag;
    sin_mag_sel = (octant[0] ^ octant[1]) ? cos_mag : sin_mag;
    cos_val     = (octant[2] ^ octant[1]) ? -cos_mag_sel : cos_mag_sel;
    sin_neg_val = octant[2] ? sin_mag_sel : -sin_mag_sel;
    return {cos_val, sin_neg_val};
  endfunction

  logic [31:0] accum_q;
  logic [31:0] lane0_theta;
  // Only the table bits of the lane 1 sum are used
  /* verilator lint_off UNUSEDSIGNAL */
  logic [31:0] lane1_theta;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [10:0] lane0_phase_q;
  logic [10:0] lane1_phase_q;
  logic [31:0] lane0_fold;
  logic [31:0] lane1_fold;

  // Phase of both lanes for the pair in the input register
  assign lane0_theta = accum_q + {phase_off, 16'd0};
  assign lane1_theta = lane0_theta + freq;

  // Advance by two samples after a valid pair only
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      accum_q <= '0;
    end else if (advance) begin
      accum_q <= accum_q + {freq[30:0], 1'b0};
    end
  end

  // Keep the table address bits
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lane0_phase_q <= '0;
      lane1_phase_q <= '0;
    end else begin
      lane0_phase_q <= lane0_theta[31:21];
      lane1_phase_q <= lane1_theta[31:21];
    end
  end

  // Look up both lanes and register
  assign lane0_fold = fold(lane0_phase_q);
  assign lane1_fold = fold(lane1_phase_q);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lane0_cos     <= '0;
      lane0_sin_neg <= '0;
      lane1_cos     <= '0;
      lane1_sin_neg <= '0;
    end else begin
      lane0_cos     <= lane0_fold[31:16];
      lane0_sin_neg <= lane0_fold[15:0];
      lane1_cos     <= lane1_fold[31:16];
      lane1_sin_neg <= lane1_fold[15:0];
    end
  end

endmodule
