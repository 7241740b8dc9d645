// Houting-DDC top level

module ddc_top (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [23:0] adc_data,
  input  logic        adc_valid,
  output logic [31:0] out_data,
  output logic [1:0]  out_chan,
  output logic        out_valid,
  input  logic        out_ready,
  input  logic [31:0] cfg_data,
  input  logic        cfg_valid,
  output logic        cfg_ready,
  input  logic        scan_en,
  input  logic        test_mode,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out
);

  logic             rst_top_n;
  logic [23:0]      adc_data_pin_q;
  logic             adc_valid_pin_q;
  logic [3:0][23:0] smp_data;
  logic [3:0]       smp_valid;
  logic [3:0][19:0] tuner_iq_i;
  logic [3:0][19:0] tuner_iq_q;
  logic [3:0]       tuner_iq_valid;
  logic [3:0][15:0] tuner_pwr_data;
  logic [3:0]       tuner_pwr_valid;
  logic [3:0]       tuner_reg_ready;
  logic [3:0][1:0]  tuner_scan_out;
  logic [3:0][19:0] iq_i;
  logic [3:0][19:0] iq_q;
  logic [3:0]       iq_valid;
  logic [3:0][15:0] pwr_data;
  logic [3:0]       pwr_valid;
  logic [3:0]       reg_valid;
  logic [3:0][10:0] reg_addr;
  logic [3:0][31:0] reg_wdata;
  logic [3:0]       wr_mask;
  logic [10:0]      wr_addr;
  logic [31:0]      wr_data;
  logic [3:0]       wr_take;
  logic [3:0][15:0] agc_target;
  logic [3:0][3:0]  agc_step;
  logic [3:0]       gain_fixed;
  logic [3:0][15:0] gain_value;
  logic [3:0][12:0] gain;
  logic [3:0]       fifo_wr_en;
  logic [3:0][31:0] fifo_wr_data;
  logic [3:0]       fifo_full;
  logic [3:0]       fifo_nearly_full;
  logic [3:0]       head_valid;
  logic [3:0][31:0] head_data;
  logic [3:0]       pop;

  // Scan chains are stitched in the layout, so the ports stay open here
  assign scan_out = 8'h00;

  reset_sync #(.STAGES(2)) u_reset_sync (
    .clk       (clk),
    .rst_n_in  (rst_n),
    .test_mode (test_mode),
    .rst_n_out (rst_top_n)
  );

  sample_input u_sample_input (
    .clk             (clk),
    .rst_n           (rst_top_n),
    .adc_data        (adc_data),
    .adc_valid       (adc_valid),
    .adc_data_pin_q  (adc_data_pin_q),
    .adc_valid_pin_q (adc_valid_pin_q)
  );

  tuner_hub u_hub (
    .clk             (clk),
    .rst_n           (rst_top_n),
    .scan_en         (scan_en),
    .adc_data_pin_q  (adc_data_pin_q),
    .adc_valid_pin_q (adc_valid_pin_q),
    .smp_data_q      (smp_data),
    .smp_valid_q     (smp_valid),
    .tuner_iq_i      (tuner_iq_i),
    .tuner_iq_q      (tuner_iq_q),
    .tuner_iq_valid  (tuner_iq_valid),
    .tuner_pwr_data  (tuner_pwr_data),
    .tuner_pwr_valid (tuner_pwr_valid),
    .tuner_reg_ready (tuner_reg_ready),
    .iq_i_q          (iq_i),
    .iq_q_q          (iq_q),
    .iq_valid_q      (iq_valid),
    .pwr_data_q      (pwr_data),
    .pwr_valid_q     (pwr_valid),
    .wr_mask         (wr_mask),
    .wr_addr         (wr_addr),
    .wr_data         (wr_data),
    .wr_take         (wr_take),
    .reg_valid_q     (reg_valid),
    .reg_addr_q      (reg_addr),
    .reg_wdata_q     (reg_wdata)
  );

  ddc_tuner u_tuner0 (
    .clk       (clk),
    .rst_n     (rst_top_n),
    .smp_data  (smp_data[0]),
    .smp_valid (smp_valid[0]),
    .iq_i      (tuner_iq_i[0]),
    .iq_q      (tuner_iq_q[0]),
    .iq_valid  (tuner_iq_valid[0]),
    .pwr_data  (tuner_pwr_data[0]),
    .pwr_valid (tuner_pwr_valid[0]),
    .reg_valid (reg_valid[0]),
    .reg_addr  (reg_addr[0]),
    .reg_wdata (reg_wdata[0]),
    .reg_ready (tuner_reg_ready[0]),
    .scan_en   (scan_en),
    .test_mode (test_mode),
    .scan_in   (2'b00),
    .scan_out  (tuner_scan_out[0])
  );

  ddc_tuner u_tuner1 (
    .clk       (clk),
    .rst_n     (rst_top_n),
    .smp_data  (smp_data[1]),
    .smp_valid (smp_valid[1]),
    .iq_i      (tuner_iq_i[1]),
    .iq_q      (tuner_iq_q[1]),
    .iq_valid  (tuner_iq_valid[1]),
    .pwr_data  (tuner_pwr_data[1]),
    .pwr_valid (tuner_pwr_valid[1]),
    .reg_valid (reg_valid[1]),
    .reg_addr  (reg_addr[1]),
    .reg_wdata (reg_wdata[1]),
    .reg_ready (tuner_reg_ready[1]),
    .scan_en   (scan_en),
    .test_mode (test_mode),
    .scan_in   (2'b00),
    .scan_out  (tuner_scan_out[1])
  );

  ddc_tuner u_tuner2 (
    .clk       (clk),
    .rst_n     (rst_top_n),
    .smp_data  (smp_data[2]),
    .smp_valid (smp_valid[2]),
    .iq_i      (tuner_iq_i[2]),
    .iq_q      (tuner_iq_q[2]),
    .iq_valid  (tuner_iq_valid[2]),
    .pwr_data  (tuner_pwr_data[2]),
    .pwr_valid (tuner_pwr_valid[2]),
    .reg_valid (reg_valid[2]),
    .reg_addr  (reg_addr[2]),
    .reg_wdata (reg_wdata[2]),
    .reg_ready (tuner_reg_ready[2]),
    .scan_en   (scan_en),
    .test_mode (test_mode),
    .scan_in   (2'b00),
    .scan_out  (tuner_scan_out[2])
  );

  ddc_tuner u_tuner3 (
    .clk       (clk),
    .rst_n     (rst_top_n),
    .smp_data  (smp_data[3]),
    .smp_valid (smp_valid[3]),
    .iq_i      (tuner_iq_i[3]),
    .iq_q      (tuner_iq_q[3]),
    .iq_valid  (tuner_iq_valid[3]),
    .pwr_data  (tuner_pwr_data[3]),
    .pwr_valid (tuner_pwr_valid[3]),
    .reg_valid (reg_valid[3]),
    .reg_addr  (reg_addr[3]),
    .reg_wdata (reg_wdata[3]),
    .reg_ready (tuner_reg_ready[3]),
    .scan_en   (scan_en),
    .test_mode (test_mode),
    .scan_in   (2'b00),
    .scan_out  (tuner_scan_out[3])
  );

  agc_loop u_agc0 (
    .clk        (clk),
    .rst_n      (rst_top_n),
    .scan_en    (scan_en),
    .pwr_data   (pwr_data[0]),
    .pwr_valid  (pwr_valid[0]),
    .agc_target (agc_target[0]),
    .agc_step   (agc_step[0]),
    .gain_fixed (gain_fixed[0]),
    .gain_value (gain_value[0]),
    .gain_q     (gain[0])
  );

  agc_loop u_agc1 (
    .clk        (clk),
    .rst_n      (rst_top_n),
    .scan_en    (scan_en),
    .pwr_data   (pwr_data[1]),
    .pwr_valid  (pwr_valid[1]),
    .agc_target (agc_target[1]),
    .agc_step   (agc_step[1]),
    .gain_fixed (gain_fixed[1]),
    .gain_value (gain_value[1]),
    .gain_q     (gain[1])
  );

  agc_loop u_agc2 (
    .clk        (clk),
    .rst_n      (rst_top_n),
    .scan_en    (scan_en),
    .pwr_data   (pwr_data[2]),
    .pwr_valid  (pwr_valid[2]),
    .agc_target (agc_target[2]),
    .agc_step   (agc_step[2]),
    .gain_fixed (gain_fixed[2]),
    .gain_value (gain_value[2]),
    .gain_q     (gain[2])
  );

  agc_loop u_agc3 (
    .clk        (clk),
    .rst_n      (rst_top_n),
    .scan_en    (scan_en),
    .pwr_data   (pwr_data[3]),
    .pwr_valid  (pwr_valid[3]),
    .agc_target (agc_target[3]),
    .agc_step   (agc_step[3]),
    .gain_fixed (gain_fixed[3]),
    .gain_value (gain_value[3]),
    .gain_q     (gain[3])
  );

  requantizer u_requant (
    .clk              (clk),
    .rst_n            (rst_top_n),
    .scan_en          (scan_en),
    .iq_i             (iq_i),
    .iq_q             (iq_q),
    .iq_valid         (iq_valid),
    .gain             (gain),
    .fifo_full        (fifo_full),
    .fifo_nearly_full (fifo_nearly_full),
    .wr_en_q          (fifo_wr_en),
    .wr_data          (fifo_wr_data)
  );

  channel_fifo u_fifo0 (
    .clk          (clk),
    .rst_n        (rst_top_n),
    .scan_en      (scan_en),
    .wr_en        (fifo_wr_en[0]),
    .wr_data      (fifo_wr_data[0]),
    .full         (fifo_full[0]),
    .nearly_full  (fifo_nearly_full[0]),
    .head_valid_q (head_valid[0]),
    .head_q       (head_data[0]),
    .pop          (pop[0])
  );

  channel_fifo u_fifo1 (
    .clk          (clk),
    .rst_n        (rst_top_n),
    .scan_en      (scan_en),
    .wr_en        (fifo_wr_en[1]),
    .wr_data      (fifo_wr_data[1]),
    .full         (fifo_full[1]),
    .nearly_full  (fifo_nearly_full[1]),
    .head_valid_q (head_valid[1]),
    .head_q       (head_data[1]),
    .pop          (pop[1])
  );

  channel_fifo u_fifo2 (
    .clk          (clk),
    .rst_n        (rst_top_n),
    .scan_en      (scan_en),
    .wr_en        (fifo_wr_en[2]),
    .wr_data      (fifo_wr_data[2]),
    .full         (fifo_full[2]),
    .nearly_full  (fifo_nearly_full[2]),
    .head_valid_q (head_valid[2]),
    .head_q       (head_data[2]),
    .pop          (pop[2])
  );

  channel_fifo u_fifo3 (
    .clk          (clk),
    .rst_n        (rst_top_n),
    .scan_en      (scan_en),
    .wr_en        (fifo_wr_en[3]),
    .wr_data      (fifo_wr_data[3]),
    .full         (fifo_full[3]),
    .nearly_full  (fifo_nearly_full[3]),
    .head_valid_q (head_valid[3]),
    .head_q       (head_data[3]),
    .pop          (pop[3])
  );

  output_framer u_framer (
    .clk        (clk),
    .rst_n      (rst_top_n),
    .scan_en    (scan_en),
    .head_valid (head_valid),
    .head_data  (head_data),
    .pop        (pop),
    .out_data   (out_data),
    .out_chan   (out_chan),
    .out_valid  (out_valid),
    .out_ready  (out_ready)
  );

  config_decoder u_decoder (
    .clk          (clk),
    .rst_n        (rst_top_n),
    .scan_en      (scan_en),
    .cfg_data     (cfg_data),
    .cfg_valid    (cfg_valid),
    .cfg_ready    (cfg_ready),
    .wr_mask_q    (wr_mask),
    .wr_addr_q    (wr_addr),
    .wr_data_q    (wr_data),
    .wr_take      (wr_take),
    .agc_target   (agc_target),
    .agc_step     (agc_step),
    .gain_fixed   (gain_fixed),
    .gain_value   (gain_value)
  );

endmodule
