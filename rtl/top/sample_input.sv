// Sample input register

module sample_input (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [23:0] adc_data,
  input  logic        adc_valid,
  output logic [23:0] adc_data_pin_q,
  output logic        adc_valid_pin_q
);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      adc_data_pin_q <= '0;
      adc_valid_pin_q <= 1'b0;
    end else begin
      adc_data_pin_q <= adc_data;
      adc_valid_pin_q <= adc_valid;
    end
  end

endmodule
