// Tuner partition

module ddc_tuner #(
  parameter int NTAPS = 24
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [23:0] smp_data,
  input  logic        smp_valid,
  output logic [19:0] iq_i,
  output logic [19:0] iq_q,
  output logic        iq_valid,
  output logic [15:0] pwr_data,
  output logic        pwr_valid,
  input  logic        reg_valid,
  input  logic [10:0] reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ready,
  input  logic        scan_en,
  input  logic        test_mode,
  // Scan chains are stitched in the layout
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [1:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [1:0]  scan_out
);

  logic rst_tuner_n;

  // Re-time the released reset at the pin
  reset_sync #(.STAGES(1)) u_reset_sync (
    .clk       (clk),
    .rst_n_in  (rst_n),
    .test_mode (test_mode),
    .rst_n_out (rst_tuner_n)
  );

  // Input pin registers
  logic [23:0] smp_data_pin_q;
  logic        smp_valid_pin_q;
  logic        reg_valid_pin_q;
  logic [10:0] reg_addr_pin_q;
  logic [31:0] reg_wdata_pin_q;

  always_ff @(posedge clk or negedge rst_tuner_n) begin
    if (!rst_tuner_n) begin
      smp_data_pin_q  <= '0;
      smp_valid_pin_q <= 1'b0;
      reg_valid_pin_q <= 1'b0;
    end else begin
      smp_data_pin_q  <= smp_data;
      smp_valid_pin_q <= smp_valid;
      reg_valid_pin_q <= reg_valid;
    end
  end

  // Load the register word only with its valid, since the configuration reads it with no other
  logic gclk_reg;

  clock_gate u_gate_reg (
    .clk         (clk),
    .enable      (reg_valid),
    .test_enable (scan_en),
    .gclk        (gclk_reg)
  );

  always_ff @(posedge gclk_reg or negedge rst_tuner_n) begin
    if (!rst_tuner_n) begin
      reg_addr_pin_q  <= '0;
      reg_wdata_pin_q <= '0;
    end else begin
      reg_addr_pin_q  <= reg_addr;
      reg_wdata_pin_q <= reg_wdata;
    end
  end

  // Count the pair index modulo 10
  logic [3:0] pair_phase;

  always_ff @(posedge clk or negedge rst_tuner_n) begin
    if (!rst_tuner_n) begin
      pair_phase <= '0;
    end else if (pair_phase == 4'd9) begin
      pair_phase <= '0;
    end else begin
      pair_phase <= pair_phase + 4'd1;
    end
  end

  // Registers
  logic [31:0] freq;
  logic [15:0] phase_off;
  logic [4:0]  set_sel;
  logic [3:0]  avg_k;
  logic        enable;
  logic        tap_wr_valid;
  logic [9:0]  tap_wr_addr;
  logic [31:0] tap_wr_data;
  logic        tap_wr_ready;
  logic        config_ready;

  tuner_config u_config (
    .clk          (clk),
    .rst_n        (rst_tuner_n),
    .scan_en      (scan_en),
    .reg_valid    (reg_valid_pin_q),
    .reg_addr     (reg_addr_pin_q),
    .reg_wdata    (reg_wdata_pin_q),
    .freq         (freq),
    .phase_off    (phase_off),
    .set_sel      (set_sel),
    .avg_k        (avg_k),
    .enable       (enable),
    .tap_wr_valid (tap_wr_valid),
    .tap_wr_addr  (tap_wr_addr),
    .tap_wr_data  (tap_wr_data),
    .tap_wr_ready (tap_wr_ready),
    .ready        (config_ready)
  );

  // NCO and mixer
  logic signed [15:0] lane0_cos;
  logic signed [15:0] lane0_sin_neg;
  logic signed [15:0] lane1_cos;
  logic signed [15:0] lane1_sin_neg;

  tuner_nco u_nco (
    .clk           (clk),
    .rst_n         (rst_tuner_n),
    .advance       (smp_valid_pin_q),
    .freq          (freq),
    .phase_off     (phase_off),
    .lane0_cos     (lane0_cos),
    .lane0_sin_neg (lane0_sin_neg),
    .lane1_cos     (lane1_cos),
    .lane1_sin_neg (lane1_sin_neg)
  );

  logic signed [17:0] mix0_i;
  logic signed [17:0] mix0_q;
  logic signed [17:0] mix1_i;
  logic signed [17:0] mix1_q;
  logic               mix_odd;
  logic               mix_last;

  tuner_mixer u_mixer (
    .clk           (clk),
    .rst_n         (rst_tuner_n),
    .in_data       (smp_data_pin_q),
    .in_valid      (smp_valid_pin_q),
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

  // Halfband decimators
  logic signed [17:0] w_i;
  logic signed [17:0] w_q;
  logic               w_odd;
  logic               w_last;

  halfband1 u_hb1 (
    .clk     (clk),
    .rst_n   (rst_tuner_n),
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

  logic               v_valid;
  logic               v_last;
  logic signed [17:0] v_i;
  logic signed [17:0] v_q;

  halfband2 u_hb2 (
    .clk     (clk),
    .rst_n   (rst_tuner_n),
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

  // Channel FIR and its tap SRAM
  logic        u_valid;
  logic        u_en;
  logic signed [19:0] u_i;
  logic signed [19:0] u_q;
  logic        ram_men;
  logic        ram_wen;
  logic        ram_ren;
  logic [9:0]  ram_addr;
  logic [31:0] ram_wdata;
  logic [31:0] ram_rdata;

  channel_fir #(.NTAPS(NTAPS)) u_fir (
    .clk          (clk),
    .rst_n        (rst_tuner_n),
    .scan_en      (scan_en),
    .v_valid      (v_valid),
    .v_last       (v_last),
    .v_i          (v_i),
    .v_q          (v_q),
    .set_sel      (set_sel),
    .enable       (enable),
    .tap_wr_valid (tap_wr_valid),
    .tap_wr_addr  (tap_wr_addr),
    .tap_wr_data  (tap_wr_data),
    .tap_wr_ready (tap_wr_ready),
    .ram_men      (ram_men),
    .ram_wen      (ram_wen),
    .ram_ren      (ram_ren),
    .ram_addr     (ram_addr),
    .ram_wdata    (ram_wdata),
    .ram_rdata    (ram_rdata),
    .u_valid      (u_valid),
    .u_en         (u_en),
    .u_i          (u_i),
    .u_q          (u_q)
  );

  tap_ram u_tap_ram (
    .clk   (clk),
    .men   (ram_men),
    .wen   (ram_wen),
    .ren   (ram_ren),
    .addr  (ram_addr),
    .wdata (ram_wdata),
    .rdata (ram_rdata)
  );

  // Power estimate
  logic        est_valid;
  logic [15:0] est_data;

  power_estimator u_power (
    .clk       (clk),
    .rst_n     (rst_tuner_n),
    .scan_en   (scan_en),
    .u_valid   (u_valid),
    .u_en      (u_en),
    .u_i       (u_i),
    .u_q       (u_q),
    .avg_k     (avg_k),
    .est_valid (est_valid),
    .est_data  (est_data)
  );

  // Output pin registers, gated where they load once in 10 cycles
  logic        gclk_iq;
  logic        gclk_pwr;
  logic [19:0] iq_i_pin_q;
  logic [19:0] iq_q_pin_q;
  logic        iq_valid_pin_q;
  logic [15:0] pwr_data_pin_q;
  logic        pwr_valid_pin_q;
  logic        reg_ready_pin_q;

  clock_gate u_gate_iq (
    .clk         (clk),
    .enable      (u_valid),
    .test_enable (scan_en),
    .gclk        (gclk_iq)
  );

  clock_gate u_gate_pwr (
    .clk         (clk),
    .enable      (est_valid),
    .test_enable (scan_en),
    .gclk        (gclk_pwr)
  );

  always_ff @(posedge gclk_iq or negedge rst_tuner_n) begin
    if (!rst_tuner_n) begin
      iq_i_pin_q <= '0;
      iq_q_pin_q <= '0;
    end else begin
      iq_i_pin_q <= u_i;
      iq_q_pin_q <= u_q;
    end
  end

  always_ff @(posedge gclk_pwr or negedge rst_tuner_n) begin
    if (!rst_tuner_n) begin
      pwr_data_pin_q <= '0;
    end else begin
      pwr_data_pin_q <= est_data;
    end
  end

  always_ff @(posedge clk or negedge rst_tuner_n) begin
    if (!rst_tuner_n) begin
      iq_valid_pin_q  <= 1'b0;
      pwr_valid_pin_q <= 1'b0;
      reg_ready_pin_q <= 1'b0;
    end else begin
      iq_valid_pin_q  <= u_valid & u_en;
      pwr_valid_pin_q <= est_valid;
      reg_ready_pin_q <= config_ready;
    end
  end

  assign iq_i      = iq_i_pin_q;
  assign iq_q      = iq_q_pin_q;
  assign iq_valid  = iq_valid_pin_q;
  assign pwr_data  = pwr_data_pin_q;
  assign pwr_valid = pwr_valid_pin_q;
  assign reg_ready = reg_ready_pin_q;

  // Tie the scan outputs until the chains are stitched
  assign scan_out = 2'b00;

endmodule
