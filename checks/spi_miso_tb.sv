`timescale 1ns / 1ps

module spi_miso_tb;

  // REGISTERS
  localparam logic [14:0] ADDR_ID     = 15'h0000;
  localparam logic [14:0] ADDR_THRESH = 15'h0002;
  localparam logic [14:0] ADDR_SHAPE  = 15'h0003;
  localparam logic [31:0] CHIP_ID     = 32'h5046_5031;
  localparam logic [31:0] THRESH_DATA = 32'h0000_C35A;
  localparam logic [31:0] SHAPE_DATA  = 32'h0000_0A7E;

  // TIMING
  localparam real SHIFT_NS     = 50.0;
  localparam real CLK_NS       = 7.5;
  localparam real FE_NS        = 10.0;
  localparam real SCK_HALF_NS  = 20.0;   // 25 MHz
  localparam real CS_HIGH_NS   = 40.0;
  localparam int  SHIFT_CYCLES = 400;
  localparam int  BIST_CYCLES  = 2000;
  localparam real WATCHDOG_NS  = 100_000.0;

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
  real clk_half_ns;
  bit  fe_clk_on;

  initial begin
    clk         = 1'b0;
    clk_half_ns = SHIFT_NS / 2.0;
    forever begin
      #(clk_half_ns);
      clk = ~clk;
    end
  end

  initial begin
    fe_clk = 1'b0;
    forever begin
      #(FE_NS / 2.0);
      fe_clk = fe_clk_on ? ~fe_clk : 1'b0;
    end
  end

  // CHECKING
  string phase;
  int    errors;
  int    phase_errors;
  int    test_edges;   // clk edges judged in test mode
  bit    test_watch;

  function automatic void fail(input string message);
    errors++;
    phase_errors++;
    if (phase_errors <= 5)
      $display("SPI MISO FAIL: %s, %0.1f ns: %s", phase, $realtime, message);
  endfunction

  function automatic void start_phase(input string name);
    phase        = name;
    phase_errors = 0;
  endfunction

  function automatic void close_phase();
    if (phase_errors > 0)
      $display("SPI MISO FAIL: %s: %0d mismatches", phase, phase_errors);
  endfunction

  always @(clk) begin
    if (test_watch) begin
      test_edges++;
      if (spi_miso !== 1'b0)
        fail($sformatf("spi_miso %b with test_mode %b scan_en %b", spi_miso, test_mode, scan_en));
    end
  end

  // TEST MODE
  // With test_mode high the SPI frame counter runs on clk and chip select is masked, so it starts
  // a frame on the first clk edge after rst_n rises. spi_mosi opens that frame with a read of ID,
  // which puts ID bits on an ungated spi_miso even in RTL, where there are no scan chains.
  task automatic test_run(input int cycles);
    logic [15:0] header;
    header = {1'b1, ADDR_ID};
    for (int cycle = 0; cycle < cycles; cycle++) begin
      @(negedge clk);
      if (cycle == 0)
        rst_n = 1'b1;
      fe_env   = 8'($urandom);
      fe_edge  = 1'($urandom);
      fe_time  = 12'($urandom);
      spi_cs_n = 1'($urandom);
      spi_sck  = 1'($urandom);
      spi_mosi = cycle < 16 ? header[15 - cycle] : 1'($urandom);
    end
  endtask

  // SPI MASTER
  // Mode 0: spi_mosi changes while spi_sck is low, spi_miso is taken just before each rising edge
  task automatic spi_frame(input bit read, input logic [14:0] address, input logic [31:0] write_data,
                           output logic [31:0] read_data);
    logic [55:0] frame;
    int          length;
    length    = read ? 56 : 48;
    frame     = read ? {1'b1, address, 40'h0} : {1'b0, address, write_data, 8'h0};
    read_data = '0;
    spi_cs_n  = 1'b0;
    for (int i = 0; i < length; i++) begin
      spi_sck  = 1'b0;
      spi_mosi = frame[55 - i];
      #(SCK_HALF_NS);
      if (read && i >= 24)
        read_data[55 - i] = spi_miso;
      else if (spi_miso !== 1'b0)
        fail($sformatf("spi_miso %b at bit %0d of a frame to 0x%04h", spi_miso, i, address));
      spi_sck = 1'b1;
      #(SCK_HALF_NS);
    end
    spi_sck  = 1'b0;
    spi_mosi = 1'b0;
    spi_cs_n = 1'b1;
    #(CS_HIGH_NS);
  endtask

  task automatic spi_write(input logic [14:0] address, input logic [31:0] data);
    logic [31:0] unused;
    spi_frame(1'b0, address, data, unused);
  endtask

  task automatic expect_read(input logic [14:0] address, input logic [31:0] expected);
    logic [31:0] data;
    spi_frame(1'b1, address, 32'h0, data);
    if (data !== expected)
      fail($sformatf("read of 0x%04h gave 0x%08h, expected 0x%08h", address, data, expected));
  endtask

  task automatic idle_inputs();
    fe_edge  = 1'b0;
    fe_env   = 8'h00;
    fe_time  = 12'h000;
    spi_sck  = 1'b0;
    spi_cs_n = 1'b1;
    spi_mosi = 1'b0;
  endtask

  // WATCHDOG
  initial begin
    #(WATCHDOG_NS);
    $display("SPI MISO FAIL: watchdog expired after %0.0f ns in %s", WATCHDOG_NS, phase);
    $error("spi_miso bench hung");
    $finish;
  end

  // MAIN
  initial begin
    errors     = 0;
    test_edges = 0;
    test_watch = 1'b0;
    fe_clk_on  = 1'b0;
    start_phase("start");
    rst_n      = 1'b1;
    test_mode  = 1'b0;
    scan_en    = 1'b0;
    idle_inputs();

    // SHIFT MODE
    // rst_n starts high so that the asynchronous resets of a netlist see a real falling edge
    #100;
    start_phase("shift mode");
    rst_n     = 1'b0;
    test_mode = 1'b1;
    scan_en   = 1'b1;
    repeat (4) @(posedge clk);
    test_watch = 1'b1;
    test_run(SHIFT_CYCLES);
    close_phase();

    // BIST MODE
    @(negedge clk);
    start_phase("bist mode");
    rst_n       = 1'b0;
    scan_en     = 1'b0;
    clk_half_ns = CLK_NS / 2.0;
    repeat (8) @(posedge clk);
    test_run(BIST_CYCLES);
    close_phase();

    // FUNC MODE
    @(negedge clk);
    start_phase("func mode");
    test_watch = 1'b0;
    rst_n      = 1'b0;
    test_mode  = 1'b0;
    idle_inputs();
    fe_clk_on  = 1'b1;
    #100;
    rst_n = 1'b1;
    repeat (10) @(posedge clk);
    expect_read(ADDR_ID, CHIP_ID);
    spi_write(ADDR_THRESH, THRESH_DATA);
    spi_write(ADDR_SHAPE, SHAPE_DATA);
    expect_read(ADDR_THRESH, THRESH_DATA);
    expect_read(ADDR_SHAPE, SHAPE_DATA);
    expect_read(ADDR_ID, CHIP_ID);
    close_phase();

    repeat (10) @(posedge clk);
    if (errors == 0) begin
      $display("SPI MISO PASS: spi_miso 0 at %0d clk edges in test mode, 4 reads in func mode", test_edges);
    end else begin
      $display("SPI MISO FAIL: %0d mismatches in all", errors);
      $error("spi_miso check failed");
    end
    $finish;
  end

endmodule
