// Chip top: pad ring around the core.
module pfp_chip (
  input  wire        clk,
  input  wire        rst_n,
  input  wire        test_mode,
  input  wire        scan_en,
  input  wire        fe_clk,
  input  wire        fe_edge,
  input  wire [7:0]  fe_env,
  input  wire [11:0] fe_time,
  input  wire        spi_sck,
  input  wire        spi_cs_n,
  input  wire        spi_mosi,
  output wire        spi_miso,
  output wire        gate_out,
  output wire        sts_done,
  output wire        sts_err,
  output wire        rec_clk,
  output wire        rec_valid,
  output wire [7:0]  rec_data
);

  wire         clk_core;
  wire         rst_n_core;
  wire         test_mode_core;
  wire         scan_en_core;
  wire         fe_clk_core;
  wire         fe_edge_core;
  wire  [7:0]  fe_env_core;
  wire  [11:0] fe_time_core;
  wire         spi_sck_core;
  wire         spi_cs_n_core;
  wire         spi_mosi_core;
  wire         spi_miso_core;
  wire         gate_out_core;
  wire         sts_done_core;
  wire         sts_err_core;
  wire         rec_clk_core;
  wire         rec_valid_core;
  wire  [7:0]  rec_data_core;

  // Pad supply pins stay open here because the flow joins them by global connection
  /* verilator lint_off PINCONNECTEMPTY */

  // SOUTH INPUTS
  sg13g2_IOPadIn u_pad_clk (.pad(clk), .p2c(clk_core));
  sg13g2_IOPadIn u_pad_rst_n (.pad(rst_n), .p2c(rst_n_core));
  sg13g2_IOPadIn u_pad_test_mode (.pad(test_mode), .p2c(test_mode_core));
  sg13g2_IOPadIn u_pad_scan_en (.pad(scan_en), .p2c(scan_en_core));

  // WEST INPUTS
  sg13g2_IOPadIn u_pad_fe_clk (.pad(fe_clk), .p2c(fe_clk_core));
  sg13g2_IOPadIn u_pad_fe_edge (.pad(fe_edge), .p2c(fe_edge_core));
  sg13g2_IOPadIn u_pad_fe_env_0 (.pad(fe_env[0]), .p2c(fe_env_core[0]));
  sg13g2_IOPadIn u_pad_fe_env_1 (.pad(fe_env[1]), .p2c(fe_env_core[1]));
  sg13g2_IOPadIn u_pad_fe_env_2 (.pad(fe_env[2]), .p2c(fe_env_core[2]));
  sg13g2_IOPadIn u_pad_fe_env_3 (.pad(fe_env[3]), .p2c(fe_env_core[3]));
  sg13g2_IOPadIn u_pad_fe_env_4 (.pad(fe_env[4]), .p2c(fe_env_core[4]));
  sg13g2_IOPadIn u_pad_fe_env_5 (.pad(fe_env[5]), .p2c(fe_env_core[5]));
  sg13g2_IOPadIn u_pad_fe_env_6 (.pad(fe_env[6]), .p2c(fe_env_core[6]));
  sg13g2_IOPadIn u_pad_fe_env_7 (.pad(fe_env[7]), .p2c(fe_env_core[7]));
  sg13g2_IOPadIn u_pad_fe_time_0 (.pad(fe_time[0]), .p2c(fe_time_core[0]));
  sg13g2_IOPadIn u_pad_fe_time_1 (.pad(fe_time[1]), .p2c(fe_time_core[1]));
  sg13g2_IOPadIn u_pad_fe_time_2 (.pad(fe_time[2]), .p2c(fe_time_core[2]));
  sg13g2_IOPadIn u_pad_fe_time_3 (.pad(fe_time[3]), .p2c(fe_time_core[3]));
  sg13g2_IOPadIn u_pad_fe_time_4 (.pad(fe_time[4]), .p2c(fe_time_core[4]));
  sg13g2_IOPadIn u_pad_fe_time_5 (.pad(fe_time[5]), .p2c(fe_time_core[5]));
  sg13g2_IOPadIn u_pad_fe_time_6 (.pad(fe_time[6]), .p2c(fe_time_core[6]));
  sg13g2_IOPadIn u_pad_fe_time_7 (.pad(fe_time[7]), .p2c(fe_time_core[7]));
  sg13g2_IOPadIn u_pad_fe_time_8 (.pad(fe_time[8]), .p2c(fe_time_core[8]));
  sg13g2_IOPadIn u_pad_fe_time_9 (.pad(fe_time[9]), .p2c(fe_time_core[9]));
  sg13g2_IOPadIn u_pad_fe_time_10 (.pad(fe_time[10]), .p2c(fe_time_core[10]));
  sg13g2_IOPadIn u_pad_fe_time_11 (.pad(fe_time[11]), .p2c(fe_time_core[11]));

  // NORTH INPUTS
  sg13g2_IOPadIn u_pad_spi_sck (.pad(spi_sck), .p2c(spi_sck_core));
  sg13g2_IOPadIn u_pad_spi_cs_n (.pad(spi_cs_n), .p2c(spi_cs_n_core));
  sg13g2_IOPadIn u_pad_spi_mosi (.pad(spi_mosi), .p2c(spi_mosi_core));

  // NORTH OUTPUTS
  sg13g2_IOPadOut16mA u_pad_spi_miso (.pad(spi_miso), .c2p(spi_miso_core));
  sg13g2_IOPadOut16mA u_pad_gate_out (.pad(gate_out), .c2p(gate_out_core));
  sg13g2_IOPadOut16mA u_pad_sts_done (.pad(sts_done), .c2p(sts_done_core));
  sg13g2_IOPadOut16mA u_pad_sts_err (.pad(sts_err), .c2p(sts_err_core));

  // EAST OUTPUTS
  sg13g2_IOPadOut16mA u_pad_rec_clk (.pad(rec_clk), .c2p(rec_clk_core));
  sg13g2_IOPadOut16mA u_pad_rec_valid (.pad(rec_valid), .c2p(rec_valid_core));
  sg13g2_IOPadOut16mA u_pad_rec_data_0 (.pad(rec_data[0]), .c2p(rec_data_core[0]));
  sg13g2_IOPadOut16mA u_pad_rec_data_1 (.pad(rec_data[1]), .c2p(rec_data_core[1]));
  sg13g2_IOPadOut16mA u_pad_rec_data_2 (.pad(rec_data[2]), .c2p(rec_data_core[2]));
  sg13g2_IOPadOut16mA u_pad_rec_data_3 (.pad(rec_data[3]), .c2p(rec_data_core[3]));
  sg13g2_IOPadOut16mA u_pad_rec_data_4 (.pad(rec_data[4]), .c2p(rec_data_core[4]));
  sg13g2_IOPadOut16mA u_pad_rec_data_5 (.pad(rec_data[5]), .c2p(rec_data_core[5]));
  sg13g2_IOPadOut16mA u_pad_rec_data_6 (.pad(rec_data[6]), .c2p(rec_data_core[6]));
  sg13g2_IOPadOut16mA u_pad_rec_data_7 (.pad(rec_data[7]), .c2p(rec_data_core[7]));

  // SUPPLY PADS
  (* keep *) sg13g2_IOPadVdd u_pad_vdd_n0 ();
  (* keep *) sg13g2_IOPadVss u_pad_vss_n0 ();
  (* keep *) sg13g2_IOPadVdd u_pad_vdd_n1 ();
  (* keep *) sg13g2_IOPadVss u_pad_vss_n1 ();
  (* keep *) sg13g2_IOPadVdd u_pad_vdd_s0 ();
  (* keep *) sg13g2_IOPadVss u_pad_vss_s0 ();
  (* keep *) sg13g2_IOPadVdd u_pad_vdd_s1 ();
  (* keep *) sg13g2_IOPadVss u_pad_vss_s1 ();
  (* keep *) sg13g2_IOPadVdd u_pad_vdd_e0 ();
  (* keep *) sg13g2_IOPadVss u_pad_vss_e0 ();
  (* keep *) sg13g2_IOPadVdd u_pad_vdd_w0 ();
  (* keep *) sg13g2_IOPadVss u_pad_vss_w0 ();
  (* keep *) sg13g2_IOPadIOVdd u_pad_iovdd_n ();
  (* keep *) sg13g2_IOPadIOVss u_pad_iovss_n ();
  (* keep *) sg13g2_IOPadIOVdd u_pad_iovdd_s ();
  (* keep *) sg13g2_IOPadIOVss u_pad_iovss_s ();
  (* keep *) sg13g2_IOPadIOVdd u_pad_iovdd_e ();
  (* keep *) sg13g2_IOPadIOVss u_pad_iovss_e ();
  (* keep *) sg13g2_IOPadIOVdd u_pad_iovdd_w ();
  (* keep *) sg13g2_IOPadIOVss u_pad_iovss_w ();

  /* verilator lint_on PINCONNECTEMPTY */

  // CORE
  pfp_core u_core (
    .clk       (clk_core),
    .fe_clk    (fe_clk_core),
    .spi_sck   (spi_sck_core),
    .rst_n     (rst_n_core),
    .test_mode (test_mode_core),
    .scan_en   (scan_en_core),
    .fe_edge   (fe_edge_core),
    .fe_env    (fe_env_core),
    .fe_time   (fe_time_core),
    .spi_cs_n  (spi_cs_n_core),
    .spi_mosi  (spi_mosi_core),
    .spi_miso  (spi_miso_core),
    .gate_out  (gate_out_core),
    .sts_done  (sts_done_core),
    .sts_err   (sts_err_core),
    .rec_clk   (rec_clk_core),
    .rec_valid (rec_valid_core),
    .rec_data  (rec_data_core)
  );

endmodule
