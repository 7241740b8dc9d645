// Channel power estimator

module power_estimator (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,
  input  logic               u_valid,
  input  logic               u_en,
  input  logic signed [19:0] u_i,
  input  logic signed [19:0] u_q,
  input  logic [3:0]         avg_k,
  output logic               est_valid,
  output logic [15:0]        est_data
);

  // Stage control
  // A disabled channel clears the average, so an estimate never rests on samples taken before the
  // taps were loaded.
  logic delta_load_q;
  logic average_load_q;
  logic log_load_q;
  logic enabled_1_q;
  logic enabled_2_q;
  logic enabled_3_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      delta_load_q <= 1'b0;
      average_load_q <= 1'b0;
      log_load_q <= 1'b0;
      enabled_1_q <= 1'b0;
      enabled_2_q <= 1'b0;
      enabled_3_q <= 1'b0;
      est_valid <= 1'b0;
    end else begin
      delta_load_q <= u_valid;
      average_load_q <= delta_load_q;
      log_load_q <= average_load_q;
      enabled_1_q <= u_valid & u_en;
      enabled_2_q <= enabled_1_q;
      enabled_3_q <= enabled_2_q;
      est_valid <= enabled_3_q;
    end
  end

  // Clock gates
  logic square_clk;
  logic delta_clk;
  logic average_clk;
  logic log_clk;

  clock_gate u_square_gate (
    .clk(clk),
    .enable(u_valid),
    .test_enable(scan_en),
    .gclk(square_clk)
  );

  clock_gate u_delta_gate (
    .clk(clk),
    .enable(delta_load_q),
    .test_enable(scan_en),
    .gclk(delta_clk)
  );

  clock_gate u_average_gate (
    .clk(clk),
    .enable(average_load_q),
    .test_enable(scan_en),
    .gclk(average_clk)
  );

  clock_gate u_log_gate (
    .clk(clk),
    .enable(log_load_q),
    .test_enable(scan_en),
    .gclk(log_clk)
  );

  // Sum of squares
  logic [39:0] power;
  logic [3:0]  k_q;

  always_ff @(posedge square_clk or negedge rst_n) begin
    if (!rst_n) begin
      power <= '0;
      k_q <= '0;
    end else begin
      power <= 40'(u_i * u_i) + 40'(u_q * u_q);
      k_q <= avg_k;
    end
  end

  // Difference to the average
  logic [39:0]        average;
  logic signed [40:0] delta;

  always_ff @(posedge delta_clk or negedge rst_n) begin
    if (!rst_n) begin
      delta <= '0;
    end else begin
      delta <= $signed(41'(power)) - $signed(41'(average));
    end
  end

  // Average
  logic [39:0] average_next;

  assign average_next = enabled_2_q ? 40'($signed(41'(average)) + (delta >>> k_q)) : '0;

  always_ff @(posedge average_clk or negedge rst_n) begin
    if (!rst_n) begin
      average <= '0;
    end else begin
      average <= average_next;
    end
  end

  // Log2 by normalizing
  // Six shifts bring the leading one to bit 39, and the shift count gives the exponent. After each
  // shift only the bits that can still reach the fraction are kept, so norm_n holds the top bits.
  logic [5:0]  zeros;
  logic [39:0] norm_5;
  logic [25:0] norm_4;
  logic [17:0] norm_3;
  logic [13:0] norm_2;
  logic [11:0] norm_1;
  logic [9:0]  fraction;
  logic [5:0]  exponent;
  logic [15:0] log_value;

  assign zeros[5] = average[39:8] == '0;
  assign norm_5 = zeros[5] ? {average[7:0], 32'd0} : average;
  assign zeros[4] = norm_5[39:24] == '0;
  assign norm_4 = zeros[4] ? {norm_5[23:0], 2'd0} : norm_5[39:14];
  assign zeros[3] = norm_4[25:18] == '0;
  assign norm_3 = zeros[3] ? norm_4[17:0] : norm_4[25:8];
  assign zeros[2] = norm_3[17:14] == '0;
  assign norm_2 = zeros[2] ? norm_3[13:0] : norm_3[17:4];
  assign zeros[1] = norm_2[13:12] == '0;
  assign norm_1 = zeros[1] ? norm_2[11:0] : norm_2[13:2];
  assign zeros[0] = ~norm_1[11];
  assign fraction = zeros[0] ? norm_1[9:0] : norm_1[10:1];
  assign exponent = 6'd39 - zeros;

  // Report 0 for an average of 0
  assign log_value = (norm_1[11:10] == 2'b00) ? 16'd0 : {exponent, fraction};

  always_ff @(posedge log_clk or negedge rst_n) begin
    if (!rst_n) begin
      est_data <= '0;
    end else begin
      est_data <= log_value;
    end
  end

endmodule
