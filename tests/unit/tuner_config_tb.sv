// Tuner write queue unit testbench

`timescale 1ns/1ps

module tuner_config_tb;

  parameter int WORDS = 3000;

  logic clk = 1'b0;
  logic rst_n = 1'b1;

  always #4.8828125 clk = ~clk;

  // Hub registers and the tuner's port registers around the design
  logic        hub_rdy_q;
  logic        hub_valid_q;
  logic [10:0] hub_addr_q;
  logic [31:0] hub_data_q;
  logic        reg_valid_pin_q;
  logic [10:0] reg_addr_pin_q;
  logic [31:0] reg_wdata_pin_q;
  logic        reg_ready_pin_q;
  logic        ready;
  logic        tap_wr_valid;
  logic [9:0]  tap_wr_addr;
  logic [31:0] tap_wr_data;
  logic        tap_wr_ready = 1'b0;
  logic [31:0] freq;
  logic [15:0] phase_off;
  logic [4:0]  set_sel;
  logic [3:0]  avg_k;
  logic        enable;

  tuner_config dut (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(1'b0),
    .reg_valid(reg_valid_pin_q),
    .reg_addr(reg_addr_pin_q),
    .reg_wdata(reg_wdata_pin_q),
    .ready(ready),
    .tap_wr_valid(tap_wr_valid),
    .tap_wr_addr(tap_wr_addr),
    .tap_wr_data(tap_wr_data),
    .tap_wr_ready(tap_wr_ready),
    .freq(freq),
    .phase_off(phase_off),
    .set_sel(set_sel),
    .avg_k(avg_k),
    .enable(enable)
  );

  // Words to send, and words sent but not yet seen to leave
  typedef struct {
    logic [10:0] addr;
    logic [31:0] data;
  } word_t;

  word_t to_send [$];
  word_t in_queue [$];

  // Hub that sends whenever its captured ready allows
  int send_percent = 100;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      hub_rdy_q <= 1'b0;
      hub_valid_q <= 1'b0;
      hub_addr_q <= '0;
      hub_data_q <= '0;
      reg_valid_pin_q <= 1'b0;
      reg_addr_pin_q <= '0;
      reg_wdata_pin_q <= '0;
      reg_ready_pin_q <= 1'b0;
    end else begin
      hub_rdy_q <= reg_ready_pin_q;
      if (hub_rdy_q && to_send.size() > 0 && $urandom_range(1, 100) <= send_percent) begin
        automatic word_t word = to_send.pop_front();
        hub_valid_q <= 1'b1;
        hub_addr_q <= word.addr;
        hub_data_q <= word.data;
        in_queue.push_back(word);
      end else begin
        hub_valid_q <= 1'b0;
        hub_addr_q <= 11'($urandom);
        hub_data_q <= $urandom;
      end
      reg_valid_pin_q <= hub_valid_q;
      reg_addr_pin_q <= hub_addr_q;
      reg_wdata_pin_q <= hub_data_q;
      reg_ready_pin_q <= ready;
    end
  end

  // Tap write acceptance like the FIR's free slots, or at random
  int drain_mode = 0;
  int cycle = 0;

  always @(posedge clk) begin
    cycle++;
    case (drain_mode)
      0: tap_wr_ready <= (cycle % 10) >= 8;
      1: tap_wr_ready <= $urandom_range(0, 19) == 0;
      default: tap_wr_ready <= 1'b1;
    endcase
  end

  // Reference registers
  logic [31:0] model_freq = '0;
  logic [15:0] model_phase = '0;
  logic [4:0]  model_set = '0;
  logic [3:0]  model_avg = 4'd4;
  logic        model_enable = 1'b0;
  int          errors = 0;
  int          taps_seen = 0;
  int          peak = 0;
  int          stall_cycles = 0;

  task automatic apply_register(input word_t word);
    case (word.addr)
      11'h400: model_freq = word.data;
      11'h401: model_phase = word.data[15:0];
      11'h402: model_set = word.data[4:0];
      11'h403: model_avg = word.data[3:0];
      11'h404: model_enable = word.data[0];
      default: ;
    endcase
  endtask

  task automatic compare_registers(input string where);
    if (freq !== model_freq || phase_off !== model_phase || set_sel !== model_set || avg_k !== model_avg ||
        enable !== model_enable) begin
      $display("FAIL: %s registers %h %h %0d %0d %b, expected %h %h %0d %0d %b", where, freq, phase_off,
               set_sel, avg_k, enable, model_freq, model_phase, model_set, model_avg, model_enable);
      errors++;
    end
  endtask

  // Apply the register words ahead of the next tap word
  task automatic retire_registers();
    while (in_queue.size() > 0 && in_queue[0].addr[10]) begin
      apply_register(in_queue.pop_front());
    end
  endtask

  // Check occupancy and every tap word that leaves
  always @(posedge clk) begin
    if (rst_n) begin
      if (dut.count > peak) begin
        peak = dut.count;
      end
      if (dut.count > 8) begin
        $display("FAIL: queue holds %0d words", dut.count);
        errors++;
      end
      if (reg_valid_pin_q && dut.count == 8 && !dut.pop) begin
        $display("FAIL: word arrives at a full queue");
        errors++;
      end
      if (hub_rdy_q === 1'b0 && to_send.size() > 0) begin
        stall_cycles++;
      end
      if (tap_wr_valid && tap_wr_ready) begin
        retire_registers();
        compare_registers("before a tap word:");
        if (in_queue.size() == 0) begin
          $display("FAIL: tap word %h at %0d that was never sent", tap_wr_data, tap_wr_addr);
          errors++;
        end else begin
          automatic word_t word = in_queue.pop_front();
          if (word.addr[10] || word.addr[9:0] != tap_wr_addr || word.data != tap_wr_data) begin
            $display("FAIL: tap word %h at %0d, expected %h at %0d", tap_wr_data, tap_wr_addr, word.data,
                     word.addr);
            errors++;
          end
        end
        taps_seen++;
      end
    end
  end

  function automatic word_t random_word(input int tap_percent);
    word_t word;
    if ($urandom_range(1, 100) <= tap_percent) begin
      word.addr = {1'b0, 10'($urandom)};
    end else if ($urandom_range(0, 9) == 0) begin
      word.addr = 11'($urandom_range(11'h405, 11'h7FF));
    end else begin
      word.addr = 11'($urandom_range(11'h400, 11'h404));
    end
    word.data = $urandom;
    return word;
  endfunction

  task automatic run_phase(input string name, input int count, input int tap_percent, input int drain,
                           input int send);
    int start_taps;
    int start_stalls;
    int start_cycle;
    drain_mode = drain;
    send_percent = send;
    start_taps = taps_seen;
    start_stalls = stall_cycles;
    start_cycle = cycle;
    for (int n = 0; n < count; n++) begin
      to_send.push_back(random_word(tap_percent));
    end
    while (to_send.size() > 0 || in_queue.size() > 0 && in_queue.size() != count_registers()) begin
      @(posedge clk);
      if (cycle - start_cycle > 200 * count + 1000) begin
        $display("FAIL: phase %s stuck with %0d words unsent", name, to_send.size());
        errors++;
        break;
      end
    end
    repeat (20) @(posedge clk);
    $display("tuner_config_tb: %s: %0d words in %0d cycles, %0d tap words, ready low for %0d cycles, peak %0d",
             name, count, cycle - start_cycle, taps_seen - start_taps, stall_cycles - start_stalls, peak);
  endtask

  function automatic int count_registers();
    int n;
    n = 0;
    foreach (in_queue[i]) begin
      if (in_queue[i].addr[10]) begin
        n++;
      end
    end
    return n;
  endfunction

  initial begin
    int seed;
    int stalls_before;
    if ($value$plusargs("seed=%d", seed)) begin
      void'($urandom(seed));
    end
    #1;
    rst_n = 1'b0;
    repeat (3) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;
    compare_registers("after reset:");

    // Fill with tap words against a slow drain, sending whenever allowed
    run_phase("slow drain", WORDS / 3, 80, 0, 100);
    if (peak != 8) begin
      $display("FAIL: peak occupancy %0d, the four words behind a falling ready never all arrived", peak);
      errors++;
    end
    run_phase("random drain", WORDS / 3, 50, 1, 70);

    // Register words alone must stream without a stall
    stalls_before = stall_cycles;
    run_phase("registers", WORDS / 3, 0, 2, 100);
    if (stall_cycles != stalls_before) begin
      $display("FAIL: register words stalled the port for %0d cycles", stall_cycles - stalls_before);
      errors++;
    end

    retire_registers();
    compare_registers("at the end:");
    if (in_queue.size() != 0) begin
      $display("FAIL: %0d words never left the queue", in_queue.size());
      errors++;
    end
    $display("tuner_config_tb: %0d words, %0d tap words, peak occupancy %0d", WORDS, taps_seen, peak);
    if (errors == 0 && taps_seen > 0) begin
      $display("PASS: tuner_config_tb");
    end else begin
      $display("FAIL: tuner_config_tb, %0d errors", errors);
    end
    $finish;
  end

  // Watchdog
  initial begin
    #(10.0 * 250 * WORDS);
    $display("FAIL: tuner_config_tb timed out");
    $finish;
  end

endmodule
