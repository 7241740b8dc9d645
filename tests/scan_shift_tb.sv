// Scan shift testbench

`timescale 1ns/1ps

module scan_shift_tb;

`ifdef SCAN_TOP
  localparam int CHAINS = 8;
  localparam string LEVEL = "top";
`else
  localparam int CHAINS = 2;
  localparam string LEVEL = "tuner";
`endif
  localparam int MARGIN = 64;
  localparam real PERIOD_NS = 40.0;

  logic              clk = 1'b0;
  logic              rst_n = 1'b1;
  logic              scan_en = 1'b1;
  logic              test_mode = 1'b1;
  logic [CHAINS-1:0] scan_in = '0;
  wire  [CHAINS-1:0] scan_out;

  // Device with every functional input held at 0
`ifdef SCAN_TOP
  ddc_top dut (
    .clk       (clk),
    .rst_n     (rst_n),
    .adc_data  (24'd0),
    .adc_valid (1'b0),
    .out_data  (),
    .out_chan  (),
    .out_valid (),
    .out_ready (1'b0),
    .cfg_data  (32'd0),
    .cfg_valid (1'b0),
    .cfg_ready (),
    .scan_en   (scan_en),
    .test_mode (test_mode),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );
`else
  ddc_tuner dut (
    .clk       (clk),
    .rst_n     (rst_n),
    .smp_data  (24'd0),
    .smp_valid (1'b0),
    .iq_i      (),
    .iq_q      (),
    .iq_valid  (),
    .pwr_data  (),
    .pwr_valid (),
    .reg_valid (1'b0),
    .reg_addr  (11'd0),
    .reg_wdata (32'd0),
    .reg_ready (),
    .scan_en   (scan_en),
    .test_mode (test_mode),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );
`endif

  always #(PERIOD_NS / 2.0) clk = ~clk;

  int expected [CHAINS];
  int longest;
  int cycles;
  logic driven   [CHAINS][$];
  logic observed [CHAINS][$];

  // Pattern bit of a chain at a cycle: pseudo-random first, then a walking one
  function automatic logic pattern_bit(int chain, int cycle, int half, ref logic [31:0] lfsr);
    int offset;
    int gap;
    if (cycle < half) begin
      lfsr = {lfsr[30:0], lfsr[31] ^ lfsr[21] ^ lfsr[1] ^ lfsr[0]};
      return lfsr[0];
    end
    offset = cycle - half;
    gap = 1;
    while (offset > gap) begin
      offset -= gap + 1;
      gap++;
    end
    return (offset == 0) ^ chain[0];
  endfunction

  // Delay in cycles at which a chain's output repeats its input, or -1
  function automatic int measure(int chain, int limit);
    for (int delay = 1; delay <= limit; delay++) begin
      bit same = 1'b1;
      for (int cycle = delay - 1; cycle < cycles && same; cycle++)
        if (observed[chain][cycle] !== driven[chain][cycle - delay + 1])
          same = 1'b0;
      if (same)
        return delay;
    end
    return -1;
  endfunction

  initial begin
    logic [31:0] lfsr [CHAINS];
    int half;
    int failures;

    // Take the expected lengths
    failures = 0;
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("length%0d=%%d", chain), expected[chain])) begin
        $display("scan: no expected length for chain %0d", chain);
        $display("SCAN FAIL");
        $finish;
      end
      if (expected[chain] > longest)
        longest = expected[chain];
      lfsr[chain] = 32'h1234_5679 * (chain + 1);
    end
    half = longest + MARGIN;
    cycles = 2 * half + longest;
    $display("scan: %s, %0d chains, %0d shift cycles at %0.1f ns", LEVEL, CHAINS, cycles, PERIOD_NS);

    // Shift, driving at the falling edge and sampling just before it
    for (int cycle = 0; cycle < cycles; cycle++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        logic value;
        value = cycle < 2 * half ? pattern_bit(chain, cycle, half, lfsr[chain]) : 1'b0;
        scan_in[chain] = value;
        driven[chain].push_back(value);
      end
      @(posedge clk);
      #(PERIOD_NS / 2.0 - 1.0);
      for (int chain = 0; chain < CHAINS; chain++)
        observed[chain].push_back(scan_out[chain]);
      @(negedge clk);
      if (cycle % 1000 == 999)
        $display("scan: %0d of %0d cycles", cycle + 1, cycles);
    end

    // Compare each output with its input
    for (int chain = 0; chain < CHAINS; chain++) begin
      int length;
      length = measure(chain, longest + MARGIN);
      if (length < 0) begin
        $display("scan: chain %0d does not repeat its pattern within %0d cycles", chain, longest + MARGIN);
        failures++;
        continue;
      end
      $display("FIGURE scan_chain_length_%s_%0d %0d", LEVEL, chain, length);
      if (length != expected[chain]) begin
        $display("scan: chain %0d shifts %0d cycles, %0d expected", chain, length, expected[chain]);
        failures++;
      end else begin
        $display("scan: chain %0d shifts exactly its %0d flops", chain, length);
      end
    end
    if (failures == 0)
      $display("SCAN PASS");
    else
      $display("SCAN FAIL");
    $finish;
  end

endmodule
