// Set by a divider load and kept while every following cycle iterates.
module div_fresh (
  input  logic clk,
  input  logic rst_n,
  input  logic load,
  input  logic iterate,
  output logic fresh
);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fresh <= 1'b0;
    end else if (load) begin
      fresh <= 1'b1;
    end else if (!iterate) begin
      fresh <= 1'b0;
    end
  end

endmodule
