// Front-end sample capture into an eight-entry FIFO with a Gray write pointer.
module fe_capture (
  input  logic        fe_clk,
  input  logic        rst_fe_n,
  input  logic        fe_edge,
  input  logic [11:0] fe_time,
  input  logic [7:0]  fe_env,
  output logic [7:0][20:0] fifo_data,   // {edge, time, env} per entry
  output logic [3:0]  wr_ptr_gray
);

  logic [3:0] wr_ptr;
  logic [3:0] wr_ptr_next;

  assign wr_ptr_next = wr_ptr + 4'd1;

  // Pads go straight into the entry, and the pointer moves on the same edge
  always_ff @(posedge fe_clk) begin
    fifo_data[wr_ptr[2:0]] <= {fe_edge, fe_time, fe_env};
  end

  always_ff @(posedge fe_clk or negedge rst_fe_n) begin
    if (!rst_fe_n) begin
      wr_ptr <= 4'd0;
      wr_ptr_gray <= 4'd0;
    end else begin
      wr_ptr <= wr_ptr_next;
      wr_ptr_gray <= wr_ptr_next ^ {1'b0, wr_ptr_next[3:1]};
    end
  end

endmodule
