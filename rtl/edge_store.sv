// Edge time writes into the edge SRAM of the current pulse and replay reads from the other.
module edge_store (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        edge_valid,
  input  logic        edge_set,
  input  logic [8:0]  edge_index,
  input  logic [27:0] edge_time,

  input  logic        read_set,
  input  logic        edge_rd_en,
  input  logic [8:0]  edge_rd_addr,
  output logic [31:0] edge_rd_data,

  output logic [1:0]  mem_men,
  output logic [1:0]  mem_wen,
  output logic [1:0]  mem_ren,
  output logic [1:0][8:0]  mem_addr,
  output logic [1:0][31:0] mem_din,
  input  logic [1:0][31:0] mem_dout_q
);

  logic [1:0] write_hit;
  logic [1:0] read_hit;
  logic [1:0] data_set;

  // A pulse writes its own set while replay reads an older pulse, so the two never meet
  // on one SRAM. A write still wins if they did.
  assign write_hit[0] = edge_valid & !edge_set;
  assign write_hit[1] = edge_valid & edge_set;
  assign read_hit[0] = edge_rd_en & !read_set & !write_hit[0];
  assign read_hit[1] = edge_rd_en & read_set & !write_hit[1];

  assign mem_wen = write_hit;
  assign mem_ren = read_hit;
  assign mem_men = write_hit | read_hit;

  for (genvar set = 0; set < 2; set++) begin : g_set
    assign mem_addr[set] = write_hit[set] ? edge_index : edge_rd_addr;
    assign mem_din[set] = {4'd0, edge_time};
  end

  // READ DATA SELECT
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      data_set <= 2'b00;
    end else begin
      data_set <= {data_set[0], read_set};
    end
  end

  assign edge_rd_data = mem_dout_q[data_set[1]];

endmodule
