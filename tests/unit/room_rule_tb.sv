// Room rule bench for the requantizer, channel FIFOs and framer

`timescale 1ns/1ps

module room_rule_tb;

  localparam int Depth = 256;
  localparam int SlotPeriod = 10;
  localparam logic [12:0] GainUnity = {4'd7, 9'd256};

  // Cycle of the framer's take relative to the arrival
  localparam int TakenBefore = -1;
  localparam int TakenAtArrival = 0;
  localparam int NoTake = 1;

  localparam int Cases = 28;
  localparam bit Accept = 1'b0;
  localparam bit Drop = 1'b1;

  logic clk = 1'b0;
  logic rst_n = 1'b1;

  logic [3:0][19:0] iq_i;
  logic [3:0][19:0] iq_q;
  logic [3:0]       iq_valid;
  logic [3:0]       wr_en;
  logic [3:0][31:0] wr_data;
  logic [3:0]       full;
  logic [3:0]       nearly_full;
  logic [3:0]       head_valid;
  logic [3:0][31:0] head_data;
  logic [3:0]       pop;
  logic [31:0]      out_data;
  logic [1:0]       out_chan;
  logic             out_valid;
  logic             out_ready;

  int          cycle;
  int          errors;
  int          slot_number;
  int          slots;
  int          drops;
  int          cases;
  int          pops;
  int          occupancy [4];
  bit          pending [4];
  int          lost [4];
  logic [31:0] expected [4][$];
  logic [3:0]  pop_before;

  int          arrival_cycle;
  bit          arrival_drop;
  logic [3:0]  arrival_pop;
  logic [3:0]  arrival_pop_before;
  logic        arrival_stalled;
  int          arrival_occupancy [4];
  bit          arrival_pending [4];

  always #5 clk = ~clk;

  requantizer u_requant (
    .clk              (clk),
    .rst_n            (rst_n),
    .scan_en          (1'b0),
    .iq_i             (iq_i),
    .iq_q             (iq_q),
    .iq_valid         (iq_valid),
    .gain             ({4{GainUnity}}),
    .fifo_full        (full),
    .fifo_nearly_full (nearly_full),
    .wr_en_q          (wr_en),
    .wr_data          (wr_data)
  );

  for (genvar k = 0; k < 4; k++) begin : g_fifo
    channel_fifo u_fifo (
      .clk          (clk),
      .rst_n        (rst_n),
      .scan_en      (1'b0),
      .wr_en        (wr_en[k]),
      .wr_data      (wr_data[k]),
      .full         (full[k]),
      .nearly_full  (nearly_full[k]),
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

  // Model the FIFOs from their ports, one cycle at a time
  // The monitor runs at the edge that ends cycle `cycle`, so every value it reads is the one
  // of that cycle and occupancy holds the words written and not taken before it.
  always @(posedge clk) begin
    if (!rst_n) begin
      for (int k = 0; k < 4; k++) begin
        occupancy[k] = 0;
        pending[k] = 1'b0;
        lost[k] = 0;
        expected[k].delete();
      end
      pop_before = '0;
    end else begin
      check_writes();
      if (iq_valid !== 4'b0000) begin
        judge_slot();
      end
      for (int k = 0; k < 4; k++) begin
        occupancy[k] += int'(wr_en[k]) - int'(pop[k]);
        if (occupancy[k] < 0 || occupancy[k] > Depth) begin
          $error("cycle %0d: channel %0d holds %0d words", cycle, k, occupancy[k]);
          errors++;
        end
      end
      if (pop !== 4'b0000) begin
        pops++;
      end
      pop_before = pop;
    end
    cycle++;
  end

  // Compare each write with the next word the model expects
  task automatic check_writes();
    logic [31:0] want;
    for (int k = 0; k < 4; k++) begin
      if (wr_en[k] === 1'b1) begin
        if (expected[k].size() == 0) begin
          $error("cycle %0d: channel %0d written with %h, no word expected", cycle, k, wr_data[k]);
          errors++;
        end else begin
          want = expected[k].pop_front();
          if (wr_data[k] !== want) begin
            $error("cycle %0d: channel %0d written with %h, expected %h", cycle, k, wr_data[k], want);
            errors++;
          end
        end
      end else if (wr_en[k] !== 1'b0 || pop[k] !== 1'b0 && pop[k] !== 1'b1) begin
        $error("cycle %0d: channel %0d write enable %b, pop %b", cycle, k, wr_en[k], pop[k]);
        errors++;
      end
    end
  endtask

  // Decide the slot from the words held in its arrival cycle
  task automatic judge_slot();
    bit drop;
    drop = 1'b0;
    for (int k = 0; k < 4; k++) begin
      if (expected[k].size() != 0) begin
        $error("cycle %0d: channel %0d still waits for %0d words of the last slot", cycle, k,
               expected[k].size());
        errors++;
        expected[k].delete();
      end
      arrival_occupancy[k] = occupancy[k];
      arrival_pending[k] = pending[k];
      if (iq_valid[k] && occupancy[k] + 1 + int'(pending[k]) > Depth) begin
        drop = 1'b1;
      end
    end

    for (int k = 0; k < 4; k++) begin
      if (!iq_valid[k]) begin
        continue;
      end
      if (drop) begin
        pending[k] = 1'b1;
        if (lost[k] < 65535) begin
          lost[k]++;
        end
      end else begin
        if (pending[k]) begin
          expected[k].push_back({16'h8000, 16'(lost[k])});
        end
        expected[k].push_back({iq_i[k][19:4], iq_q[k][19:4]});
        pending[k] = 1'b0;
        lost[k] = 0;
      end
    end

    slots++;
    drops += int'(drop);
    arrival_cycle = cycle;
    arrival_drop = drop;
    arrival_pop = pop;
    arrival_pop_before = pop_before;
    arrival_stalled = out_valid & ~out_ready;
  endtask

  // Wait for the falling edge inside a given cycle
  task automatic at_cycle(input int target);
    if (cycle > target) begin
      $error("cycle %0d: stimulus asked for cycle %0d, which has passed", cycle, target);
      errors++;
    end
    while (cycle < target) begin
      @(negedge clk);
    end
  endtask

  // Send one slot on the 10-cycle grid, with the framer's take placed around it
  task automatic slot(input logic [3:0] mask, input int taken, input bit want, input string name);
    int arrive;
    string outcome;
    arrive = SlotPeriod * ((cycle + 3 + SlotPeriod - 1) / SlotPeriod);

    if (taken != NoTake) begin
      at_cycle(arrive - 1 + taken);
      out_ready = 1'b1;
      @(negedge clk);
      out_ready = 1'b0;
    end

    at_cycle(arrive);
    for (int k = 0; k < 4; k++) begin
      iq_i[k] = {1'b0, 15'(slot_number), 4'h0};
      iq_q[k] = {1'b0, 2'(k), 13'(slot_number), 4'h0};
    end
    iq_valid = mask;
    slot_number++;
    @(negedge clk);
    iq_valid = '0;
    at_cycle(arrive + SlotPeriod - 1);

    // Check that every word of an accepted slot has been written
    for (int k = 0; k < 4; k++) begin
      if (expected[k].size() != 0) begin
        $error("slot at cycle %0d: channel %0d was not written %0d expected words", arrive, k,
               expected[k].size());
        errors++;
        expected[k].delete();
      end
    end

    if (name == "") begin
      return;
    end

    // Check that the slot hit the case it was sent for
    cases++;
    if (arrival_cycle != arrive || arrival_drop != want) begin
      $error("%s: slot at cycle %0d judged %s by the model, the case needs %s", name, arrive,
             arrival_drop ? "drop" : "accept", want ? "drop" : "accept");
      errors++;
    end
    if (arrival_stalled !== 1'b1) begin
      $error("%s: out_data held no stalled word in arrival cycle %0d", name, arrive);
      errors++;
    end
    if (taken == TakenAtArrival && arrival_pop == 4'b0000 ||
        taken == TakenBefore && (arrival_pop_before == 4'b0000 || arrival_pop != 4'b0000) ||
        taken == NoTake && (arrival_pop_before != 4'b0000 || arrival_pop != 4'b0000)) begin
      $error("%s: takes %b before and %b in arrival cycle %0d", name, arrival_pop_before, arrival_pop,
             arrive);
      errors++;
    end
    outcome = arrival_drop ? "drop" : "accept";
    $display("room_rule: cycle %0d, enable %b, taken %b/%b, words %0d %0d %0d %0d, markers %b%b%b%b: %s (%s)",
             arrive, mask, arrival_pop_before, arrival_pop,
             arrival_occupancy[0], arrival_occupancy[1], arrival_occupancy[2], arrival_occupancy[3],
             arrival_pending[3], arrival_pending[2], arrival_pending[1], arrival_pending[0],
             outcome, name);
  endtask

  // Check the state a case starts from
  task automatic expect_state(input int channel, input int words, input bit marker);
    if (occupancy[channel] != words || pending[channel] != marker) begin
      $error("cycle %0d: channel %0d holds %0d words, marker %0d, the next case needs %0d and %0d",
             cycle, channel, occupancy[channel], pending[channel], words, marker);
      errors++;
    end
  endtask

  // Let the framer take one word while out_data stays stalled
  task automatic release_one();
    int start;
    start = pops;
    out_ready = 1'b1;
    @(negedge clk);
    out_ready = 1'b0;
    repeat (20) begin
      if (pops != start) begin
        break;
      end
      @(negedge clk);
    end
    if (pops == start) begin
      $error("cycle %0d: the framer took no word after out_ready", cycle);
      errors++;
    end
    repeat (4) @(negedge clk);
  endtask

  task automatic release_to(input int channel, input int words);
    repeat (4 * Depth) begin
      if (occupancy[channel] <= words) begin
        break;
      end
      release_one();
    end
  endtask

  // Fill one channel with its own slots
  task automatic fill(input int channel, input int words);
    repeat (2 * Depth) begin
      if (occupancy[channel] >= words) begin
        break;
      end
      slot(4'b0001 << channel, NoTake, Accept, "");
    end
  endtask

  task automatic restart(input string name);
    $display("room_rule: %s", name);
    @(negedge clk);
    rst_n = 1'b0;
    out_ready = 1'b0;
    iq_valid = '0;
    repeat (3) @(negedge clk);
    rst_n = 1'b1;
    repeat (2) @(negedge clk);
  endtask

  initial begin
    iq_i = '0;
    iq_q = '0;
    iq_valid = '0;
    out_ready = 1'b0;
    #2;
    rst_n = 1'b0;
    repeat (3) @(negedge clk);
    rst_n = 1'b1;

    // One channel against both boundaries
    restart("one channel, out_data stalled");
    fill(0, 255);
    expect_state(0, 255, 0);
    slot(4'b0001, NoTake, Accept, "255 words, no marker");
    expect_state(0, 256, 0);
    slot(4'b0001, TakenBefore, Accept, "one of 256 words taken the cycle before");
    expect_state(0, 256, 0);
    slot(4'b0001, TakenAtArrival, Drop, "256 words, one taken in the cycle");
    expect_state(0, 255, 1);
    slot(4'b0001, NoTake, Drop, "255 words, marker pending");
    slot(4'b0001, TakenBefore, Accept, "one of 255 taken the cycle before, marker");
    expect_state(0, 256, 0);
    slot(4'b0001, NoTake, Drop, "256 words, no marker");
    release_one();
    expect_state(0, 255, 1);
    slot(4'b0001, TakenAtArrival, Drop, "255 words, marker, one taken in the cycle");
    expect_state(0, 254, 1);
    slot(4'b0001, NoTake, Accept, "254 words, marker pending");
    expect_state(0, 256, 0);
    release_to(0, 253);
    slot(4'b0001, NoTake, Accept, "253 words, no marker");
    slot(4'b0001, TakenAtArrival, Accept, "254 words, one taken in the cycle");
    expect_state(0, 254, 0);

    // Full channels while disabled
    restart("disabled channels");
    fill(1, 256);
    expect_state(1, 256, 0);
    slot(4'b0101, NoTake, Accept, "channel 1 full and disabled");
    slot(4'b0111, NoTake, Drop, "channel 1 full and enabled");
    slot(4'b0101, NoTake, Accept, "channel 1 full, marker, disabled");
    slot(4'b1101, NoTake, Accept, "channel 1 full, marker, disabled again");
    release_to(1, 255);
    expect_state(1, 255, 1);
    slot(4'b1001, NoTake, Accept, "channel 1 at 255, marker, disabled");
    slot(4'b0010, NoTake, Drop, "channel 1 at 255, marker, enabled alone");
    release_to(1, 254);
    expect_state(1, 254, 1);
    slot(4'b0011, NoTake, Accept, "channel 1 at 254, marker, count of 2");

    // Two channels with different needs
    restart("two channels");
    while (occupancy[0] < 256 || occupancy[1] < 256) begin
      slot(4'b0011, NoTake, Accept, "");
    end
    slot(4'b0001, NoTake, Drop, "channel 0 full");
    release_to(0, 255);
    release_to(1, 255);
    expect_state(0, 255, 1);
    expect_state(1, 255, 0);
    slot(4'b0011, NoTake, Drop, "255 with marker and 255 without");
    release_to(0, 254);
    release_to(1, 255);
    expect_state(0, 254, 1);
    expect_state(1, 255, 1);
    slot(4'b0011, NoTake, Drop, "254 with marker and 255 with marker");
    release_to(1, 254);
    expect_state(0, 254, 1);
    expect_state(1, 254, 1);
    slot(4'b0011, NoTake, Accept, "254 and 254, both with markers");
    slot(4'b0010, NoTake, Drop, "channel 1 full");
    release_to(1, 254);
    fill(0, 255);
    expect_state(0, 255, 0);
    expect_state(1, 254, 1);
    slot(4'b0011, NoTake, Accept, "255 without marker and 254 with marker");

    // One of four channels lacking room
    restart("four channels");
    fill(3, 256);
    slot(4'b1111, TakenAtArrival, Drop, "channel 3 full, one taken in the cycle");
    slot(4'b1111, NoTake, Drop, "channel 3 at 255 with marker");
    slot(4'b0111, NoTake, Accept, "channel 3 at 255 with marker, disabled");
    slot(4'b1111, NoTake, Drop, "channel 3 at 255 with marker, enabled again");
    release_to(3, 254);
    expect_state(3, 254, 1);
    slot(4'b1111, NoTake, Accept, "channel 3 at 254, markers counting 1 and 3");

    restart("done");
    $display("room_rule: %0d slots, %0d dropped, %0d cases", slots, drops, cases);
    if (errors == 0 && cases == Cases) begin
      $display("BENCH PASS");
      $finish;
    end else begin
      $display("BENCH FAIL (%0d errors, %0d of %0d cases)", errors, cases, Cases);
      $fatal(1, "room rule bench failed");
    end
  end

  initial begin
    #2ms;
    $display("BENCH FAIL (watchdog)");
    $fatal(1, "watchdog");
  end

endmodule
