// Requantizer loss rule, channel FIFO and output framer unit bench

`timescale 1ns/1ps

module framer_fifo_tb;

  localparam int Slots = 1500;
  localparam logic [15:0] MarkerTag = 16'h8000;
  localparam logic [12:0] GainUnity = {4'd7, 9'd256};

  logic clk = 1'b0;
  logic rst_n = 1'b1;

  logic [3:0][19:0] iq_i;
  logic [3:0][19:0] iq_q;
  logic [3:0]       iq_valid;
  logic [3:0]       fifo_wr_en;
  logic [3:0][31:0] fifo_wr_data;
  logic [3:0]       fifo_full;
  logic [3:0]       fifo_nearly_full;
  logic [3:0]       head_valid;
  logic [3:0][31:0] head_data;
  logic [3:0]       pop;
  logic [31:0]      out_data;
  logic [1:0]       out_chan;
  logic             out_valid;
  logic             out_ready;

  int          cycle;
  int          errors;
  int          occupancy [4];
  int          peak [4];
  bit          pending [4];
  logic [3:0]  enable [Slots];
  bit          kept [Slots];
  logic [3:0]  delivered [Slots];
  int          last_slot [4];
  bit          marker_seen [4];
  int          marker_count [4];
  int          markers [4];
  int          words;
  int          drops;
  bit          slots_done;
  logic [31:0] held_data;
  logic [1:0]  held_chan;
  bit          held;

  always #5 clk = ~clk;

  requantizer u_requant (
    .clk              (clk),
    .rst_n            (rst_n),
    .scan_en          (1'b0),
    .iq_i             (iq_i),
    .iq_q             (iq_q),
    .iq_valid         (iq_valid),
    .gain             ({4{GainUnity}}),
    .fifo_full        (fifo_full),
    .fifo_nearly_full (fifo_nearly_full),
    .wr_en_q          (fifo_wr_en),
    .wr_data          (fifo_wr_data)
  );

  for (genvar k = 0; k < 4; k++) begin : g_fifo
    channel_fifo u_fifo (
      .clk          (clk),
      .rst_n        (rst_n),
      .scan_en      (1'b0),
      .wr_en        (fifo_wr_en[k]),
      .wr_data      (fifo_wr_data[k]),
      .full         (fifo_full[k]),
      .nearly_full  (fifo_nearly_full[k]),
      .head_valid_q (head_valid[k]),
      .head_q       (head_data[k]),
      .pop          (pop[k])
    );
  end

  output_framer u_framer (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (1'b0),
    .head_valid (head_valid),
    .head_data  (head_data),
    .pop        (pop),
    .out_data   (out_data),
    .out_chan   (out_chan),
    .out_valid  (out_valid),
    .out_ready  (out_ready)
  );

  // Count the words each FIFO holds from its own ports
  always @(posedge clk) begin
    cycle++;
    for (int k = 0; k < 4; k++) begin
      occupancy[k] += int'(fifo_wr_en[k]) - int'(pop[k]);
      if (occupancy[k] > 256 || occupancy[k] < 0) begin
        $error("FIFO %0d holds %0d words", k, occupancy[k]);
        errors++;
      end
      if (occupancy[k] > peak[k]) begin
        peak[k] = occupancy[k];
      end
    end
  end

  // Check the output stream word by word
  always @(posedge clk) begin
    if (rst_n && held && !(out_valid === 1'b1 && out_data === held_data && out_chan === held_chan)) begin
      $error("cycle %0d: a word waiting for out_ready changed", cycle);
      errors++;
    end
    held = out_valid && !out_ready;
    held_data = out_data;
    held_chan = out_chan;
    if (!rst_n && out_valid !== 1'b0) begin
      $error("out_valid is %b in reset", out_valid);
      errors++;
    end
    if (out_valid === 1'b1 && out_ready) begin
      check_word(out_data, out_chan);
    end
  end

  task automatic check_word(logic [31:0] data, logic [1:0] chan);
    int slot;
    int skipped;
    words++;
    if (data[31:16] == MarkerTag) begin
      if (marker_seen[chan]) begin
        $error("channel %0d: two markers in a row", chan);
        errors++;
      end
      marker_seen[chan] = 1'b1;
      marker_count[chan] = int'(data[15:0]);
      markers[chan]++;
      return;
    end
    slot = int'(data[30:16]);
    if (data[15:13] != {1'b0, chan}) begin
      $error("word %h came out as channel %0d", data, chan);
      errors++;
      return;
    end
    if (slot <= last_slot[chan] || slot >= Slots || !enable[slot][chan]) begin
      $error("channel %0d: slot %0d out of order after %0d", chan, slot, last_slot[chan]);
      errors++;
      return;
    end
    skipped = 0;
    for (int s = last_slot[chan] + 1; s < slot; s++) begin
      if (enable[s][chan]) begin
        skipped++;
      end
    end
    if ((skipped != 0) != marker_seen[chan]) begin
      $error("channel %0d: slot %0d after %0d skipped slots, marker %0d", chan, slot, skipped, marker_seen[chan]);
      errors++;
    end
    if (marker_seen[chan] && marker_count[chan] != ((skipped > 65535) ? 65535 : skipped)) begin
      $error("channel %0d: marker counts %0d slots, %0d were dropped", chan, marker_count[chan], skipped);
      errors++;
    end
    marker_seen[chan] = 1'b0;
    last_slot[chan] = slot;
    delivered[slot][chan] = 1'b1;
  endtask

  // Drive out_ready with random stalls and two long ones
  initial begin
    out_ready = 1'b0;
    forever begin
      @(negedge clk);
      if (cycle >= 3000 && cycle < 5800) begin
        out_ready = 1'b0;
      end else if (cycle >= 9000 && cycle < 12000) begin
        out_ready = 1'b0;
      end else if (cycle < 3000) begin
        out_ready = ($urandom_range(0, 99) < 80);
      end else begin
        out_ready = ($urandom_range(0, 99) < 55);
      end
    end
  end

  // Deliver one slot every 10 cycles and decide its fate from the FIFO counts
  initial begin
    iq_i = '0;
    iq_q = '0;
    iq_valid = '0;
    for (int s = 0; s < Slots; s++) begin
      enable[s] = 4'b1111;
      if (s >= 400 && s < 700) begin
        enable[s][2] = 1'b0;
      end
      if (s >= 900 && s < 1200 && $urandom_range(0, 99) < 20) begin
        enable[s][1] = 1'b0;
      end
      if (s >= 1300 && s < 1320) begin
        enable[s] = 4'b0000;
      end
      delivered[s] = 4'b0000;
    end
    for (int k = 0; k < 4; k++) begin
      last_slot[k] = -1;
    end
    #2;
    rst_n = 1'b0;
    repeat (3) @(negedge clk);
    rst_n = 1'b1;
    repeat (5) @(negedge clk);

    for (int s = 0; s < Slots; s++) begin
      bit drop;
      drop = 1'b0;
      for (int k = 0; k < 4; k++) begin
        iq_i[k] = {1'b0, 15'(s), 4'h0};
        iq_q[k] = {1'b0, 2'(k), 13'(s), 4'h0};
        if (enable[s][k] && occupancy[k] + 1 + int'(pending[k]) > 256) begin
          drop = 1'b1;
        end
      end
      iq_valid = enable[s];
      kept[s] = !drop;
      if (drop && enable[s] != 0) begin
        drops++;
      end
      for (int k = 0; k < 4; k++) begin
        if (enable[s][k]) begin
          pending[k] = drop;
        end
      end
      @(negedge clk);
      iq_valid = '0;
      repeat (9) @(negedge clk);
      if (s % 250 == 0) begin
        $display("framer_fifo: slot %0d, cycle %0d, %0d words out, %0d slots dropped", s, cycle, words, drops);
      end
    end
    slots_done = 1'b1;
  end

  // Let the FIFOs drain, then compare what came out with what was kept
  initial begin
    wait (slots_done);
    repeat (3000) @(negedge clk);
    for (int s = 0; s < Slots; s++) begin
      logic [3:0] want;
      want = kept[s] ? enable[s] : 4'b0000;
      if (delivered[s] !== want) begin
        $error("slot %0d: delivered %b, expected %b", s, delivered[s], want);
        errors++;
      end
    end
    for (int k = 0; k < 4; k++) begin
      if (occupancy[k] != 0 || marker_seen[k]) begin
        $error("channel %0d: %0d words left, marker open %0d", k, occupancy[k], marker_seen[k]);
        errors++;
      end
    end
    $display("framer_fifo: %0d words, %0d slots dropped, markers %0d %0d %0d %0d, peak fill %0d %0d %0d %0d",
             words, drops, markers[0], markers[1], markers[2], markers[3], peak[0], peak[1], peak[2], peak[3]);
    if (errors == 0 && drops > 0 && markers[0] >= 2 && (peak[0] == 256 || peak[1] == 256 || peak[3] == 256)) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  end

  initial begin
    #1ms;
    $error("watchdog");
    $display("BENCH FAIL");
    $finish;
  end

endmodule
