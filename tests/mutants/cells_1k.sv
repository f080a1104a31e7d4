// Formal stand-ins for the kit cells that the derivative's clock gates and reset synchronizers use.

// CLOCK GATE CELL
// The enable passes a latch that is open while CLK is low, as in the kit's latch_posedge_precontrol cell
module sg13g2_slgcp_1 (
  input  logic CLK,
  input  logic GATE,
  input  logic SCE,
  output logic GCLK
);

  logic enable_latched;

  always_latch begin
    if (!CLK) begin
      enable_latched = GATE | SCE;
    end
  end

  assign GCLK = CLK & enable_latched;

endmodule

// BYPASS MUX
module sg13g2_mux2_2 (
  input  logic A0,
  input  logic A1,
  input  logic S,
  output logic X
);

  assign X = S ? A1 : A0;

endmodule
