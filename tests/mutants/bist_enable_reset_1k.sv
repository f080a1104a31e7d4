// Memory BIST against its mutant at scan_en 0, with every other input, clock and reset waveform left free.
module bist_enable_reset_miter (
  input logic        clk,
  input logic        rst_n,
  input logic        test_mode,
  input logic        scan_en,
  input logic [31:0] edge0_dout,
  input logic [31:0] edge1_dout,
  input logic [63:0] ring_dout,
  input logic [31:0] env_sum_a_dout,
  input logic [31:0] env_sq_a_dout,
  input logic [31:0] count_a_dout,
  input logic [31:0] res_sum_a_dout,
  input logic [31:0] res_sq_a_dout,
  input logic [31:0] env_sum_b_dout,
  input logic [31:0] env_sq_b_dout,
  input logic [31:0] count_b_dout,
  input logic [31:0] res_sum_b_dout,
  input logic [31:0] res_sq_b_dout
);

  logic two_edges;

  mbist_observed        u_original (.*, .observed());
  mbist_mutant_observed u_mutant   (.*, .observed());

  // Every bench run holds scan_en at 0, which keeps the reset synchronizer in the path. Both chips
  // start in a reset held over two clk edges, and their outputs are judged from then on.
  two_edge_reset u_reset (.*, .no_edge());

  always_comb begin
    assume (!scan_en);
    if (two_edges) outputs_equal: assert (u_original.observed == u_mutant.observed);
  end

endmodule
