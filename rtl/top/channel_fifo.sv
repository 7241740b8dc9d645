// Channel FIFO

module channel_fifo (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        wr_en,
  input  logic [31:0] wr_data,
  output logic        full,
  output logic        nearly_full,
  output logic        head_valid_q,
  output logic [31:0] head_q,
  input  logic        pop
);

  logic [8:0]  wr_ptr_q;
  logic [8:0]  rd_ptr_q;
  logic [8:0]  count_q;
  logic        rd_en_q;
  logic        rd_data_valid_q;
  logic        issue;
  logic [31:0] rd_data;
  logic        head_clk;

  // Count every word the channel holds, head and reads in flight included
  assign full = count_q[8];
  assign nearly_full = count_q[8] | (&count_q[7:0]);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      count_q <= '0;
      wr_ptr_q <= '0;
    end else begin
      count_q <= count_q + {8'd0, wr_en} - {8'd0, pop};
      wr_ptr_q <= wr_ptr_q + {8'd0, wr_en};
    end
  end

  // Read one word at a time into the head register
  assign issue = (wr_ptr_q != rd_ptr_q) & ~rd_en_q & ~rd_data_valid_q & (~head_valid_q | pop);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rd_en_q <= 1'b0;
      rd_data_valid_q <= 1'b0;
      rd_ptr_q <= '0;
      head_valid_q <= 1'b0;
    end else begin
      rd_en_q <= issue;
      rd_data_valid_q <= rd_en_q;
      rd_ptr_q <= rd_ptr_q + {8'd0, rd_en_q};
      head_valid_q <= rd_data_valid_q | (head_valid_q & ~pop);
    end
  end

  fifo_ram u_fifo_ram (
    .clk     (clk),
    .wr_en   (wr_en),
    .wr_addr (wr_ptr_q[7:0]),
    .wr_data (wr_data),
    .rd_en   (rd_en_q),
    .rd_addr (rd_ptr_q[7:0]),
    .rd_data (rd_data)
  );

  // Capture the read data with nothing in front of the register
  clock_gate u_head_gate (
    .clk         (clk),
    .enable      (rd_data_valid_q),
    .test_enable (scan_en),
    .gclk        (head_clk)
  );

  always_ff @(posedge head_clk or negedge rst_n) begin
    if (!rst_n) begin
      head_q <= '0;
    end else begin
      head_q <= rd_data;
    end
  end

endmodule
