// The solver reads the period quotient only after a load and unbroken iterations.
module solver_schedule_check (
  input logic clk,
  input logic rst_n,
  input logic load,
  input logic iterate,
  input logic read
);

  logic fresh;
  logic init = 1'b1;

  div_fresh u_fresh (.*);

  always_ff @(posedge clk) init <= 1'b0;

  always_comb begin
    if (init) assume (!rst_n);
    if (!init && read) read_fresh: assert (fresh);
  end

endmodule
