// Period divider of the derivative against its mutant with the step gate open, compared after a load and unbroken iterations.
module div_period_open_miter (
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
  logic        fresh;
  logic        init = 1'b1;

  div_period_pair u_pair  (.*);
  div_fresh       u_fresh (.*);

  always_ff @(posedge clk) init <= 1'b0;

  always_comb begin
    if (init) assume (!rst_n);
    if (!init && fresh) quotient_equal: assert (quotient_original == quotient_mutant);
  end

  // Lemmas for PDR, left out for the broken variant as in the gated proof
`ifndef QUOTIENT_ONLY
  always_comb begin
    if (!init && fresh) state_equal: assert (same_datapath);
    if (!init) divisor_equal: assert (same_divisor);
  end
`endif

endmodule
