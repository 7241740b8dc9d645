// Configuration packet decoder

module config_decoder (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic [31:0]      cfg_data,
  input  logic             cfg_valid,
  output logic             cfg_ready,

  output logic [3:0]       wr_mask_q,
  output logic [10:0]      wr_addr_q,
  output logic [31:0]      wr_data_q,
  input  logic [3:0]       wr_take,

  output logic [3:0][15:0] agc_target,
  output logic [3:0][3:0]  agc_step,
  output logic [3:0]       gain_fixed,
  output logic [3:0][15:0] gain_value
);

  localparam logic [31:0] SyncWord = 32'hA5C3_5A3C;

  typedef enum logic [1:0] {
    Search  = 2'd0,
    Command = 2'd1,
    Data    = 2'd2
  } state_t;

  // Link input with a skid register, so cfg_ready can come from a register
  logic        ready_q;
  logic        link_valid_q;
  logic [31:0] link_data_q;
  logic        skid_valid_q;
  logic [31:0] skid_data_q;
  logic        link_in;
  logic        take;
  logic        link_free;

  assign cfg_ready = ready_q;
  assign link_in = cfg_valid & ready_q;
  assign link_free = ~link_valid_q | take;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ready_q <= 1'b0;
      link_valid_q <= 1'b0;
      link_data_q <= '0;
      skid_valid_q <= 1'b0;
      skid_data_q <= '0;
    end else if (link_free) begin
      link_valid_q <= skid_valid_q | link_in;
      link_data_q <= skid_valid_q ? skid_data_q : cfg_data;
      skid_valid_q <= 1'b0;
      ready_q <= 1'b1;
    end else if (link_in) begin
      skid_valid_q <= 1'b1;
      skid_data_q <= cfg_data;
      ready_q <= 1'b0;
    end
  end

  // Check the command word
  state_t      state_q;
  logic [2:0]  target_q;
  logic [10:0] addr_q;
  logic [9:0]  left_q;
  logic        is_sync;
  logic        command_ok;
  logic        to_top;
  logic        tuner_free;
  logic [3:0]  tuner_mask;

  assign is_sync = link_data_q == SyncWord;
  assign command_ok = (crc8(link_data_q[31:8]) == link_data_q[7:0]) & (link_data_q[31:29] <= 3'd5) & (link_data_q[17:8] != 10'd0);
  assign to_top = target_q == 3'd5;
  assign tuner_free = (wr_mask_q & ~wr_take) == 4'b0000;
  assign take = link_valid_q & ((state_q != Data) | to_top | tuner_free);
  assign tuner_mask = target_q[2] ? 4'b1111 : (4'b0001 << target_q[1:0]);

  // Follow the packet
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state_q <= Search;
      target_q <= '0;
      addr_q <= '0;
      left_q <= '0;
    end else if (take) begin
      case (state_q)
        Search: begin
          if (is_sync) begin
            state_q <= Command;
          end
        end
        Command: begin
          if (is_sync) begin
            state_q <= Command;
          end else if (command_ok) begin
            state_q <= Data;
            target_q <= link_data_q[31:29];
            addr_q <= link_data_q[28:18];
            left_q <= link_data_q[17:8];
          end else begin
            state_q <= Search;
          end
        end
        default: begin
          addr_q <= addr_q + 11'd1;
          left_q <= left_q - 10'd1;
          if (left_q == 10'd1) begin
            state_q <= Search;
          end
        end
      endcase
    end
  end

  // Pass tuner words to the hub, which clears each tuner's bit as it takes the word
  logic tuner_word;
  logic tuner_clk;

  assign tuner_word = take & (state_q == Data) & ~to_top;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      wr_mask_q <= '0;
    end else if (tuner_word) begin
      wr_mask_q <= tuner_mask;
    end else begin
      wr_mask_q <= wr_mask_q & ~wr_take;
    end
  end

  clock_gate u_tuner_gate (
    .clk         (clk),
    .enable      (tuner_word),
    .test_enable (scan_en),
    .gclk        (tuner_clk)
  );

  always_ff @(posedge tuner_clk or negedge rst_n) begin
    if (!rst_n) begin
      wr_addr_q <= '0;
      wr_data_q <= '0;
    end else begin
      wr_addr_q <= addr_q;
      wr_data_q <= link_data_q;
    end
  end

  // Write the top registers, words to other addresses are dropped
  logic top_word;

  assign top_word = take & (state_q == Data) & to_top & (addr_q[10:4] == 7'd0);

  for (genvar k = 0; k < 4; k++) begin : g_channel
    logic [15:0] agc_target_q;
    logic [3:0]  agc_step_q;
    logic        gain_fixed_q;
    logic [15:0] gain_value_q;
    logic target_clk;
    logic step_clk;
    logic gain_clk;
    logic channel_word;

    assign channel_word = top_word & (addr_q[3:2] == 2'(k));

    clock_gate u_target_gate (
      .clk         (clk),
      .enable      (channel_word & (addr_q[1:0] == 2'd0)),
      .test_enable (scan_en),
      .gclk        (target_clk)
    );

    assign agc_target[k] = agc_target_q;
    assign agc_step[k] = agc_step_q;
    assign gain_fixed[k] = gain_fixed_q;
    assign gain_value[k] = gain_value_q;

    always_ff @(posedge target_clk or negedge rst_n) begin
      if (!rst_n) begin
        agc_target_q <= 16'd34816;
      end else begin
        agc_target_q <= link_data_q[15:0];
      end
    end

    clock_gate u_step_gate (
      .clk         (clk),
      .enable      (channel_word & (addr_q[1:0] == 2'd1)),
      .test_enable (scan_en),
      .gclk        (step_clk)
    );

    always_ff @(posedge step_clk or negedge rst_n) begin
      if (!rst_n) begin
        agc_step_q <= 4'd4;
      end else begin
        agc_step_q <= link_data_q[3:0];
      end
    end

    clock_gate u_gain_gate (
      .clk         (clk),
      .enable      (channel_word & (addr_q[1:0] == 2'd2)),
      .test_enable (scan_en),
      .gclk        (gain_clk)
    );

    always_ff @(posedge gain_clk or negedge rst_n) begin
      if (!rst_n) begin
        gain_fixed_q <= 1'b0;
        gain_value_q <= '0;
      end else begin
        gain_fixed_q <= link_data_q[16];
        gain_value_q <= link_data_q[15:0];
      end
    end
  end

  // CRC-8, polynomial x^8 + x^2 + x + 1, first bit 31
  function automatic logic [7:0] crc8(input logic [23:0] bits);
    logic [7:0] crc;
    crc = 8'h00;
    for (int i = 23; i >= 0; i--) begin
      crc = {crc[6:0], 1'b0} ^ ((crc[7] ^ bits[i]) ? 8'h07 : 8'h00);
    end
    return crc;
  endfunction

endmodule
