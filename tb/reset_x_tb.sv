// Four-state reset check: no control output of pfp_chip is unknown after a minimum-length reset.
`timescale 1ns / 1ps

module reset_x_tb;

  localparam real CLK_NS     = 8.333;
  localparam real FE_CLK_NS  = 10.0;
  localparam real SPI_SCK_NS = 40.0;
  localparam real RESET_NS   = 50.0;   // minimum low time of rst_n
  localparam real WATCH_NS   = 3000.0;

  logic        clk;
  logic        rst_n;
  logic        test_mode;
  logic        scan_en;
  logic        fe_clk;
  logic        fe_edge;
  logic [7:0]  fe_env;
  logic [11:0] fe_time;
  logic        spi_sck;
  logic        spi_cs_n;
  logic        spi_mosi;
  wire         spi_miso;
  wire         gate_out;
  wire         sts_done;
  wire         sts_err;
  wire         rec_clk;
  wire         rec_valid;
  wire  [7:0]  rec_data;

  pfp_chip dut (
    .clk      (clk),
    .rst_n    (rst_n),
    .test_mode(test_mode),
    .scan_en  (scan_en),
    .fe_clk   (fe_clk),
    .fe_edge  (fe_edge),
    .fe_env   (fe_env),
    .fe_time  (fe_time),
    .spi_sck  (spi_sck),
    .spi_cs_n (spi_cs_n),
    .spi_mosi (spi_mosi),
    .spi_miso (spi_miso),
    .gate_out (gate_out),
    .sts_done (sts_done),
    .sts_err  (sts_err),
    .rec_clk  (rec_clk),
    .rec_valid(rec_valid),
    .rec_data (rec_data)
  );

  // CLOCKS
  // The three clocks start at unrelated phases so that the release falls between edges.
  real release_ns;

  initial begin
    clk = 1'b0;
    #1.7;
    forever #(CLK_NS / 2.0) clk = ~clk;
  end

  initial begin
    fe_clk = 1'b0;
    #4.1;
    forever #(FE_CLK_NS / 2.0) fe_clk = ~fe_clk;
  end

  initial begin
    spi_sck = 1'b0;
    #9.3;
    forever #(SPI_SCK_NS / 2.0) spi_sck = ~spi_sck;
  end

  // FUNCTIONAL MODE, IDLE INPUTS
  initial begin
    test_mode = 1'b0;
    scan_en   = 1'b0;
    fe_edge   = 1'b0;
    fe_env    = 8'h00;
    fe_time   = 12'h000;
    spi_cs_n  = 1'b1;
    spi_mosi  = 1'b0;
  end

  // RESET AND WATCH
  // rst_n is unknown until the tester drives it, like every flop of the chip.
  string names [6] = '{"gate_out", "sts_done", "sts_err", "rec_valid", "rec_clk", "spi_miso"};
  real   first_x [6];
  int    errors;

  function automatic logic [5:0] controls();
    return {spi_miso, rec_clk, rec_valid, sts_err, sts_done, gate_out};
  endfunction

  initial begin
    logic [5:0] now;
    errors = 0;
    release_ns = 163.2;
    void'($value$plusargs("release_ns=%f", release_ns));
    foreach (first_x[i]) first_x[i] = -1.0;

    rst_n = 1'bx;
    #(release_ns - RESET_NS);
    rst_n = 1'b0;
    #(RESET_NS);
    rst_n = 1'b1;
    $display("rst_n low from %0.1f to %0.1f ns", release_ns - RESET_NS, release_ns);

    repeat (int'(WATCH_NS)) begin
      now = controls();
      for (int i = 0; i < 6; i++)
        if ($isunknown(now[i]) && first_x[i] < 0.0)
          first_x[i] = $realtime;
      #1;
    end

    for (int i = 0; i < 6; i++) begin
      if (first_x[i] >= 0.0) begin
        $display("RESET X FAIL: %s unknown at %0.1f ns, %0.1f ns after release",
                 names[i], first_x[i], first_x[i] - release_ns);
        errors++;
      end
    end
    if (errors == 0) begin
      $display("RESET X PASS: 6 control outputs known for %0.0f ns after release", WATCH_NS);
    end else begin
      $error("%0d control outputs unknown after reset", errors);
    end
    $finish;
  end

endmodule
