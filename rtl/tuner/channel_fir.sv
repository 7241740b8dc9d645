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
  // because the first v_last can't be foreseen and its read of word 0 must not wait.
  // Read the SRAM only in an output period whose set the tap cache does not hold
  logic       hit_q;
  logic       hit_next;
  logic       cache_valid_q;
  logic [4:0] cache_set_q;

  assign hit_next = boundary ? (cache_valid_q && (set_sel == cache_set_q)) : hit_q;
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
      ram_addr <= read_next ? {set_next, 1'b0, slot_next} : tap_wr_addr;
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
  // pick_q[j] is high while word j is on ram_rdata. The multiply, accumulate and output stages
  // follow one cycle apart.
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
  logic tap_clk;
  logic mul_clk;
  logic acc_clk;
  logic out_clk;

  clock_gate u_window_gate (
    .clk(clk),
    .enable(v_valid),
    .test_enable(scan_en),
    .gclk(window_clk)
  );

  clock_gate u_tap_gate (
    .clk(clk),
    .enable(tap_load),
    .test_enable(scan_en),
    .gclk(tap_clk)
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

  // Sample window
  // The window is a ring of NTAPS entries, so each new sample loads one entry and the others keep
  // their clocks stopped. base_q is the entry of the newest sample at the boundary, and each read
  // takes the entry that lies as many samples behind it as its tap's index.
  localparam int POINTER_BITS = $clog2(NTAPS);
  localparam logic [POINTER_BITS-1:0] LAST_ENTRY = POINTER_BITS'(NTAPS - 1);

  logic [POINTER_BITS-1:0] write_ptr;
  logic [POINTER_BITS-1:0] base_q;
  logic signed [17:0]      window_i [NTAPS];
  logic signed [17:0]      window_q [NTAPS];
  logic [NTAPS-1:0]        entry_clk;

  always_ff @(posedge window_clk or negedge rst_n) begin
    if (!rst_n) begin
      write_ptr <= '0;
    end else if (write_ptr == LAST_ENTRY) begin
      write_ptr <= '0;
    end else begin
      write_ptr <= write_ptr + 1'b1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      base_q <= '0;
    end else if (boundary) begin
      base_q <= write_ptr;
    end
  end

  for (genvar entry = 0; entry < NTAPS; entry++) begin : g_entry
    clock_gate u_entry_gate (
      .clk(clk),
      .enable(v_valid && (write_ptr == POINTER_BITS'(entry))),
      .test_enable(scan_en),
      .gclk(entry_clk[entry])
    );

    always_ff @(posedge entry_clk[entry] or negedge rst_n) begin
      if (!rst_n) begin
        window_i[entry] <= '0;
        window_q[entry] <= '0;
      end else begin
        window_i[entry] <= v_i;
        window_q[entry] <= v_q;
      end
    end
  end

  // Entries of taps 2j and 2j+1
  // Word j is on ram_rdata two cycles after the boundary plus j. The entries are found one cycle
  // ahead, from pick_next, and held in registers.
  logic [WORDS-1:0]        pick_next;
  logic [POINTER_BITS-1:0] near_even_sel;
  logic [POINTER_BITS-1:0] far_even_sel;
  logic [POINTER_BITS-1:0] near_odd_sel;
  logic [POINTER_BITS-1:0] far_odd_sel;
  logic [POINTER_BITS-1:0] near_even_sel_q;
  logic [POINTER_BITS-1:0] far_even_sel_q;
  logic [POINTER_BITS-1:0] near_odd_sel_q;
  logic [POINTER_BITS-1:0] far_odd_sel_q;

  assign pick_next = {pick_q[WORDS-2:0], slot == 4'd0};

  function automatic logic [POINTER_BITS-1:0] behind(input logic [POINTER_BITS-1:0] base,
                                                     input int distance);
    logic [POINTER_BITS:0] difference;
    difference = {1'b0, base} - (POINTER_BITS+1)'(distance);
    if (difference[POINTER_BITS]) begin
      difference = difference + (POINTER_BITS+1)'(NTAPS);
    end
    return difference[POINTER_BITS-1:0];
  endfunction

  always_comb begin
    near_even_sel = '0;
    far_even_sel = '0;
    near_odd_sel = '0;
    far_odd_sel = '0;
    for (int j = 0; j < WORDS; j++) begin
      if (pick_next[j]) begin
        near_even_sel = behind(base_q, 2*j);
        far_even_sel = behind(base_q, NTAPS-1 - 2*j);
        near_odd_sel = behind(base_q, 2*j+1);
        far_odd_sel = behind(base_q, NTAPS-2 - 2*j);
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      near_even_sel_q <= '0;
      far_even_sel_q <= '0;
      near_odd_sel_q <= '0;
      far_odd_sel_q <= '0;
    end else if (|pick_next) begin
      near_even_sel_q <= near_even_sel;
      far_even_sel_q <= far_even_sel;
      near_odd_sel_q <= near_odd_sel;
      far_odd_sel_q <= far_odd_sel;
    end
  end

  logic signed [17:0] near_even_i;
  logic signed [17:0] far_even_i;
  logic signed [17:0] near_odd_i;
  logic signed [17:0] far_odd_i;
  logic signed [17:0] near_even_q;
  logic signed [17:0] far_even_q;
  logic signed [17:0] near_odd_q;
  logic signed [17:0] far_odd_q;

  assign near_even_i = window_i[near_even_sel_q];
  assign far_even_i = window_i[far_even_sel_q];
  assign near_odd_i = window_i[near_odd_sel_q];
  assign far_odd_i = window_i[far_odd_sel_q];
  assign near_even_q = window_q[near_even_sel_q];
  assign far_even_q = window_q[far_even_sel_q];
  assign near_odd_q = window_q[near_odd_sel_q];
  assign far_odd_q = window_q[far_odd_sel_q];

  // Tap cache
  // The words of the last set read stay in registers. A period that selects the same set takes
  // them from there, and a tap write into that set also loads the cached word, as the SRAM would.
  // The fill of the last word can meet a write in one cycle, and the write is the newer.
  logic [31:0]      cache_word [WORDS];
  logic [WORDS-1:0] cache_clk;
  logic [WORDS-1:0] write_hit;
  logic [31:0]      cache_pick;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      hit_q <= 1'b0;
      cache_valid_q <= 1'b0;
      cache_set_q <= '0;
    end else if (boundary) begin
      hit_q <= hit_next;
      cache_valid_q <= 1'b1;
      cache_set_q <= set_sel;
    end
  end

  for (genvar word = 0; word < WORDS; word++) begin : g_cache
    assign write_hit[word] = ram_wen && (ram_addr[9:5] == cache_set_q) && !ram_addr[4]
                          && (ram_addr[3:0] == 4'(word));

    clock_gate u_cache_gate (
      .clk(clk),
      .enable((pick_q[word] && !hit_q) || write_hit[word]),
      .test_enable(scan_en),
      .gclk(cache_clk[word])
    );

    always_ff @(posedge cache_clk[word] or negedge rst_n) begin
      if (!rst_n) begin
        cache_word[word] <= '0;
      end else begin
        cache_word[word] <= write_hit[word] ? ram_wdata : ram_rdata;
      end
    end
  end

  always_comb begin
    cache_pick = '0;
    for (int j = 0; j < WORDS; j++) begin
      cache_pick = cache_pick | (cache_word[j] & {32{pick_q[j]}});
    end
  end

  // Pre-add and tap capture
  // Only a selector stands between ram_rdata and tap_q, since the SRAM's clock-to-output leaves
  // little room for logic.
  logic signed [18:0] pre_even_i;
  logic signed [18:0] pre_odd_i;
  logic signed [18:0] pre_even_q;
  logic signed [18:0] pre_odd_q;
  logic [31:0]        tap_q;

  always_ff @(posedge tap_clk or negedge rst_n) begin
    if (!rst_n) begin
      pre_even_i <= '0;
      pre_odd_i <= '0;
      pre_even_q <= '0;
      pre_odd_q <= '0;
      tap_q <= '0;
    end else begin
      pre_even_i <= 19'(near_even_i) + 19'(far_even_i);
      pre_odd_i <= 19'(near_odd_i) + 19'(far_odd_i);
      pre_even_q <= 19'(near_even_q) + 19'(far_even_q);
      pre_odd_q <= 19'(near_odd_q) + 19'(far_odd_q);
      tap_q <= hit_q ? cache_pick : ram_rdata;
    end
  end

  // Multiply and add the pair
  logic signed [15:0] tap_even;
  logic signed [15:0] tap_odd;
  logic signed [35:0] pair_i;
  logic signed [35:0] pair_q;

  assign tap_even = tap_q[15:0];
  assign tap_odd = tap_q[31:16];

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
  logic signed [38:0] acc_i;
  logic signed [38:0] acc_q;
  logic signed [38:0] acc_base_i;
  logic signed [38:0] acc_base_q;

  assign acc_base_i = acc_first_q ? '0 : acc_i;
  assign acc_base_q = acc_first_q ? '0 : acc_q;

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

  assign scaled_i = 24'((acc_i + 39'sd16384) >>> 15);
  assign scaled_q = 24'((acc_q + 39'sd16384) >>> 15);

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
