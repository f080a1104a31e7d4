// Stand-in for the stitched pfp_chip netlist: chain k has k + 3 kit scan flops, with a falling-edge flop in chain 2 and a lockup latch in chain 5.
module pfp_chip (
  inout  wire        clk,
  inout  wire        rst_n,
  inout  wire        test_mode,
  inout  wire        scan_en,
  inout  wire        fe_clk,
  inout  wire        fe_edge,
  inout  wire [7:0]  fe_env,
  inout  wire [11:0] fe_time,
  inout  wire        spi_sck,
  inout  wire        spi_cs_n,
  inout  wire        spi_mosi,
  output wire        spi_miso,
  output wire        gate_out,
  output wire        sts_done,
  output wire        sts_err,
  output wire        rec_clk,
  output wire        rec_valid,
  output wire [7:0]  rec_data
);

  assign spi_miso  = 1'b0;
  assign gate_out  = 1'b0;
  assign sts_done  = 1'b0;
  assign sts_err   = 1'b0;
  assign rec_clk   = 1'b0;
  assign rec_valid = 1'b0;

  genvar k, n;
  generate
    for (k = 0; k < 8; k = k + 1) begin : chain
      wire [k + 3:0] q;
      assign q[0] = fe_env[k];
      for (n = 0; n < k + 3; n = n + 1) begin : flop
        wire scan_in;
        if (k == 5 && n == 2) begin : lockup
          sg13g2_dllrq_1 u_latch (.Q(scan_in), .D(q[n]), .GATE_N(clk), .RESET_B(1'b1));
        end else begin : direct
          assign scan_in = q[n];
        end
        wire flop_clk;
        if (k == 2 && n == 1) begin : falling
          sg13g2_inv_1 u_clk_inv (.Y(flop_clk), .A(clk));
        end else begin : rising
          assign flop_clk = clk;
        end
        sg13g2_sdfrbpq_1 u_flop (.Q(q[n + 1]), .CLK(flop_clk), .D(1'b0), .RESET_B(rst_n),
                                 .SCD(scan_in), .SCE(scan_en));
      end
      assign rec_data[k] = test_mode ? q[k + 3] : 1'b0;
    end
  endgenerate

endmodule
