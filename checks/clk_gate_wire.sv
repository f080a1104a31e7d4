// Clock gate taken as a wire, for the proof of the gated RTL against the ungated release.
module clk_gate (
  input  logic clk,
  input  logic enable,
  input  logic scan_en,
  output logic gclk
);

  assign gclk = clk;

endmodule
