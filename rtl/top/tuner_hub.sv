// Tuner hub registers

module tuner_hub (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,

  input  logic [23:0]      adc_data_pin_q,
  input  logic             adc_valid_pin_q,
  output logic [3:0][23:0] smp_data_q,
  output logic [3:0]       smp_valid_q,

  input  logic [3:0][19:0] tuner_iq_i,
  input  logic [3:0][19:0] tuner_iq_q,
  input  logic [3:0]       tuner_iq_valid,
  input  logic [3:0][15:0] tuner_pwr_data,
  input  logic [3:0]       tuner_pwr_valid,
  input  logic [3:0]       tuner_reg_ready,
  output logic [3:0][19:0] iq_i_q,
  output logic [3:0][19:0] iq_q_q,
  output logic [3:0]       iq_valid_q,
  output logic [3:0][15:0] pwr_data_q,
  output logic [3:0]       pwr_valid_q,

  input  logic [3:0]       wr_mask,
  input  logic [10:0]      wr_addr,
  input  logic [31:0]      wr_data,
  output logic [3:0]       wr_take,
  output logic [3:0]       reg_valid_q,
  output logic [3:0][10:0] reg_addr_q,
  output logic [3:0][31:0] reg_wdata_q
);

  logic [3:0] hub_rdy_q;
  logic       iq_clk;
  logic       pwr_clk;

  // Hand a word to each tuner that still needs it and showed room a cycle ago
  assign wr_take = wr_mask & hub_rdy_q;

  // Copy the sample bus once per tuner, drive the write ports and capture the valids
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      smp_data_q <= '0;
      smp_valid_q <= '0;
      hub_rdy_q <= '0;
      reg_valid_q <= '0;
      iq_valid_q <= '0;
      pwr_valid_q <= '0;
    end else begin
      smp_data_q <= {4{adc_data_pin_q}};
      smp_valid_q <= {4{adc_valid_pin_q}};
      hub_rdy_q <= tuner_reg_ready;
      reg_valid_q <= wr_take;
      iq_valid_q <= tuner_iq_valid;
      pwr_valid_q <= tuner_pwr_valid;
    end
  end

  // Load each tuner's write port only with the word that it takes
  // A tuner reads the address and data only while its valid is high.
  for (genvar tuner = 0; tuner < 4; tuner++) begin : g_write
    logic write_clk;

    clock_gate u_write_gate (
      .clk         (clk),
      .enable      (wr_take[tuner]),
      .test_enable (scan_en),
      .gclk        (write_clk)
    );

    always_ff @(posedge write_clk or negedge rst_n) begin
      if (!rst_n) begin
        reg_addr_q[tuner] <= '0;
        reg_wdata_q[tuner] <= '0;
      end else begin
        reg_addr_q[tuner] <= wr_addr;
        reg_wdata_q[tuner] <= wr_data;
      end
    end
  end

  // Capture samples and estimates once per output
  // The tuners deliver in the same cycle, so one gate serves all four. A disabled channel's register
  // may load as well, which is harmless because its valid stays low.
  clock_gate u_iq_gate (
    .clk         (clk),
    .enable      (|tuner_iq_valid),
    .test_enable (scan_en),
    .gclk        (iq_clk)
  );

  always_ff @(posedge iq_clk or negedge rst_n) begin
    if (!rst_n) begin
      iq_i_q <= '0;
      iq_q_q <= '0;
    end else begin
      iq_i_q <= tuner_iq_i;
      iq_q_q <= tuner_iq_q;
    end
  end

  clock_gate u_pwr_gate (
    .clk         (clk),
    .enable      (|tuner_pwr_valid),
    .test_enable (scan_en),
    .gclk        (pwr_clk)
  );

  always_ff @(posedge pwr_clk or negedge rst_n) begin
    if (!rst_n) begin
      pwr_data_q <= '0;
    end else begin
      pwr_data_q <= tuner_pwr_data;
    end
  end

endmodule
