// Ring SRAM wrapper against its mutant, with every input, clock and reset waveform left free.
module ring_read_gate_miter (
  input logic        clk,
  input logic        rst_n,
  input logic        test_mode,
  input logic        scan_en,
  input logic        men,
  input logic        wen,
  input logic        ren,
  input logic [9:0]  addr,
  input logic [63:0] din,
  input logic        bist_en,
  input logic        bist_men,
  input logic        bist_wen,
  input logic        bist_ren,
  input logic [9:0]  bist_addr,
  input logic [63:0] bist_din,
  input logic [63:0] read_data
);

  logic [63:0] dout_original;
  logic [63:0] dout_mutant;
  logic        no_edge;
  logic        two_edges;

  sram_sp_1024x64        u_original (.*, .dout_q(dout_original));
  sram_sp_1024x64_mutant u_mutant   (.*, .dout_q(dout_mutant));

  // Both chips start in a reset held over two clk edges, with the same word at DOUT
  two_edge_reset u_reset (.*);

  always_comb begin
    if (no_edge) assume (u_original.u_mem.A_DOUT == u_mutant.u_mem.A_DOUT);
    if (two_edges) read_data_equal: assert (dout_original == dout_mutant);
  end

endmodule
