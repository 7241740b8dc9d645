// Tuner write queue and registers

module tuner_config (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        reg_valid,
  input  logic [10:0] reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        ready,
  output logic        tap_wr_valid,
  output logic [9:0]  tap_wr_addr,
  output logic [31:0] tap_wr_data,
  input  logic        tap_wr_ready,
  output logic [31:0] freq,
  output logic [15:0] phase_off,
  output logic [4:0]  set_sel,
  output logic [3:0]  avg_k,
  output logic        enable
);

  localparam int DEPTH = 8;

  // Queue state
  logic [42:0] entry [DEPTH];
  logic [2:0]  write_ptr;
  logic [2:0]  read_ptr;
  logic [3:0]  count;
  logic [42:0] head;
  logic [10:0] head_addr;
  logic [31:0] head_data;
  logic        head_valid;
  logic        head_is_tap;
  logic        pop;
  logic        reg_pop;

  assign head = entry[read_ptr];
  assign head_addr = head[42:32];
  assign head_data = head[31:0];
  assign head_valid = count != 4'd0;
  assign head_is_tap = ~head_addr[10];

  // Leave in order: register words at once, tap words when the FIR takes them
  assign tap_wr_valid = head_valid & head_is_tap;
  assign tap_wr_addr = head_addr[9:0];
  assign tap_wr_data = head_data;
  assign reg_pop = head_valid & ~head_is_tap;
  assign pop = reg_pop | (tap_wr_valid & tap_wr_ready);

  // Admit only what can still arrive
  // A word in reg_valid was allowed by ready four cycles earlier: ready goes through
  // reg_ready_pin_q, the hub's capture register and the hub's reg_valid register, and arrives
  // in reg_valid_pin_q. While ready is high, the word in reg_valid now and the four words that
  // ready may already have allowed behind it must all fit, so count + reg_valid <= 4. After
  // ready falls, at most those four still arrive, and the queue then holds at most 8.
  assign ready = (5'(count) + 5'(reg_valid)) <= 5'd4;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_ptr <= '0;
      read_ptr <= '0;
      count <= '0;
    end else begin
      if (reg_valid) begin
        write_ptr <= write_ptr + 3'd1;
      end
      if (pop) begin
        read_ptr <= read_ptr + 3'd1;
      end
      count <= count + 4'(reg_valid) - 4'(pop);
    end
  end

  // Entries
  for (genvar e = 0; e < DEPTH; e++) begin : g_entry
    logic        entry_clk;
    logic [42:0] data_q;

    clock_gate u_gate (
      .clk(clk),
      .enable(reg_valid && (write_ptr == 3'(e))),
      .test_enable(scan_en),
      .gclk(entry_clk)
    );

    always_ff @(posedge entry_clk or negedge rst_n) begin
      if (!rst_n) begin
        data_q <= '0;
      end else begin
        data_q <= {reg_addr, reg_wdata};
      end
    end

    assign entry[e] = data_q;
  end

  // Registers
  logic freq_clk;
  logic phase_clk;

  clock_gate u_freq_gate (
    .clk(clk),
    .enable(reg_pop && (head_addr == 11'h400)),
    .test_enable(scan_en),
    .gclk(freq_clk)
  );

  clock_gate u_phase_gate (
    .clk(clk),
    .enable(reg_pop && (head_addr == 11'h401)),
    .test_enable(scan_en),
    .gclk(phase_clk)
  );

  always_ff @(posedge freq_clk or negedge rst_n) begin
    if (!rst_n) begin
      freq <= '0;
    end else begin
      freq <= head_data;
    end
  end

  always_ff @(posedge phase_clk or negedge rst_n) begin
    if (!rst_n) begin
      phase_off <= '0;
    end else begin
      phase_off <= head_data[15:0];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      set_sel <= '0;
      avg_k <= 4'd4;
      enable <= 1'b0;
    end else if (reg_pop) begin
      if (head_addr == 11'h402) begin
        set_sel <= head_data[4:0];
      end
      if (head_addr == 11'h403) begin
        avg_k <= head_data[3:0];
      end
      if (head_addr == 11'h404) begin
        enable <= head_data[0];
      end
    end
  end

endmodule
