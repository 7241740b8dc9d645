// Sample bus and AGC loop latency

`timescale 1ns/1ps

// Probe points. A netlist run defines LATENCY_PROBES with its own names.
`ifndef LATENCY_PROBES
`define SAMPLE_PROBE(k)    dut.u_tuner``k.smp_data_pin_q
`define POWER_PROBE(k)     dut.u_tuner``k.pwr_data_pin_q
`define POWER_VALID(k)     dut.u_tuner``k.pwr_valid_pin_q
`define GAIN_PROBE(k)      dut.u_agc``k.gain_q
`endif

module latency_tb;

  localparam int SAMPLE_LIMIT = 4;
  localparam int AGC_LIMIT    = 7;
  localparam logic [31:0] SYNC = 32'hA5C3_5A3C;
  localparam logic [23:0] SAMPLE_MARK = 24'h5A3_C96;
  localparam logic [15:0] POWER_MARK  = 16'd30000;

  logic        clk       = 1'b0;
  logic        rst_n     = 1'b1;
  logic [23:0] adc_data  = '0;
  logic        adc_valid = 1'b0;
  logic [31:0] cfg_data  = '0;
  logic        cfg_valid = 1'b0;
  logic [31:0] out_data;
  logic [1:0]  out_chan;
  logic        out_valid;
  logic        cfg_ready;
  logic [7:0]  scan_out;

  ddc_top dut (
    .clk       (clk),
    .rst_n     (rst_n),
    .adc_data  (adc_data),
    .adc_valid (adc_valid),
    .out_data  (out_data),
    .out_chan  (out_chan),
    .out_valid (out_valid),
    .out_ready (1'b1),
    .cfg_data  (cfg_data),
    .cfg_valid (cfg_valid),
    .cfg_ready (cfg_ready),
    .scan_en   (1'b0),
    .test_mode (1'b0),
    .scan_in   (8'h00),
    .scan_out  (scan_out)
  );

  always #4.8828125 clk = ~clk;

  int edge_index = -1;
  int failures   = 0;

  always @(posedge clk)
    edge_index <= rst_n ? edge_index + 1 : -1;

  // Same CRC-8 as the decoder: x^8 + x^2 + x + 1 over bits 31 to 8
  function automatic logic [31:0] command(input int target, input int address, input int count);
    logic [23:0] header;
    logic [7:0]  crc;
    header = {target[2:0], address[10:0], count[9:0]};
    crc = '0;
    for (int bit_index = 23; bit_index >= 0; bit_index--) begin
      logic feedback;
      feedback = header[bit_index] ^ crc[7];
      crc = {crc[6:0], 1'b0} ^ (feedback ? 8'h07 : 8'h00);
    end
    return {header, crc};
  endfunction

  // Send one packet, one word per accepted edge
  task automatic send(input int target, input int address, input logic [31:0] words [$]);
    logic [31:0] stream [$];
    stream = {SYNC, command(target, address, words.size())};
    foreach (words[i])
      stream.push_back(words[i]);
    foreach (stream[i]) begin
      @(negedge clk);
      cfg_valid = 1'b1;
      cfg_data = stream[i];
      @(posedge clk);
      while (!cfg_ready)
        @(posedge clk);
    end
    @(negedge clk);
    cfg_valid = 1'b0;
  endtask

  task automatic fail(input string message);
    failures++;
    $display("latency: FAIL %s", message);
  endtask

  // Mark one pair at the pins for edge n and count edges to each tuner's input register
  task automatic sample_bus(output int figure [4]);
    int mark_edge;
    bit seen [4];
    mark_edge = edge_index + 5;
    foreach (figure[k]) begin
      figure[k] = -1;
      seen[k] = 1'b0;
    end
    while (edge_index + 1 < mark_edge)
      @(negedge clk);
    adc_data = SAMPLE_MARK;
    adc_valid = 1'b1;
    @(negedge clk);
    adc_data = '0;
    adc_valid = 1'b0;

    // edge mark_edge has taken the pair; look after every later edge
    for (int waited = 0; waited < 12; waited++) begin
      if (!seen[0] && `SAMPLE_PROBE(0) == SAMPLE_MARK) begin seen[0] = 1'b1; figure[0] = edge_index - mark_edge + 1; end
      if (!seen[1] && `SAMPLE_PROBE(1) == SAMPLE_MARK) begin seen[1] = 1'b1; figure[1] = edge_index - mark_edge + 1; end
      if (!seen[2] && `SAMPLE_PROBE(2) == SAMPLE_MARK) begin seen[2] = 1'b1; figure[2] = edge_index - mark_edge + 1; end
      if (!seen[3] && `SAMPLE_PROBE(3) == SAMPLE_MARK) begin seen[3] = 1'b1; figure[3] = edge_index - mark_edge + 1; end
      @(negedge clk);
    end
  endtask

  // Force one marked estimate into a tuner's power register for one cycle
  // and count edges until the channel's gain register changes. The gain is
  // steady at its clamp before, so the first change is the marked estimate.
  task automatic agc_loop(input int channel, output int figure);
    logic [12:0] gain_before;
    int mark_edge;
    figure = -1;
    @(posedge clk);
    #1;
    mark_edge = edge_index;
    case (channel)
      0: begin gain_before = `GAIN_PROBE(0); force `POWER_PROBE(0) = POWER_MARK; force `POWER_VALID(0) = 1'b1; end
      1: begin gain_before = `GAIN_PROBE(1); force `POWER_PROBE(1) = POWER_MARK; force `POWER_VALID(1) = 1'b1; end
      2: begin gain_before = `GAIN_PROBE(2); force `POWER_PROBE(2) = POWER_MARK; force `POWER_VALID(2) = 1'b1; end
      default: begin gain_before = `GAIN_PROBE(3); force `POWER_PROBE(3) = POWER_MARK; force `POWER_VALID(3) = 1'b1; end
    endcase
    @(posedge clk);
    #1;
    case (channel)
      0: begin release `POWER_PROBE(0); release `POWER_VALID(0); end
      1: begin release `POWER_PROBE(1); release `POWER_VALID(1); end
      2: begin release `POWER_PROBE(2); release `POWER_VALID(2); end
      default: begin release `POWER_PROBE(3); release `POWER_VALID(3); end
    endcase
    for (int waited = 0; waited < 12 && figure < 0; waited++) begin
      logic [12:0] now;
      case (channel)
        0: now = `GAIN_PROBE(0);
        1: now = `GAIN_PROBE(1);
        2: now = `GAIN_PROBE(2);
        default: now = `GAIN_PROBE(3);
      endcase
      if (now !== gain_before)
        figure = edge_index - mark_edge;
      else
        @(posedge clk) #1;
    end
  endtask

  initial begin
    int sample_figure [4];
    int agc_figure [4];
    logic [31:0] words [$];

    // check the CRC against the interface's own example
    if (command(1, 'h020, 16) != 32'h2080_1085 || command(4, 'h400, 5) != 32'h9000_05B2)
      fail("command word CRC does not match the examples");

    // release first, so that the reset nets fall when it asserts
    repeat (5) @(posedge clk);
    #1;
    rst_n = 1'b0;
    repeat (4) @(posedge clk);
    #1;
    rst_n = 1'b1;
    repeat (10) @(posedge clk);

    // zero taps in set 0, loop on with step 0 in every channel, all enabled
    words = {};
    for (int j = 0; j < 8; j++)
      words.push_back(32'h0);
    send(4, 'h000, words);
    words = {32'h0, 32'h0, 32'h0, 32'h0, 32'h1};
    send(4, 'h400, words);
    words = {};
    for (int k = 0; k < 4; k++)
      words = {words, 32'd34816, 32'd0, 32'h0, 32'h0};
    send(5, 'h000, words);
    repeat (400) @(posedge clk);
    $display("latency: configured at edge %0d", edge_index);

    sample_bus(sample_figure);
    for (int k = 0; k < 4; k++) begin
      $display("FIGURE latency_sample_bus_cycles_tuner%0d %0d", k, sample_figure[k]);
      if (sample_figure[k] < 0 || sample_figure[k] > SAMPLE_LIMIT)
        fail($sformatf("sample bus of tuner %0d: %0d cycles, limit %0d", k, sample_figure[k], SAMPLE_LIMIT));
      if (sample_figure[k] != sample_figure[0])
        fail($sformatf("sample bus of tuner %0d differs from tuner 0", k));
    end

    for (int k = 0; k < 4; k++) begin
      repeat (37) @(posedge clk);
      agc_loop(k, agc_figure[k]);
      $display("FIGURE latency_agc_cycles_tuner%0d %0d", k, agc_figure[k]);
      if (agc_figure[k] < 0 || agc_figure[k] > AGC_LIMIT)
        fail($sformatf("AGC loop of channel %0d: %0d cycles, limit %0d", k, agc_figure[k], AGC_LIMIT));
    end

    if (failures == 0)
      $display("LATENCY PASS");
    else
      $display("LATENCY FAIL %0d", failures);
    $finish;
  end

  initial begin
    #200us;
    $display("LATENCY FAIL watchdog");
    $finish;
  end

endmodule
