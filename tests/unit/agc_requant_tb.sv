// AGC loop and requantizer unit bench

`timescale 1ns/1ps

module agc_requant_tb;

  localparam int Fields = 12;
  localparam int MaxRecords = 40000;

  logic clk = 1'b0;
  logic rst_n = 1'b1;

  logic [3:0][19:0] iq_i;
  logic [3:0][19:0] iq_q;
  logic [3:0]       iq_valid;
  logic [3:0][15:0] pwr_data;
  logic [3:0]       pwr_valid;
  logic [3:0][15:0] agc_target;
  logic [3:0][3:0]  agc_step;
  logic [3:0]       gain_fixed;
  logic [3:0][15:0] gain_value;
  logic [3:0][12:0] gain;
  logic [3:0]       wr_en;
  logic [3:0][31:0] wr_data;

  logic [31:0] vectors [Fields * MaxRecords + 1];
  int          records;
  int          errors;
  int          checked_outputs;
  int          checked_gains;
  int          settled;
  logic [31:0] expected [4][$];

  always #5 clk = ~clk;

  for (genvar k = 0; k < 4; k++) begin : g_agc
    agc_loop u_agc (
      .clk        (clk),
      .rst_n      (rst_n),
      .scan_en    (1'b0),
      .pwr_data   (pwr_data[k]),
      .pwr_valid  (pwr_valid[k]),
      .agc_target (agc_target[k]),
      .agc_step   (agc_step[k]),
      .gain_fixed (gain_fixed[k]),
      .gain_value (gain_value[k]),
      .gain_q     (gain[k])
    );
  end

  requantizer u_requant (
    .clk              (clk),
    .rst_n            (rst_n),
    .scan_en          (1'b0),
    .iq_i             (iq_i),
    .iq_q             (iq_q),
    .iq_valid         (iq_valid),
    .gain             (gain),
    .fifo_full        (4'b0000),
    .fifo_nearly_full (4'b0000),
    .wr_en_q          (wr_en),
    .wr_data          (wr_data)
  );

  function automatic logic [31:0] field(int slot, int channel, int index);
    return vectors[(slot * 4 + channel) * Fields + index + 1];
  endfunction

  function automatic logic signed [13:0] level_of(int channel);
    case (channel)
      0: return g_agc[0].u_agc.level_q;
      1: return g_agc[1].u_agc.level_q;
      2: return g_agc[2].u_agc.level_q;
      default: return g_agc[3].u_agc.level_q;
    endcase
  endfunction

  // Compare every FIFO write with the golden sample
  always @(posedge clk) begin
    #1;
    for (int k = 0; k < 4; k++) begin
      if (wr_en[k]) begin
        if (expected[k].size() == 0) begin
          $error("channel %0d: unexpected write %h", k, wr_data[k]);
          errors++;
        end else begin
          if (wr_data[k] !== expected[k][0]) begin
            $error("channel %0d: wrote %h, expected %h", k, wr_data[k], expected[k][0]);
            errors++;
          end
          void'(expected[k].pop_front());
          checked_outputs++;
        end
      end
    end
  end

  initial begin
    string path;
    if (!$value$plusargs("vectors=%s", path)) begin
      path = "build/unit-top/agc_requant.hex";
    end
    vectors[0] = '0;
    $readmemh(path, vectors);
    records = int'(vectors[0]);
    if (records == 0 || records % 4 != 0 || records > MaxRecords) begin
      $error("no usable vectors in %s", path);
      $display("BENCH FAIL");
      $finish;
    end
    $display("agc_requant: %0d slots from %s", records / 4, path);

    iq_i = '0;
    iq_q = '0;
    iq_valid = '0;
    pwr_data = '0;
    pwr_valid = '0;
    agc_target = '0;
    agc_step = '0;
    gain_fixed = '0;
    gain_value = '0;
    #2;
    rst_n = 1'b0;
    repeat (3) @(negedge clk);
    rst_n = 1'b1;
    repeat (3) @(negedge clk);

    for (int slot = 0; slot < records / 4; slot++) begin
      // Cycle 0: samples and this slot's registers
      for (int k = 0; k < 4; k++) begin
        agc_target[k] = field(slot, k, 0)[15:0];
        agc_step[k] = field(slot, k, 1)[3:0];
        gain_fixed[k] = field(slot, k, 2)[0];
        gain_value[k] = field(slot, k, 3)[15:0];
        iq_valid[k] = field(slot, k, 4)[0];
        iq_i[k] = field(slot, k, 5)[19:0];
        iq_q[k] = field(slot, k, 6)[19:0];
        if (iq_valid[k]) begin
          expected[k].push_back({field(slot, k, 9)[15:0], field(slot, k, 10)[15:0]});
        end
      end
      @(negedge clk);
      iq_valid = '0;
      repeat (3) @(negedge clk);

      // Cycle 4: the estimate, as the tuner delivers it four cycles later
      for (int k = 0; k < 4; k++) begin
        pwr_valid[k] = field(slot, k, 4)[0];
        pwr_data[k] = field(slot, k, 7)[15:0];
      end
      @(negedge clk);
      pwr_valid = '0;
      repeat (4) @(negedge clk);

      // Cycle 9: the loop has settled on the new gain
      for (int k = 0; k < 4; k++) begin
        logic signed [13:0] level;
        int error;
        level = level_of(k);
        if (level !== field(slot, k, 8)[13:0]) begin
          $error("slot %0d channel %0d: gain %0d, expected %0d", slot, k, level, $signed(field(slot, k, 8)[13:0]));
          errors++;
        end
        checked_gains++;
        error = int'(field(slot, k, 0)) - int'(field(slot, k, 7)) - 2 * int'(level);
        if (field(slot, k, 4)[0] && field(slot, k, 1) == 0 && !field(slot, k, 2)[0] && level > -8192 && level < 8191) begin
          if (error != 0 && error != 1) begin
            $error("slot %0d channel %0d: step 0 left an error of %0d", slot, k, error);
            errors++;
          end
          settled++;
        end
      end
      @(negedge clk);
      if (slot % 300 == 0) begin
        $display("agc_requant: slot %0d, %0d outputs and %0d gains checked", slot, checked_outputs, checked_gains);
      end
    end

    repeat (20) @(negedge clk);
    for (int k = 0; k < 4; k++) begin
      if (expected[k].size() != 0) begin
        $error("channel %0d: %0d samples never written", k, expected[k].size());
        errors++;
      end
    end
    $display("agc_requant: %0d outputs, %0d gains, %0d step-0 updates settled in one", checked_outputs, checked_gains, settled);
    if (errors == 0 && checked_outputs > 0 && settled > 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  end

endmodule
