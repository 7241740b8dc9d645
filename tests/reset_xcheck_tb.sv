// Reset X-check testbench

`timescale 1ns/1ps

module reset_xcheck_tb;

`ifdef XCHECK_TOP
  localparam string LEVEL = "top";
  localparam int CHAINS = 8;
`else
  localparam string LEVEL = "tuner";
  localparam int CHAINS = 2;
`endif
  localparam real PERIOD_NS = 9.765625;
  localparam int RESET_CYCLES = 2;
  localparam int FIRST_CHECKED = 3;

  logic              clk = 1'b0;
  logic              rst_n = 1'b0;
  wire  [CHAINS-1:0] scan_out;

  // Device in functional mode with idle inputs
`ifdef XCHECK_TOP
  wire [31:0] out_data;
  wire [1:0]  out_chan;
  wire        out_valid;
  wire        cfg_ready;

  ddc_top dut (
    .clk       (clk),
    .rst_n     (rst_n),
    .adc_data  (24'd0),
    .adc_valid (1'b0),
    .out_data  (out_data),
    .out_chan  (out_chan),
    .out_valid (out_valid),
    .out_ready (1'b1),
    .cfg_data  (32'd0),
    .cfg_valid (1'b0),
    .cfg_ready (cfg_ready),
    .scan_en   (1'b0),
    .test_mode (1'b0),
    .scan_in   ('0),
    .scan_out  (scan_out)
  );
`else
  wire [19:0] iq_i;
  wire [19:0] iq_q;
  wire        iq_valid;
  wire [15:0] pwr_data;
  wire        pwr_valid;
  wire        reg_ready;

  ddc_tuner dut (
    .clk       (clk),
    .rst_n     (rst_n),
    .smp_data  (24'd0),
    .smp_valid (1'b0),
    .iq_i      (iq_i),
    .iq_q      (iq_q),
    .iq_valid  (iq_valid),
    .pwr_data  (pwr_data),
    .pwr_valid (pwr_valid),
    .reg_valid (1'b0),
    .reg_addr  (11'd0),
    .reg_wdata (32'd0),
    .reg_ready (reg_ready),
    .scan_en   (1'b0),
    .test_mode (1'b0),
    .scan_in   ('0),
    .scan_out  (scan_out)
  );
`endif

  always #(PERIOD_NS / 2.0) clk = ~clk;

  string first_name;
  int    first_cycle;
  int    unknown_samples;
  int    data_unknown;
  int    data_unknown_valid;

  // Note the first unknown control output
  task automatic check(string name, logic [31:0] value, int width, int cycle);
    string bits;
    if (!$isunknown(value))
      return;
    unknown_samples++;
    if (first_name == "") begin
      first_name = name;
      first_cycle = cycle;
      bits = "";
      for (int position = width - 1; position >= 0; position--)
        bits = {bits, $sformatf("%b", value[position])};
      $display("xcheck: %s is %s at cycle %0d after reset", name, bits, cycle);
    end
  endtask

  initial begin
    int cycles;
    bit check_scan_out;

    if (!$value$plusargs("cycles=%d", cycles))
      cycles = 400;
    check_scan_out = $test$plusargs("check_scan_out");
    first_name = "";
    unknown_samples = 0;
    data_unknown = 0;
    data_unknown_valid = 0;
    $display("xcheck: %s, reset low for %0d cycles, then %0d cycles with idle inputs", LEVEL, RESET_CYCLES,
             cycles);
`ifdef XCHECK_TOP
    $display("xcheck: out_data is not checked, and out_chan only while out_valid is high");
`else
    $display("xcheck: iq_i, iq_q and pwr_data are not checked, since they may be unknown while their valid is low");
`endif
    if (!check_scan_out)
      $display("xcheck: scan_out is the end of a chain here and is not checked");

    // Hold reset for its minimum length, then release it at a falling edge
    repeat (RESET_CYCLES) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;

    // Sample the outputs just before each rising edge
    for (int cycle = 1; cycle <= cycles; cycle++) begin
      @(posedge clk);
      #(PERIOD_NS - 1.0);
      if (cycle < FIRST_CHECKED)
        continue;
`ifdef XCHECK_TOP
      check("out_valid", out_valid, 1, cycle);
      check("cfg_ready", cfg_ready, 1, cycle);
      if (out_valid === 1'b1) begin
        check("out_chan", out_chan, 2, cycle);
        if ($isunknown(out_data))
          data_unknown_valid++;
      end
      if ($isunknown(out_data))
        data_unknown++;
`else
      check("iq_valid", iq_valid, 1, cycle);
      check("pwr_valid", pwr_valid, 1, cycle);
      check("reg_ready", reg_ready, 1, cycle);
      if ($isunknown({iq_i, iq_q}))
        data_unknown++;
      if ((iq_valid === 1'b1 && $isunknown({iq_i, iq_q})) || (pwr_valid === 1'b1 && $isunknown(pwr_data)))
        data_unknown_valid++;
`endif
      if (check_scan_out)
        check("scan_out", scan_out, CHAINS, cycle);
      if (cycle % 100 == 0)
        $display("xcheck: cycle %0d, %0d unknown control samples so far", cycle, unknown_samples);
    end

    $display("xcheck: data outputs unknown in %0d of %0d checked cycles, %0d of them with valid high",
             data_unknown, cycles - FIRST_CHECKED + 1, data_unknown_valid);
    if (first_name == "") begin
      $display("XCHECK PASS");
    end else begin
      $display("xcheck: first unknown control output %s at cycle %0d, %0d unknown samples in all", first_name,
               first_cycle, unknown_samples);
      $display("XCHECK FAIL");
    end
    $finish;
  end

endmodule
