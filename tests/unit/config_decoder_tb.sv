// Configuration decoder and tuner write port unit bench

`timescale 1ns/1ps

module config_decoder_tb;

  localparam logic [31:0] SyncWord = 32'hA5C3_5A3C;

  logic clk = 1'b0;
  logic rst_n = 1'b1;

  logic [31:0]      cfg_data;
  logic             cfg_valid;
  logic             cfg_ready;
  logic             cfg_ready_at_edge;
  logic [3:0]       wr_mask;
  logic [10:0]      wr_addr;
  logic [31:0]      wr_data;
  logic [3:0]       wr_take;
  logic [3:0][15:0] agc_target;
  logic [3:0][3:0]  agc_step;
  logic [3:0]       gain_fixed;
  logic [3:0][15:0] gain_value;
  logic [3:0]       reg_valid;
  logic [3:0][10:0] reg_addr;
  logic [3:0][31:0] reg_wdata;
  logic [3:0]       reg_ready;
  logic [3:0]       ready_seen;
  logic [3:0]       ready_seen_before;
  logic [3:0][23:0] smp_data;
  logic [3:0]       smp_valid;
  logic [3:0][19:0] iq_i;
  logic [3:0][19:0] iq_q;
  logic [3:0]       iq_valid;
  logic [3:0][15:0] pwr_data;
  logic [3:0]       pwr_valid;

  // Tuner write port models: pin registers, an 8-word queue and a random drain
  logic [3:0]       pin_valid_q;
  logic [3:0][42:0] pin_word_q;
  int               queue_count [4];
  int               drain_percent [4];
  logic [42:0]      expected [4][$];
  int               received [4];

  // Reference parser and top registers
  int          parse_state;
  int          parse_target;
  int          parse_addr;
  int          parse_left;
  logic [15:0] model_target [4];
  logic [3:0]  model_step [4];
  logic        model_fixed [4];
  logic [15:0] model_value [4];

  logic [31:0] stream [$];
  int          errors;
  int          accepted;
  int          stalled_cycles;
  int          cycle;

  always #5 clk = ~clk;

  config_decoder u_decoder (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (1'b0),
    .cfg_data   (cfg_data),
    .cfg_valid  (cfg_valid),
    .cfg_ready  (cfg_ready),
    .wr_mask_q  (wr_mask),
    .wr_addr_q  (wr_addr),
    .wr_data_q  (wr_data),
    .wr_take    (wr_take),
    .agc_target (agc_target),
    .agc_step   (agc_step),
    .gain_fixed (gain_fixed),
    .gain_value (gain_value)
  );

  tuner_hub u_hub (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (1'b0),
    .adc_data_pin_q  (24'h000000),
    .adc_valid_pin_q (1'b0),
    .smp_data_q      (smp_data),
    .smp_valid_q     (smp_valid),
    .tuner_iq_i      ('0),
    .tuner_iq_q      ('0),
    .tuner_iq_valid  (4'b0000),
    .tuner_pwr_data  ('0),
    .tuner_pwr_valid (4'b0000),
    .tuner_reg_ready (reg_ready),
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

  function automatic logic [7:0] crc_of(logic [23:0] bits);
    logic [7:0] crc;
    crc = 8'h00;
    for (int i = 23; i >= 0; i--) begin
      if (crc[7] ^ bits[i]) begin
        crc = (crc << 1) ^ 8'h07;
      end else begin
        crc = crc << 1;
      end
    end
    return crc;
  endfunction

  function automatic logic [31:0] command(int target, int addr, int count);
    logic [23:0] head;
    head = {3'(target), 11'(addr), 10'(count)};
    return {head, crc_of(head)};
  endfunction

  // Follow every word that crosses the link, as the packet rules say
  task automatic parse(logic [31:0] word);
    case (parse_state)
      0: begin
        if (word == SyncWord) begin
          parse_state = 1;
        end
      end
      1: begin
        if (word == SyncWord) begin
          parse_state = 1;
        end else if (crc_of(word[31:8]) == word[7:0] && word[31:29] <= 3'd5 && word[17:8] != 0) begin
          parse_state = 2;
          parse_target = int'(word[31:29]);
          parse_addr = int'(word[28:18]);
          parse_left = int'(word[17:8]);
        end else begin
          parse_state = 0;
        end
      end
      default: begin
        deliver(parse_target, parse_addr, word);
        parse_addr = (parse_addr + 1) % 2048;
        parse_left--;
        if (parse_left == 0) begin
          parse_state = 0;
        end
      end
    endcase
  endtask

  task automatic deliver(int target, int addr, logic [31:0] word);
    int channel;
    if (target < 4) begin
      expected[target].push_back({11'(addr), word});
    end else if (target == 4) begin
      for (int k = 0; k < 4; k++) begin
        expected[k].push_back({11'(addr), word});
      end
    end else if (addr < 16) begin
      channel = addr / 4;
      case (addr % 4)
        0: model_target[channel] = word[15:0];
        1: model_step[channel] = word[3:0];
        2: begin
          model_fixed[channel] = word[16];
          model_value[channel] = word[15:0];
        end
        default: ;
      endcase
    end
  endtask

  task automatic reset_models();
    parse_state = 0;
    for (int k = 0; k < 4; k++) begin
      model_target[k] = 16'd34816;
      model_step[k] = 4'd4;
      model_fixed[k] = 1'b0;
      model_value[k] = 16'd0;
      expected[k].delete();
    end
  endtask

  // Tuner side: take every word that arrives, drain at random
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pin_valid_q <= '0;
      pin_word_q <= '0;
      reg_ready <= '0;
      ready_seen <= '0;
      ready_seen_before <= '0;
      for (int k = 0; k < 4; k++) begin
        queue_count[k] = 0;
      end
    end else begin
      ready_seen <= reg_ready;
      ready_seen_before <= ready_seen;
      for (int k = 0; k < 4; k++) begin
        if (pin_valid_q[k]) begin
          queue_count[k]++;
          received[k]++;
          if (expected[k].size() == 0) begin
            $error("tuner %0d: unexpected word %h", k, pin_word_q[k]);
            errors++;
          end else begin
            if (pin_word_q[k] !== expected[k][0]) begin
              $error("tuner %0d: got %h, expected %h", k, pin_word_q[k], expected[k][0]);
              errors++;
            end
            void'(expected[k].pop_front());
          end
        end
        if (queue_count[k] > 8) begin
          $error("tuner %0d: queue overflow", k);
          errors++;
        end
        if (queue_count[k] > 0 && $urandom_range(0, 99) < drain_percent[k]) begin
          queue_count[k]--;
        end
        reg_ready[k] <= (queue_count[k] + int'(reg_valid[k])) <= 4;
      end
      pin_valid_q <= reg_valid;
      for (int k = 0; k < 4; k++) begin
        pin_word_q[k] <= {reg_addr[k], reg_wdata[k]};
      end
    end
  end

  // The hub may raise reg_valid only after a cycle with its copy of reg_ready high
  always @(negedge clk) begin
    if (rst_n && ((reg_valid & ~ready_seen_before) != 4'b0000)) begin
      $error("reg_valid %b without ready %b", reg_valid, ready_seen_before);
      errors++;
    end
  end

  // Link: hold each word until it is taken, and feed the parser with what crosses
  always @(posedge clk) begin
    cycle++;
    if (rst_n && cfg_valid && cfg_ready) begin
      parse(cfg_data);
      accepted++;
    end
    if (rst_n && cfg_valid && !cfg_ready) begin
      stalled_cycles++;
    end
  end

  task automatic send_all(int valid_percent);
    while (stream.size() != 0) begin
      @(negedge clk);
      if (cfg_valid && cfg_ready_at_edge) begin
        cfg_valid = 1'b0;
      end
      if (!cfg_valid && $urandom_range(0, 99) < valid_percent) begin
        cfg_data = stream.pop_front();
        cfg_valid = 1'b1;
      end
    end
    wait_link();
  endtask

  task automatic wait_link();
    @(negedge clk);
    while (cfg_valid && !cfg_ready_at_edge) begin
      @(negedge clk);
    end
    cfg_valid = 1'b0;
  endtask

  always @(posedge clk) begin
    cfg_ready_at_edge <= cfg_ready;
  end

  task automatic add_packet(int target, int addr, int count);
    stream.push_back(SyncWord);
    stream.push_back(command(target, addr, count));
    for (int i = 0; i < count; i++) begin
      stream.push_back($urandom());
    end
  endtask

  task automatic add_noise(int count);
    for (int i = 0; i < count; i++) begin
      stream.push_back($urandom());
    end
  endtask

  task automatic settle_and_check(string phase);
    repeat (400) @(negedge clk);
    for (int k = 0; k < 4; k++) begin
      if (expected[k].size() != 0) begin
        $error("%s: tuner %0d still waits for %0d words", phase, k, expected[k].size());
        errors++;
      end
      if (agc_target[k] !== model_target[k] || agc_step[k] !== model_step[k] ||
          gain_fixed[k] !== model_fixed[k] || gain_value[k] !== model_value[k]) begin
        $error("%s: top registers of channel %0d differ", phase, k);
        errors++;
      end
    end
    $display("config_decoder: %s done at cycle %0d, %0d words taken, received %0d %0d %0d %0d, errors %0d",
             phase, cycle, accepted, received[0], received[1], received[2], received[3], errors);
  endtask

  initial begin
    logic [31:0] word;
    cfg_valid = 1'b0;
    cfg_data = '0;
    for (int k = 0; k < 4; k++) begin
      drain_percent[k] = 60;
    end
    reset_models();

    // The two command words of the packet format must check
    if (command(1, 12'h020, 16) != 32'h2080_1085 || command(4, 12'h400, 5) != 32'h9000_05B2) begin
      $error("bench CRC disagrees with the examples");
      errors++;
    end

    #2;
    rst_n = 1'b0;
    repeat (3) @(negedge clk);
    if (cfg_ready !== 1'b0) begin
      $error("cfg_ready is %b in reset", cfg_ready);
      errors++;
    end
    rst_n = 1'b1;
    repeat (4) @(negedge clk);
    if (cfg_ready !== 1'b1) begin
      $error("cfg_ready did not rise after reset");
      errors++;
    end

    // Example packets, then random packets to every target
    stream.push_back(SyncWord);
    stream.push_back(32'h2080_1085);
    for (int i = 0; i < 16; i++) begin
      stream.push_back($urandom());
    end
    stream.push_back(SyncWord);
    stream.push_back(32'h9000_05B2);
    for (int i = 0; i < 5; i++) begin
      stream.push_back($urandom());
    end
    for (int p = 0; p < 60; p++) begin
      add_noise($urandom_range(0, 3));
      add_packet($urandom_range(0, 5), $urandom_range(0, 2047), $urandom_range(1, 24));
    end
    for (int p = 0; p < 20; p++) begin
      add_packet(5, $urandom_range(0, 18), $urandom_range(1, 6));
    end
    send_all(80);
    settle_and_check("packets");

    // Rejected headers: each single bit flip, reserved targets and a count of 0
    for (int bit_index = 0; bit_index < 32; bit_index++) begin
      word = command($urandom_range(0, 5), $urandom_range(0, 2047), 4) ^ (32'd1 << bit_index);
      stream.push_back(SyncWord);
      stream.push_back(word);
      add_noise(4);
      add_packet(bit_index % 4, bit_index * 3, 2);
    end
    for (int target = 6; target < 8; target++) begin
      stream.push_back(SyncWord);
      stream.push_back(command(target, 5, 3));
      add_noise(3);
    end
    stream.push_back(SyncWord);
    stream.push_back(command(2, 7, 0));
    add_noise(3);
    stream.push_back(SyncWord);
    stream.push_back(SyncWord);
    stream.push_back(SyncWord);
    stream.push_back(command(0, 100, 3));
    add_noise(3);
    add_packet(3, 2046, 5);
    send_all(100);
    settle_and_check("rejected headers");

    // Broadcast while tuner 2 is stalled: the link stalls, then each tuner takes each word once
    drain_percent[2] = 0;
    stalled_cycles = 0;
    for (int p = 0; p < 6; p++) begin
      add_packet(4, 16'h400 + p, 8);
    end
    fork
      send_all(100);
      begin
        repeat (300) @(negedge clk);
        drain_percent[2] = 25;
      end
    join
    if (stalled_cycles < 200) begin
      $error("the link did not stall behind tuner 2 (%0d cycles)", stalled_cycles);
      errors++;
    end
    drain_percent[2] = 60;
    settle_and_check("broadcast with a stalled tuner");

    // Reset in mid-packet: the rest of the packet is noise to the search
    add_packet(1, 64, 30);
    fork
      send_all(100);
      begin
        repeat (14) @(negedge clk);
        rst_n = 1'b0;
        @(negedge clk);
        @(negedge clk);
        reset_models();
        rst_n = 1'b1;
      end
    join
    add_packet(0, 8, 4);
    add_packet(5, 4, 3);
    send_all(70);
    settle_and_check("reset in mid-packet");

    if (errors == 0 && received[0] > 100) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  end

  initial begin
    #2ms;
    $error("watchdog");
    $display("BENCH FAIL");
    $finish;
  end

endmodule
