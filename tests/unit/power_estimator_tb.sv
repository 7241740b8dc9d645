// Power estimator unit testbench

`timescale 1ns/1ps

module power_estimator_tb;

  parameter int SAMPLES = 3000;

  logic clk = 1'b0;
  logic rst_n = 1'b1;

  always #4.8828125 clk = ~clk;

  logic               u_valid = 1'b0;
  logic               u_en = 1'b0;
  logic signed [19:0] u_i = '0;
  logic signed [19:0] u_q = '0;
  logic [3:0]         avg_k = 4'd4;
  logic               est_valid;
  logic [15:0]        est_data;

  power_estimator dut (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(1'b0),
    .u_valid(u_valid),
    .u_en(u_en),
    .u_i(u_i),
    .u_q(u_q),
    .avg_k(avg_k),
    .est_valid(est_valid),
    .est_data(est_data)
  );

  // Reference arithmetic
  longint average = 0;

  function automatic int log_format(input longint value);
    int lead;
    longint fraction;
    if (value == 0) begin
      return 0;
    end
    lead = 0;
    for (int b = 0; b < 63; b++) begin
      if (value[b]) begin
        lead = b;
      end
    end
    if (lead >= 10) begin
      fraction = (value >> (lead - 10)) & 1023;
    end else begin
      fraction = (value << (10 - lead)) & 1023;
    end
    return 1024 * lead + int'(fraction);
  endfunction

  typedef struct {
    int   due;
    logic en;
    int   value;
  } expect_t;

  expect_t expected [$];
  int      edge_count = 0;
  int      errors = 0;
  int      checked = 0;
  int      enabled = 0;
  int      peak_value = 0;

  always @(posedge clk) begin
    if (rst_n) begin
      if (u_valid) begin
        automatic expect_t item;
        automatic longint power = longint'(u_i) * longint'(u_i) + longint'(u_q) * longint'(u_q);
        average = u_en ? average + ((power - average) >>> avg_k) : 0;
        item.due = edge_count + 4;
        item.en = u_en;
        item.value = log_format(average);
        expected.push_back(item);
      end
      if (expected.size() > 0 && expected[0].due == edge_count) begin
        automatic expect_t item = expected.pop_front();
        if (est_valid !== item.en || est_data !== 16'(item.value)) begin
          $display("FAIL: estimate %0d got valid %b data %0d, expected valid %b data %0d", checked, est_valid,
                   est_data, item.en, item.value);
          errors++;
        end
        if (item.value > peak_value) begin
          peak_value = item.value;
        end
        if (item.en) begin
          enabled++;
        end
        checked++;
        if (checked % 1000 == 0) begin
          $display("power_estimator_tb: %0d estimates checked", checked);
        end
      end else if (est_valid !== 1'b0) begin
        $display("FAIL: est_valid at edge %0d with no estimate due", edge_count);
        errors++;
      end
      edge_count++;
    end
  end

  // Stimulus: one sample every 10 cycles, with styles held for a while. Inputs change between
  // edges, so that both simulators order them alike against the gated clocks.
  function automatic logic signed [19:0] random_sample(input int style);
    case (style)
      0: return -20'sh80000;
      1: return 20'sh7FFFF;
      2: return '0;
      3: return 20'($signed(4'($urandom)));
      4: return 20'($signed(12'($urandom)));
      default: return 20'($urandom);
    endcase
  endfunction

  initial begin
    int seed;
    int style;
    if ($value$plusargs("seed=%d", seed)) begin
      void'($urandom(seed));
    end
    #1;
    rst_n = 1'b0;
    repeat (3) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;
    if (est_valid !== 1'b0 || est_data !== 16'd0) begin
      $display("FAIL: estimate after reset is %b %0d", est_valid, est_data);
      errors++;
    end

    style = 2;
    for (int n = 0; n < SAMPLES; n++) begin
      if (n % 60 == 0) begin
        style = $urandom_range(0, 6);
        avg_k = 4'($urandom);
      end
      if (n < 200) begin
        avg_k = 4'd0;
        style = n < 100 ? 0 : 1;
      end
      @(negedge clk);
      u_valid = 1'b1;
      u_en = $urandom_range(0, 3) != 0;
      u_i = random_sample(style);
      u_q = random_sample(style);
      @(negedge clk);
      u_valid = 1'b0;
      u_i = 20'($urandom);
      u_q = 20'($urandom);
      if ($urandom_range(0, 9) == 0) begin
        avg_k = 4'($urandom);
      end
      repeat (8) @(negedge clk);
    end
    repeat (10) @(posedge clk);

    // The largest power, 2 * 2^38, has its leading one at bit 39
    $display("power_estimator_tb: %0d estimates checked, %0d enabled, largest %0d", checked, enabled, peak_value);
    if (peak_value != 39 * 1024) begin
      $display("FAIL: the full-scale estimate was never reached");
      errors++;
    end
    if (errors == 0 && checked == SAMPLES && expected.size() == 0) begin
      $display("PASS: power_estimator_tb");
    end else begin
      $display("FAIL: power_estimator_tb, %0d errors", errors);
    end
    $finish;
  end

  // Watchdog
  initial begin
    #(10.0 * 12 * SAMPLES + 10000.0);
    $display("FAIL: power_estimator_tb timed out");
    $finish;
  end

endmodule
