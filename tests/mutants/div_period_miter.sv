// Period divider against its mutant, compared after a load and unbroken iterations.
module div_period_miter (
  input logic        clk,
  input logic        rst_n,
  input logic        load,
  input logic        iterate,
  input logic [35:0] load_remainder,
  input logic [35:0] load_dividend_low,
  input logic [32:0] load_divisor
);

  logic [35:0] quotient_original;
  logic [35:0] quotient_mutant;
  logic        fresh;
  logic        init = 1'b1;

  div_radix #(
    .QUOTIENT_BITS (4),
    .STEPS         (36),
    .RESULT_W      (36)
  ) u_original (.*, .quotient(quotient_original));

  div_radix_mutant #(
    .QUOTIENT_BITS (4),
    .STEPS         (36),
    .RESULT_W      (36)
  ) u_mutant (.*, .quotient(quotient_mutant));

  div_fresh u_fresh (.*);

  always_ff @(posedge clk) init <= 1'b0;

  always_comb begin
    if (init) assume (!rst_n);
`ifdef ANY_CYCLE
    if (!init) quotient_equal: assert (quotient_original == quotient_mutant);
`else
    if (!init && fresh) quotient_equal: assert (quotient_original == quotient_mutant);
`endif
  end

  // Whole divider state, so that PDR finds an inductive invariant in seconds rather than minutes
  always_comb begin
    if (!init && fresh) state_equal: assert (u_original.sum_q == u_mutant.sum_q && u_original.carry_q == u_mutant.carry_q
        && u_original.low_q == u_mutant.low_q && u_original.quot_q == u_mutant.quot_q
        && u_original.quot_minus_q == u_mutant.quot_minus_q);
    if (!init) divisor_equal: assert (u_original.divisor_q == u_mutant.divisor_q);
  end

endmodule
