// Formal stand-ins for the clock gate wrapper and the kit cells that the RTL instantiates.

// CLOCK GATE
// The hierarchy is kept so that each gate's gclk net can be traced after flattening. The proof
// script then removes the instance and joins gclk to clk, which gives the ungated design.
(* keep_hierarchy *)
module clk_gate (
  input  clk,
  input  enable,
  input  scan_en,
  output gclk
);
  assign gclk = clk;
endmodule

// STANDARD CELLS
module sg13g2_mux2_2 (
  output X,
  input  A0,
  input  A1,
  input  S
);
  assign X = S ? A1 : A0;
endmodule

module sg13g2_buf_1 (
  output X,
  input  A
);
  assign X = A;
endmodule

// PADS
module sg13g2_IOPadIn (
  input  pad,
  output p2c
);
  assign p2c = pad;
endmodule

module sg13g2_IOPadOut16mA (
  output pad,
  input  c2p
);
  assign pad = c2p;
endmodule

module sg13g2_IOPadVdd;
endmodule

module sg13g2_IOPadVss;
endmodule

module sg13g2_IOPadIOVdd;
endmodule

module sg13g2_IOPadIOVss;
endmodule
