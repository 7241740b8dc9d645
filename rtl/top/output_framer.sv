// Output framer

module output_framer (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic [3:0]       head_valid,
  input  logic [3:0][31:0] head_data,
  output logic [3:0]       pop,
  output logic [31:0]      out_data,
  output logic [1:0]       out_chan,
  output logic             out_valid,
  input  logic             out_ready
);

  logic [1:0]  last_q;
  logic        ready_q;
  logic        skid_valid_q;
  logic [31:0] skid_data_q;
  logic [1:0]  skid_chan_q;
  logic [1:0]  pick;
  logic        pick_valid;
  logic [31:0] word;
  logic        take;
  logic        skid_clk;

  // Pick the next non-empty channel after the one last served
  always_comb begin
    pick = last_q;
    pick_valid = 1'b0;
    for (int step = 4; step >= 1; step--) begin
      if (head_valid[2'(last_q + 2'(step))]) begin
        pick = 2'(last_q + 2'(step));
        pick_valid = 1'b1;
      end
    end
  end

  assign word = head_data[pick];
  assign take = pick_valid & ready_q;
  assign pop = {4{take}} & (4'b0001 << pick);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      last_q <= 2'd3;
    end else if (take) begin
      last_q <= pick;
    end
  end

  // Hold a word taken while the output register is stalled
  clock_gate u_skid_gate (
    .clk         (clk),
    .enable      (take),
    .test_enable (scan_en),
    .gclk        (skid_clk)
  );

  always_ff @(posedge skid_clk or negedge rst_n) begin
    if (!rst_n) begin
      skid_data_q <= '0;
      skid_chan_q <= '0;
    end else begin
      skid_data_q <= word;
      skid_chan_q <= pick;
    end
  end

  // Load the output register on out_ready alone, everything else is settled a cycle early
  logic        load;
  logic [31:0] load_data;
  logic [1:0]  load_chan;
  logic        held_valid;

  assign load = out_ready | ~out_valid;
  assign load_data = skid_valid_q ? skid_data_q : word;
  assign load_chan = skid_valid_q ? skid_chan_q : pick;
  assign held_valid = skid_valid_q | take;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_data <= '0;
      out_chan <= '0;
      out_valid <= 1'b0;
      skid_valid_q <= 1'b0;
      ready_q <= 1'b0;
    end else if (load) begin
      out_data <= load_data;
      out_chan <= load_chan;
      out_valid <= held_valid;
      skid_valid_q <= 1'b0;
      ready_q <= 1'b1;
    end else begin
      skid_valid_q <= held_valid;
      ready_q <= ~held_valid;
    end
  end

endmodule
