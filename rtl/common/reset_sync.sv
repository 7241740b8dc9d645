// Reset synchronizer

module reset_sync #(
  parameter int STAGES = 2
) (
  input  logic clk,
  input  logic rst_n_in,
  input  logic test_mode,
  output logic rst_n_out
);

  logic [STAGES:0] chain;

  assign chain[0] = 1'b1;

  // Assert at once, release after STAGES edges
  for (genvar stage = 0; stage < STAGES; stage++) begin : g_stage
    logic stage_q;

    always_ff @(posedge clk or negedge rst_n_in) begin
      if (!rst_n_in) begin
        stage_q <= 1'b0;
      end else begin
        stage_q <= chain[stage];
      end
    end

    assign chain[stage+1] = stage_q;
  end

  // Bypass the stages in test mode
  assign rst_n_out = test_mode ? rst_n_in : chain[STAGES];

endmodule
