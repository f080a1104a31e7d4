// Reset synchronizer with asynchronous assertion and release after two clock edges.
module rst_sync (
  input  logic clk,
  input  logic rst_n_in,
  input  logic test_mode,
  output logic rst_n_out
);

  logic stage1_q;
  logic stage2_q;

  always_ff @(posedge clk or negedge rst_n_in) begin
    if (!rst_n_in) begin
      stage1_q <= 1'b0;
      stage2_q <= 1'b0;
    end else begin
      stage1_q <= 1'b1;
      stage2_q <= stage1_q;
    end
  end

  // TEST BYPASS
  // A kit mux cell rather than gates, so the reset can not glitch when test_mode and an input change together
  (* keep, dont_touch = "true" *)
  sg13g2_mux2_2 u_bypass_mux (
    .A0 (stage2_q),
    .A1 (rst_n_in),
    .S  (test_mode),
    .X  (rst_n_out)
  );

endmodule
