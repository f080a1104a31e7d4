// Holds rst_n low until two clk edges have passed, and tells when none and when both have.
module two_edge_reset (
  input  logic clk,
  input  logic rst_n,
  output logic no_edge,
  output logic two_edges
);

  logic [1:0] edges = 2'd0;

  always_ff @(posedge clk) begin
    if (edges != 2'd2) begin
      edges <= edges + 2'd1;
    end
  end

  assign no_edge   = edges == 2'd0;
  assign two_edges = edges == 2'd2;

  always_comb begin
    if (!two_edges) assume (!rst_n);
  end

endmodule
