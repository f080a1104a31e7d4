// Read side of the sample FIFO, one sample a cycle into the read register.
module sample_fifo_rd (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [7:0][20:0] fifo_data,
  input  logic [3:0]  wr_ptr_gray,
  output logic        sample_valid,
  output logic        sample_edge,
  output logic [11:0] sample_time,
  output logic [7:0]  sample_env
);

  logic [3:0] wr_gray_sync;
  logic [3:0] rd_ptr;
  logic [3:0] rd_ptr_next;
  logic [3:0] rd_ptr_gray;
  logic       fifo_empty;

  // POINTER SYNCHRONIZER
  sync2 #(
    .W (4)
  ) u_sync_wr_ptr (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (wr_ptr_gray),
    .q     (wr_gray_sync)
  );

  // READ
  assign fifo_empty = (wr_gray_sync == rd_ptr_gray);
  assign rd_ptr_next = rd_ptr + 4'd1;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rd_ptr <= 4'd0;
      rd_ptr_gray <= 4'd0;
      sample_valid <= 1'b0;
    end else begin
      sample_valid <= !fifo_empty;
      if (!fifo_empty) begin
        rd_ptr <= rd_ptr_next;
        rd_ptr_gray <= rd_ptr_next ^ {1'b0, rd_ptr_next[3:1]};
      end
    end
  end

  // The entry stays unwritten until the writer wraps around, eight fe_clk cycles later
  always_ff @(posedge clk) begin
    if (!fifo_empty) begin
      {sample_edge, sample_time, sample_env} <= fifo_data[rd_ptr[2:0]];
    end
  end

endmodule
