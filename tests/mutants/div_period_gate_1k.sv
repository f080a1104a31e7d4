// Period divider of the derivative against its mutant at scan_en 0, with its step gate and every other input free.
module div_period_gate_miter (
  input logic        clk,
  input logic        rst_n,
  input logic        scan_en,
  input logic        load,
  input logic        iterate,
  input logic [39:0] load_remainder,
  input logic [35:0] load_dividend_low,
  input logic [36:0] load_divisor
);

  logic [35:0] quotient_original;
  logic [35:0] quotient_mutant;
  logic        same_datapath;
  logic        same_divisor;
  logic        two_edges;

  div_period_pair u_pair  (.*);
  two_edge_reset  u_reset (.*, .no_edge());

  always_comb begin
    assume (!scan_en);
    if (two_edges) quotient_equal: assert (quotient_original == quotient_mutant);
  end

  // Whole divider state as a lemma. The broken variant is judged on the quotient alone, since its
  // state differs a step before its quotient does.
`ifndef QUOTIENT_ONLY
  always_comb begin
    if (two_edges) state_equal: assert (same_datapath && same_divisor);
  end
`endif

endmodule
