// Shared requantizer

module requantizer (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic [3:0][19:0] iq_i,
  input  logic [3:0][19:0] iq_q,
  input  logic [3:0]       iq_valid,
  input  logic [3:0][12:0] gain,
  input  logic [3:0]       fifo_full,
  input  logic [3:0]       fifo_nearly_full,
  output logic [3:0]       wr_en_q,
  output logic [3:0][31:0] wr_data
);

  localparam logic [31:0] Marker = {16'h8000, 16'h8000};

  // Decide the whole slot on arrival
  logic       arrival;
  logic [3:0] lacks_room;
  logic       drop;
  logic [3:0] keep_q;
  logic [3:0] pending_q;
  logic [31:0] wr_data_q;

  assign arrival = |iq_valid;
  assign lacks_room = iq_valid & (fifo_full | (pending_q & fifo_nearly_full));
  assign drop = |lacks_room;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      keep_q <= '0;
      pending_q <= '0;
    end else if (arrival) begin
      if (drop) begin
        keep_q <= '0;
        pending_q <= pending_q | iq_valid;
      end else begin
        keep_q <= iq_valid;
        pending_q <= pending_q & ~iq_valid;
      end
    end
  end

  // Serve channel k in the k-th cycle after arrival
  logic [2:0] serve_q;
  logic [3:0] select;

  assign select = {serve_q, arrival};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      serve_q <= '0;
    end else begin
      serve_q <= {serve_q[1:0], arrival};
    end
  end

  // Count each channel's dropped slots until its marker is written
  // The cycle after arrival carries only marker writes, so the count is cleared there.
  logic             marker_cycle;
  logic [3:0][15:0] lost_q;

  assign marker_cycle = serve_q[0];

  // Clock the counts only in the two cycles of a slot that can change them
  logic lost_clk;

  clock_gate u_lost_gate (
    .clk         (clk),
    .enable      (arrival | marker_cycle),
    .test_enable (scan_en),
    .gclk        (lost_clk)
  );

  always_ff @(posedge lost_clk or negedge rst_n) begin
    if (!rst_n) begin
      lost_q <= '0;
    end else begin
      for (int k = 0; k < 4; k++) begin
        if (arrival & drop & iq_valid[k]) begin
          if (~&lost_q[k]) begin
            lost_q[k] <= lost_q[k] + 16'd1;
          end
        end else if (marker_cycle & wr_en_q[k]) begin
          lost_q[k] <= '0;
        end
      end
    end
  end

  // Stage 1: pick the channel and its gain
  logic        pick_valid_q;
  logic [1:0]  pick_chan_q;
  logic [19:0] pick_i_q;
  logic [19:0] pick_q_q;
  logic [3:0]  pick_shift_q;
  logic [8:0]  pick_mantissa_q;
  logic [19:0] select_i;
  logic [19:0] select_q;
  logic [12:0] select_gain;
  logic [1:0]  select_chan;
  logic        pick_clk;

  always_comb begin
    select_i = '0;
    select_q = '0;
    select_gain = '0;
    for (int k = 0; k < 4; k++) begin
      select_i = select_i | (iq_i[k] & {20{select[k]}});
      select_q = select_q | (iq_q[k] & {20{select[k]}});
      select_gain = select_gain | (gain[k] & {13{select[k]}});
    end
  end

  assign select_chan = {select[3] | select[2], select[3] | select[1]};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pick_valid_q <= 1'b0;
    end else begin
      pick_valid_q <= |select;
    end
  end

  clock_gate u_pick_gate (
    .clk         (clk),
    .enable      (|select),
    .test_enable (scan_en),
    .gclk        (pick_clk)
  );

  always_ff @(posedge pick_clk or negedge rst_n) begin
    if (!rst_n) begin
      pick_chan_q <= '0;
      pick_i_q <= '0;
      pick_q_q <= '0;
      pick_shift_q <= '0;
      pick_mantissa_q <= '0;
    end else begin
      pick_chan_q <= select_chan;
      pick_i_q <= select_i;
      pick_q_q <= select_q;
      pick_shift_q <= select_gain[12:9];
      pick_mantissa_q <= select_gain[8:0];
    end
  end

  // Stage 2: multiply by the mantissa and drop the fixed part of the shift
  logic               mult_valid_q;
  logic               mult_enable;
  logic [1:0]         mult_chan_q;
  logic [3:0]         mult_shift_q;
  logic signed [24:0] mult_i_q;
  logic signed [24:0] mult_q_q;
  logic               mult_clk;

  assign mult_enable = pick_valid_q & keep_q[pick_chan_q];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mult_valid_q <= 1'b0;
    end else begin
      mult_valid_q <= mult_enable;
    end
  end

  clock_gate u_mult_gate (
    .clk         (clk),
    .enable      (mult_enable),
    .test_enable (scan_en),
    .gclk        (mult_clk)
  );

  always_ff @(posedge mult_clk or negedge rst_n) begin
    if (!rst_n) begin
      mult_chan_q <= '0;
      mult_shift_q <= '0;
      mult_i_q <= '0;
      mult_q_q <= '0;
    end else begin
      mult_chan_q <= pick_chan_q;
      mult_shift_q <= pick_shift_q;
      mult_i_q <= scale_product(pick_i_q, pick_mantissa_q);
      mult_q_q <= scale_product(pick_q_q, pick_mantissa_q);
    end
  end

  // Stage 3: shift right by the rest of r - 1
  logic               scale_valid_q;
  logic [1:0]         scale_chan_q;
  logic signed [24:0] scale_i_q;
  logic signed [24:0] scale_q_q;
  logic               scale_clk;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      scale_valid_q <= 1'b0;
    end else begin
      scale_valid_q <= mult_valid_q;
    end
  end

  clock_gate u_scale_gate (
    .clk         (clk),
    .enable      (mult_valid_q),
    .test_enable (scan_en),
    .gclk        (scale_clk)
  );

  always_ff @(posedge scale_clk or negedge rst_n) begin
    if (!rst_n) begin
      scale_chan_q <= '0;
      scale_i_q <= '0;
      scale_q_q <= '0;
    end else begin
      scale_chan_q <= mult_chan_q;
      scale_i_q <= mult_i_q >>> mult_shift_q;
      scale_q_q <= mult_q_q >>> mult_shift_q;
    end
  end

  // Stage 4: round the last bit and saturate
  // (p + 2^(r-1)) >>> r equals ((p >>> (r-1)) + 1) >>> 1, so only the last bit is rounded here.
  logic signed [15:0] round_i;
  logic signed [15:0] round_q;

  always_comb begin
    round_i = saturate(scale_i_q);
    round_q = saturate(scale_q_q);
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      wr_en_q <= '0;
      wr_data_q <= '0;
    end else if (arrival) begin
      wr_en_q <= pending_q & iq_valid & {4{~drop}};
      wr_data_q <= Marker;
    end else begin
      wr_en_q <= {4{scale_valid_q}} & (4'b0001 << scale_chan_q);
      wr_data_q <= {round_i, round_q};
    end
  end

  // Put each channel's count into the Q half of its marker
  always_comb begin
    for (int k = 0; k < 4; k++) begin
      wr_data[k] = marker_cycle ? {wr_data_q[31:16], lost_q[k]} : wr_data_q;
    end
  end

  // Every shift r - 1 is at least 4, so the product keeps only its upper 25 bits
  // The product is formed unsigned on sign-extended operands, which gives the same 29 bits as a signed one
  function automatic logic signed [24:0] scale_product(input logic [19:0] sample, input logic [8:0] mantissa);
    logic [28:0] product;
    product = {{9{sample[19]}}, sample} * {20'd0, mantissa};
    return 25'(product >> 4);
  endfunction

  function automatic logic signed [15:0] saturate(input logic signed [24:0] value);
    logic signed [24:0] rounded;
    rounded = (value + 25'sd1) >>> 1;
    if (rounded > 25'sd32767) begin
      return 16'sd32767;
    end else if (rounded < -25'sd32767) begin
      return -16'sd32767;
    end else begin
      return rounded[15:0];
    end
  endfunction

endmodule
