// Kept buffer that carries one scan chain output to the core boundary.
module scan_tap (
  output logic scan_out
);

  // The input is tied low here and moved to the last flop of the chain when the chains are stitched
  (* keep, dont_touch = "true" *)
  sg13g2_buf_1 u_buf (
    .A (1'b0),
    .X (scan_out)
  );

endmodule
