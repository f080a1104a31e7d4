// Test clock selection and reset synchronizers for the clk, fe_clk and spi_sck domains.
module clock_reset (
  input  logic clk,
  input  logic fe_clk_in,
  input  logic spi_sck_in,
  input  logic rst_n,
  input  logic test_mode,
  input  logic soft_reset,
  output logic fe_clk_out,
  output logic spi_sck_out,
  output logic rst_core_n,
  output logic rst_dp_n,
  output logic rst_fe_n,
  output logic rst_spi_n
);

  logic datapath_rst_n;

  // TEST CLOCK MUXES
  clk_mux u_fe_clk_mux (
    .clk_func  (fe_clk_in),
    .clk_test  (clk),
    .test_mode (test_mode),
    .clk_out   (fe_clk_out)
  );

  clk_mux u_spi_sck_mux (
    .clk_func  (spi_sck_in),
    .clk_test  (clk),
    .test_mode (test_mode),
    .clk_out   (spi_sck_out)
  );

  // CORE RESET
  rst_sync u_rst_core_sync (
    .clk       (clk),
    .rst_n_in  (rst_n),
    .test_mode (test_mode),
    .rst_n_out (rst_core_n)
  );

  // DATAPATH RESETS
  // soft_reset is a scan flop in test mode, so it is kept away from the reset pins there
  assign datapath_rst_n = rst_n & (test_mode | ~soft_reset);

  rst_sync u_rst_dp_sync (
    .clk       (clk),
    .rst_n_in  (datapath_rst_n),
    .test_mode (test_mode),
    .rst_n_out (rst_dp_n)
  );

  rst_sync u_rst_fe_sync (
    .clk       (fe_clk_out),
    .rst_n_in  (datapath_rst_n),
    .test_mode (test_mode),
    .rst_n_out (rst_fe_n)
  );

  // SPI RESET
  // The SPI domain releases straight from the pin because its held command flops
  // are only used after many spi_sck edges, and a synchronizer would cost the first bits
  assign rst_spi_n = rst_n;

endmodule
