// Channel FIR, decimation by 5

module channel_fir #(
  parameter int NTAPS = 24
) (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,
  input  logic               v_valid,
  input  logic               v_last,
  input  logic signed [17:0] v_i,
  input  logic signed [17:0] v_q,
  input  logic [4:0]         set_sel,
  input  logic               enable,
  input  logic               tap_wr_valid,
  input  logic [9:0]         tap_wr_addr,
  input  logic [31:0]        tap_wr_data,
  output logic               tap_wr_ready,
  output logic               ram_men,
  output logic               ram_wen,
  output logic               ram_ren,
  output logic [9:0]         ram_addr,
  output logic [31:0]        ram_wdata,
  input  logic [31:0]        ram_rdata,
  output logic               u_valid,
  output logic               u_en,
  output logic signed [19:0] u_i,
  output logic signed [19:0] u_q
);

  localparam int WORDS = NTAPS / 4;
  localparam logic [3:0] LAST_SLOT = 4'd9;
  localparam logic [3:0] IDLE_SLOT = 4'd15;
  localparam logic [3:0] READ_SLOTS = 4'(WORDS);

  // Stop elaboration on an illegal tap count
  if ((NTAPS % 4 != 0) || (NTAPS < 24) || (NTAPS > 36)) begin : g_ntaps_illegal
    channel_fir_ntaps_must_be_multiple_of_4_in_24_to_36 u_ntaps_check ();
  end

  // Read schedule
  // The window is five banks, one for each phase of the decimation. Bank 4 takes the sample that
  // comes with v_last and bank b the sample b + 1 after it, and sample v[m - d] of an output lies
  // in bank 4 - d % 5 at index d / 5. Banks 0 to 3 shift during the reads, so a bank's oldest
  // sample must be read before its shift, and the words are read in order of that deadline.
  localparam int PHASES = 5;

  function automatic int bank_depth(input int bank);
    int depth;
    depth = 0;
    for (int distance = 0; distance < NTAPS; distance++) begin
      if (PHASES - 1 - distance % PHASES == bank) begin
        depth++;
      end
    end
    return depth;
  endfunction

  function automatic int bank_offset(input int bank);
    int offset;
    offset = 0;
    for (int lower = 0; lower < bank; lower++) begin
      offset += bank_depth(lower);
    end
    return offset;
  endfunction

  // Last slot in which a word can be read, NTAPS if none binds
  function automatic int word_deadline(input int word);
    int deadline;
    int oldest;
    deadline = NTAPS;
    for (int bank = 0; bank < PHASES - 1; bank++) begin
      oldest = PHASES - 1 - bank + PHASES * (bank_depth(bank) - 1);
      if ((NTAPS - 1 - oldest) / 2 == word && 2 * bank < deadline) begin
        deadline = 2 * bank;
      end
    end
    return deadline;
  endfunction

  function automatic int slot_word(input int slot);
    logic [15:0] taken;
    int best;
    taken = '0;
    best = 0;
    for (int step = 0; step <= slot; step++) begin
      best = -1;
      for (int word = 0; word < WORDS; word++) begin
        if (!taken[word] && (best < 0 || word_deadline(word) < word_deadline(best))) begin
          best = word;
        end
      end
      taken[best] = 1'b1;
    end
    return best;
  endfunction

  // Sample that a port reads in a slot, as its distance behind the boundary's sample, its bank
  // and its index. Ports 0 to 3 are near even, near odd, far even and far odd. A read in slot s
  // finds bank b below 4 shifted once when s > 2b.
  function automatic int read_distance(input int slot, input int port);
    int word;
    word = slot_word(slot);
    case (port)
      0: return 2 * word;
      1: return 2 * word + 1;
      2: return NTAPS - 1 - 2 * word;
      default: return NTAPS - 2 - 2 * word;
    endcase
  endfunction

  function automatic int read_index(input int slot, input int port);
    int distance;
    int bank;
    distance = read_distance(slot, port);
    bank = PHASES - 1 - distance % PHASES;
    if (bank < PHASES - 1 && slot > 2 * bank) begin
      return distance / PHASES + 1;
    end
    return distance / PHASES;
  endfunction

  function automatic int read_bank(input int slot, input int port);
    return PHASES - 1 - read_distance(slot, port) % PHASES;
  endfunction

  // Output period sequence
  // slot is the SRAM cycle of the output period that the ram_* registers hold (0 to 9). It restarts
  // at every v_last and rests at IDLE_SLOT until the first one after reset.
  logic       boundary;
  logic [3:0] slot;
  logic [3:0] slot_next;
  logic       read_next;
  logic       write_next;
  logic [4:0] set_q;
  logic [4:0] set_next;
  logic       enable_q;
  logic       enable_last_q;

  assign boundary = v_valid & v_last;

  always_comb begin
    if (boundary) begin
      slot_next = 4'd0;
    end else if (slot < LAST_SLOT) begin
      slot_next = slot + 4'd1;
    end else begin
      slot_next = IDLE_SLOT;
    end
  end

  // Take tap writes only in the slots before a free one. None is taken while idle after reset,
  // because the first v_last can't be foreseen and its first read must not wait.
  // Read the SRAM only in an output period whose set the tap cache does not hold
  logic       hit_q;
  logic       hit_next;
  logic       cache_valid_q;

  assign hit_next = boundary ? (cache_valid_q && (set_sel == set_q)) : hit_q;
  assign read_next = (slot_next < READ_SLOTS) && !hit_next;
  assign tap_wr_ready = (slot >= READ_SLOTS - 4'd1) && (slot < LAST_SLOT);
  assign write_next = tap_wr_valid & tap_wr_ready;
  assign set_next = boundary ? set_sel : set_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot <= IDLE_SLOT;
      set_q <= '0;
      enable_q <= 1'b0;
    end else begin
      slot <= slot_next;
      set_q <= set_next;
      if (boundary) begin
        enable_q <= enable;
      end
    end
  end

  // Word of the set that each slot reads
  logic [3:0] slot_words [WORDS];
  logic [3:0] read_word;

  for (genvar read_slot = 0; read_slot < WORDS; read_slot++) begin : g_slot_word
    assign slot_words[read_slot] = 4'(slot_word(read_slot));
  end

  always_comb begin
    read_word = '0;
    for (int read_slot = 0; read_slot < WORDS; read_slot++) begin
      if (slot_next == 4'(read_slot)) begin
        read_word = slot_words[read_slot];
      end
    end
  end

  // SRAM requests
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ram_men <= 1'b0;
      ram_wen <= 1'b0;
      ram_ren <= 1'b0;
      ram_addr <= '0;
    end else begin
      ram_men <= read_next | write_next;
      ram_wen <= write_next;
      ram_ren <= read_next;
      ram_addr <= read_next ? {set_next, 1'b0, read_word} : tap_wr_addr;
    end
  end

  // Load the write data only for a write, since the SRAM ignores it otherwise
  logic wdata_clk;

  clock_gate u_wdata_gate (
    .clk(clk),
    .enable(write_next),
    .test_enable(scan_en),
    .gclk(wdata_clk)
  );

  always_ff @(posedge wdata_clk or negedge rst_n) begin
    if (!rst_n) begin
      ram_wdata <= '0;
    end else begin
      ram_wdata <= tap_wr_data;
    end
  end

  // Pipeline control
  // pick_q[s] is high while the word of slot s is on ram_rdata. The multiply, accumulate and
  // output stages follow one cycle apart.
  logic [WORDS-1:0] pick_q;
  logic             tap_load;
  logic             mul_load_q;
  logic             mul_first_q;
  logic             mul_last_q;
  logic             acc_load_q;
  logic             acc_first_q;
  logic             acc_last_q;
  logic             out_load_q;

  assign tap_load = |pick_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pick_q <= '0;
      mul_load_q <= 1'b0;
      mul_first_q <= 1'b0;
      mul_last_q <= 1'b0;
      acc_load_q <= 1'b0;
      acc_first_q <= 1'b0;
      acc_last_q <= 1'b0;
      out_load_q <= 1'b0;
      enable_last_q <= 1'b0;
      u_valid <= 1'b0;
      u_en <= 1'b0;
    end else begin
      pick_q <= {pick_q[WORDS-2:0], slot == 4'd0};
      mul_load_q <= tap_load;
      mul_first_q <= pick_q[0];
      mul_last_q <= pick_q[WORDS-1];
      acc_load_q <= mul_load_q;
      acc_first_q <= mul_first_q;
      acc_last_q <= mul_last_q;
      out_load_q <= acc_last_q;
      u_valid <= out_load_q;
      if (pick_q[WORDS-1]) begin
        enable_last_q <= enable_q;
      end
      if (out_load_q) begin
        u_en <= enable_last_q;
      end
    end
  end

  // Clock gates
  logic window_clk;
  logic pre_clk;
  logic mul_clk;
  logic acc_clk;
  logic out_clk;

  clock_gate u_window_gate (
    .clk(clk),
    .enable(v_valid),
    .test_enable(scan_en),
    .gclk(window_clk)
  );

  clock_gate u_pre_gate (
    .clk(clk),
    .enable(tap_load),
    .test_enable(scan_en),
    .gclk(pre_clk)
  );

  clock_gate u_mul_gate (
    .clk(clk),
    .enable(mul_load_q),
    .test_enable(scan_en),
    .gclk(mul_clk)
  );

  clock_gate u_acc_gate (
    .clk(clk),
    .enable(acc_load_q),
    .test_enable(scan_en),
    .gclk(acc_clk)
  );

  clock_gate u_out_gate (
    .clk(clk),
    .enable(out_load_q),
    .test_enable(scan_en),
    .gclk(out_clk)
  );

  // Sample banks
  // phase is the bank of the next sample unless it comes with v_last. v_last comes with every
  // fifth v_valid from reset, so the count is 4 there and the samples before the first boundary
  // land in their banks too.
  logic [2:0]         phase;
  logic [2:0]         sample_bank;
  logic signed [17:0] window_i [NTAPS];
  logic signed [17:0] window_q [NTAPS];
  logic [PHASES-1:0]  bank_clk;

  assign sample_bank = v_last ? 3'(PHASES - 1) : phase;

  always_ff @(posedge window_clk or negedge rst_n) begin
    if (!rst_n) begin
      phase <= '0;
    end else if (v_last || phase == 3'(PHASES - 1)) begin
      phase <= '0;
    end else begin
      phase <= phase + 1'b1;
    end
  end

  for (genvar bank = 0; bank < PHASES; bank++) begin : g_bank
    clock_gate u_bank_gate (
      .clk(clk),
      .enable(v_valid && (sample_bank == 3'(bank))),
      .test_enable(scan_en),
      .gclk(bank_clk[bank])
    );

    for (genvar index = 0; index < bank_depth(bank); index++) begin : g_entry
      localparam int ENTRY = bank_offset(bank) + index;

      if (index == 0) begin : g_head
        always_ff @(posedge bank_clk[bank] or negedge rst_n) begin
          if (!rst_n) begin
            window_i[ENTRY] <= '0;
            window_q[ENTRY] <= '0;
          end else begin
            window_i[ENTRY] <= v_i;
            window_q[ENTRY] <= v_q;
          end
        end
      end else begin : g_shift
        always_ff @(posedge bank_clk[bank] or negedge rst_n) begin
          if (!rst_n) begin
            window_i[ENTRY] <= '0;
            window_q[ENTRY] <= '0;
          end else begin
            window_i[ENTRY] <= window_i[ENTRY-1];
            window_q[ENTRY] <= window_q[ENTRY-1];
          end
        end
      end
    end
  end

  // Samples of each slot's taps
  // Each port takes a fixed entry in each slot, chosen by pick_q.
  logic signed [17:0] read_i [4][WORDS];
  logic signed [17:0] read_q [4][WORDS];
  logic signed [17:0] port_i [4];
  logic signed [17:0] port_q [4];

  for (genvar read_slot = 0; read_slot < WORDS; read_slot++) begin : g_read_slot
    for (genvar port = 0; port < 4; port++) begin : g_port
      localparam int BANK = read_bank(read_slot, port);
      localparam int INDEX = read_index(read_slot, port);

      // Stop elaboration on a read past the end of its bank
      if (INDEX >= bank_depth(BANK)) begin : g_read_illegal
        channel_fir_read_past_the_end_of_a_bank u_read_check ();
      end

      assign read_i[port][read_slot] = window_i[bank_offset(BANK) + INDEX] & {18{pick_q[read_slot]}};
      assign read_q[port][read_slot] = window_q[bank_offset(BANK) + INDEX] & {18{pick_q[read_slot]}};
    end
  end

  always_comb begin
    for (int port = 0; port < 4; port++) begin
      port_i[port] = '0;
      port_q[port] = '0;
      for (int read_slot = 0; read_slot < WORDS; read_slot++) begin
        port_i[port] = port_i[port] | read_i[port][read_slot];
        port_q[port] = port_q[port] | read_q[port][read_slot];
      end
    end
  end

  // Tap cache
  // Cache word s holds the word that slot s reads from set set_q. In a period that misses,
  // ram_rdata loads it with no logic in between. A tap write into the cached set clears the valid
  // flag when it is taken, which is never in a boundary cycle, so the next period reads the SRAM
  // again.
  logic [31:0]      cache_word [WORDS];
  logic [WORDS-1:0] cache_clk;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      hit_q <= 1'b0;
    end else if (boundary) begin
      hit_q <= hit_next;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cache_valid_q <= 1'b0;
    end else if (boundary) begin
      cache_valid_q <= 1'b1;
    end else if (write_next && (tap_wr_addr[9:5] == set_q)) begin
      cache_valid_q <= 1'b0;
    end
  end

  for (genvar read_slot = 0; read_slot < WORDS; read_slot++) begin : g_cache
    clock_gate u_cache_gate (
      .clk(clk),
      .enable(pick_q[read_slot] && !hit_q),
      .test_enable(scan_en),
      .gclk(cache_clk[read_slot])
    );

    always_ff @(posedge cache_clk[read_slot] or negedge rst_n) begin
      if (!rst_n) begin
        cache_word[read_slot] <= '0;
      end else begin
        cache_word[read_slot] <= ram_rdata;
      end
    end
  end

  // Pre-add
  logic signed [18:0] pre_even_i;
  logic signed [18:0] pre_odd_i;
  logic signed [18:0] pre_even_q;
  logic signed [18:0] pre_odd_q;

  always_ff @(posedge pre_clk or negedge rst_n) begin
    if (!rst_n) begin
      pre_even_i <= '0;
      pre_odd_i <= '0;
      pre_even_q <= '0;
      pre_odd_q <= '0;
    end else begin
      pre_even_i <= 19'(port_i[0]) + 19'(port_i[2]);
      pre_odd_i <= 19'(port_i[1]) + 19'(port_i[3]);
      pre_even_q <= 19'(port_q[0]) + 19'(port_q[2]);
      pre_odd_q <= 19'(port_q[1]) + 19'(port_q[3]);
    end
  end

  // Multiply and add the pair
  // The multiply of slot s follows its load by a cycle, while pick_q[s + 1] is high, and that of
  // the last slot while mul_last_q is.
  logic [WORDS-1:0]   mul_pick;
  logic [31:0]        tap_word;
  logic signed [15:0] tap_even;
  logic signed [15:0] tap_odd;
  logic signed [35:0] pair_i;
  logic signed [35:0] pair_q;

  assign mul_pick = {mul_last_q, pick_q[WORDS-1:1]};

  always_comb begin
    tap_word = '0;
    for (int read_slot = 0; read_slot < WORDS; read_slot++) begin
      tap_word = tap_word | (cache_word[read_slot] & {32{mul_pick[read_slot]}});
    end
  end

  assign tap_even = tap_word[15:0];
  assign tap_odd = tap_word[31:16];

  always_ff @(posedge mul_clk or negedge rst_n) begin
    if (!rst_n) begin
      pair_i <= '0;
      pair_q <= '0;
    end else begin
      pair_i <= 36'(pre_even_i * tap_even) + 36'(pre_odd_i * tap_odd);
      pair_q <= 36'(pre_even_q * tap_even) + 36'(pre_odd_q * tap_odd);
    end
  end

  // Accumulate
  // Each sum starts at the rounding offset of 2^14, so that the rounding needs no adder of its own.
  // The largest sum stays below 2^38 with the offset.
  localparam logic signed [38:0] ROUNDING = 39'sd16384;

  logic signed [38:0] acc_i;
  logic signed [38:0] acc_q;
  logic signed [38:0] acc_base_i;
  logic signed [38:0] acc_base_q;

  assign acc_base_i = acc_first_q ? ROUNDING : acc_i;
  assign acc_base_q = acc_first_q ? ROUNDING : acc_q;

  always_ff @(posedge acc_clk or negedge rst_n) begin
    if (!rst_n) begin
      acc_i <= '0;
      acc_q <= '0;
    end else begin
      acc_i <= acc_base_i + 39'(pair_i);
      acc_q <= acc_base_q + 39'(pair_q);
    end
  end

  // Round and saturate
  logic signed [23:0] scaled_i;
  logic signed [23:0] scaled_q;
  logic signed [19:0] limit_i;
  logic signed [19:0] limit_q;

  assign scaled_i = 24'(acc_i >>> 15);
  assign scaled_q = 24'(acc_q >>> 15);

  always_comb begin
    if (scaled_i > 24'sd524287) begin
      limit_i = 20'sd524287;
    end else if (scaled_i < -24'sd524288) begin
      limit_i = -20'sd524288;
    end else begin
      limit_i = scaled_i[19:0];
    end
    if (scaled_q > 24'sd524287) begin
      limit_q = 20'sd524287;
    end else if (scaled_q < -24'sd524288) begin
      limit_q = -20'sd524288;
    end else begin
      limit_q = scaled_q[19:0];
    end
  end

  always_ff @(posedge out_clk or negedge rst_n) begin
    if (!rst_n) begin
      u_i <= '0;
      u_q <= '0;
    end else begin
      u_i <= limit_i;
      u_q <= limit_q;
    end
  end

endmodule
