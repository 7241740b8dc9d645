// AGC loop filter

module agc_loop (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic [15:0] pwr_data,
  input  logic        pwr_valid,
  input  logic [15:0] agc_target,
  input  logic [3:0]  agc_step,
  input  logic        gain_fixed,
  input  logic [15:0] gain_value,
  output logic [12:0] gain_q
);

  localparam logic signed [18:0] GainMax = 19'sd8191;
  localparam logic signed [18:0] GainMin = -19'sd8192;

  // gain_q and format_q hold {r - 5, mantissa}, where r is the rounding shift
  localparam logic [12:0] GainUnity = {4'd7, 9'd256};

  logic               err_valid_q;
  logic               level_valid_q;
  logic               format_valid_q;
  logic signed [17:0] err_q;
  logic signed [13:0] level_q;
  logic [12:0]        format_q;

  logic err_clk;
  logic level_clk;
  logic format_clk;
  logic gain_clk;

  // Track the estimate through the stages
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      err_valid_q <= 1'b0;
      level_valid_q <= 1'b0;
      format_valid_q <= 1'b0;
    end else begin
      err_valid_q <= pwr_valid;
      level_valid_q <= err_valid_q;
      format_valid_q <= level_valid_q;
    end
  end

  // Form the error against the output power
  logic signed [17:0] err_sum;

  assign err_sum = $signed({2'b00, agc_target}) - $signed({2'b00, pwr_data}) - $signed({{3{level_q[13]}}, level_q, 1'b0});

  clock_gate u_err_gate (
    .clk         (clk),
    .enable      (pwr_valid),
    .test_enable (scan_en),
    .gclk        (err_clk)
  );

  always_ff @(posedge err_clk or negedge rst_n) begin
    if (!rst_n) begin
      err_q <= '0;
    end else begin
      err_q <= err_sum;
    end
  end

  // Integrate or take the fixed gain, then clamp
  logic signed [17:0] err_step;
  logic signed [18:0] level_sum;
  logic signed [13:0] level_next;

  assign err_step = err_q >>> ({1'b0, agc_step} + 5'd1);

  always_comb begin
    if (gain_fixed) begin
      level_sum = $signed({{3{gain_value[15]}}, gain_value});
    end else begin
      level_sum = $signed({{5{level_q[13]}}, level_q}) + $signed({err_step[17], err_step});
    end

    if (level_sum > GainMax) begin
      level_next = 14'sd8191;
    end else if (level_sum < GainMin) begin
      level_next = -14'sd8192;
    end else begin
      level_next = level_sum[13:0];
    end
  end

  clock_gate u_level_gate (
    .clk         (clk),
    .enable      (err_valid_q),
    .test_enable (scan_en),
    .gclk        (level_clk)
  );

  always_ff @(posedge level_clk or negedge rst_n) begin
    if (!rst_n) begin
      level_q <= '0;
    end else begin
      level_q <= level_next;
    end
  end

  // Split the gain into shift and mantissa
  logic [3:0] shift_next;
  logic [8:0] mantissa_next;

  assign shift_next = 4'd7 - level_q[13:10];

  always_comb begin
    case (level_q[9:6])
      4'd0:    mantissa_next = 9'd256;
      4'd1:    mantissa_next = 9'd267;
      4'd2:    mantissa_next = 9'd279;
      4'd3:    mantissa_next = 9'd292;
      4'd4:    mantissa_next = 9'd304;
      4'd5:    mantissa_next = 9'd318;
      4'd6:    mantissa_next = 9'd332;
      4'd7:    mantissa_next = 9'd347;
      4'd8:    mantissa_next = 9'd362;
      4'd9:    mantissa_next = 9'd378;
      4'd10:   mantissa_next = 9'd395;
      4'd11:   mantissa_next = 9'd412;
      4'd12:   mantissa_next = 9'd431;
      4'd13:   mantissa_next = 9'd450;
      4'd14:   mantissa_next = 9'd470;
      default: mantissa_next = 9'd490;
    endcase
  end

  clock_gate u_format_gate (
    .clk         (clk),
    .enable      (level_valid_q),
    .test_enable (scan_en),
    .gclk        (format_clk)
  );

  always_ff @(posedge format_clk or negedge rst_n) begin
    if (!rst_n) begin
      format_q <= GainUnity;
    end else begin
      format_q <= {shift_next, mantissa_next};
    end
  end

  // Hand the gain to the requantizer
  clock_gate u_gain_gate (
    .clk         (clk),
    .enable      (format_valid_q),
    .test_enable (scan_en),
    .gclk        (gain_clk)
  );

  always_ff @(posedge gain_clk or negedge rst_n) begin
    if (!rst_n) begin
      gain_q <= GainUnity;
    end else begin
      gain_q <= format_q;
    end
  end

endmodule
