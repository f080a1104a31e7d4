// Period divider of the derivative beside its mutant, at the sizes of u_div_period.
module div_period_pair (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        load,
  input  logic        iterate,
  input  logic [39:0] load_remainder,
  input  logic [35:0] load_dividend_low,
  input  logic [36:0] load_divisor,
  output logic [35:0] quotient_original,
  output logic [35:0] quotient_mutant,
  output logic        same_datapath,
  output logic        same_divisor
);

  div_radix #(
    .QUOTIENT_BITS (4),
    .STEPS         (36),
    .RESULT_W      (36),
    .DIVISOR_BITS  (37)
  ) u_original (.*, .quotient(quotient_original));

  div_radix_mutant #(
    .QUOTIENT_BITS (4),
    .STEPS         (36),
    .RESULT_W      (36),
    .DIVISOR_BITS  (37)
  ) u_mutant (.*, .quotient(quotient_mutant));

  // Whole divider state, which PDR needs as a lemma
  assign same_datapath = u_original.sum_q == u_mutant.sum_q && u_original.carry_q == u_mutant.carry_q
      && u_original.low_q == u_mutant.low_q && u_original.quot_q == u_mutant.quot_q
      && u_original.quot_minus_q == u_mutant.quot_minus_q;
  assign same_divisor  = u_original.divisor_q == u_mutant.divisor_q;

endmodule
