// Timing-annotated run of the pfp_chip netlist in func or bist mode.
`timescale 1ns / 1ps

module sdf_tb;

  // REGISTER MAP
  localparam logic [14:0] REG_ID         = 15'h0000;
  localparam logic [14:0] REG_CTRL       = 15'h0001;
  localparam logic [14:0] REG_THRESH     = 15'h0002;
  localparam logic [14:0] REG_SHAPE      = 15'h0003;
  localparam logic [14:0] REG_RUN_PULSES = 15'h0004;
  localparam logic [14:0] REG_STATUS     = 15'h0005;
  localparam logic [14:0] REG_TAGGED     = 15'h0006;
  localparam logic [14:0] REG_PULSES     = 15'h0007;
  localparam logic [14:0] REG_DROPS      = 15'h0008;
  localparam logic [14:0] REG_RING       = 15'h0009;
  localparam logic [14:0] REG_BANK       = 15'h1000;

  localparam logic [31:0] CHIP_ID        = 32'h5046_5031;
  localparam logic [31:0] CHIP_ID_LONG   = 32'h5046_504C;   // long-burst derivative, 1,024 words
  localparam logic [31:0] CTRL_START     = 32'h1;
  localparam logic [31:0] CTRL_REC_EN    = 32'h4;

  localparam real REC_SETUP_NS  = 7.5;    // record port, before the sampling rec_clk edge
  localparam real MISO_SETUP    = 0.45;   // share of the spi_sck period the master's setup may use
  localparam int  MAX_STIM      = 1 << 16;
  localparam int  MAX_REC       = 4096;

  // CHIP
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

  // The input pads are inout ports, so they are driven through nets
  wire         clk_pin       = clk;
  wire         rst_n_pin     = rst_n;
  wire         test_mode_pin = test_mode;
  wire         scan_en_pin   = scan_en;
  wire         fe_clk_pin    = fe_clk;
  wire         fe_edge_pin   = fe_edge;
  wire  [7:0]  fe_env_pin    = fe_env;
  wire  [11:0] fe_time_pin   = fe_time;
  wire         spi_sck_pin   = spi_sck;
  wire         spi_cs_n_pin  = spi_cs_n;
  wire         spi_mosi_pin  = spi_mosi;

  pfp_chip dut (
    .clk      (clk_pin),
    .rst_n    (rst_n_pin),
    .test_mode(test_mode_pin),
    .scan_en  (scan_en_pin),
    .fe_clk   (fe_clk_pin),
    .fe_edge  (fe_edge_pin),
    .fe_env   (fe_env_pin),
    .fe_time  (fe_time_pin),
    .spi_sck  (spi_sck_pin),
    .spi_cs_n (spi_cs_n_pin),
    .spi_mosi (spi_mosi_pin),
    .spi_miso (spi_miso),
    .gate_out (gate_out),
    .sts_done (sts_done),
    .sts_err  (sts_err),
    .rec_clk  (rec_clk),
    .rec_valid(rec_valid),
    .rec_data (rec_data)
  );

  // RUN SETTINGS
  string part;
  string case_dir;
  string case_name;
  real   period_ns;
  real   fe_period_ns;
  real   fe_phase_ns;
  real   fe_delay_ns;
  real   spi_half_ns;
  real   bist_phase_ns;
  real   watchdog_us;
  int    bist_cycles;
  int    depth;             // words of each SRAM: 512, or 1,024 in the long-burst derivative
  int    errors;
  bit    judging;           // outputs are judged from a few cycles after the rst_n release

  initial begin
    part          = "func";
    case_dir      = "tests/cases";
    case_name     = "workload";
    period_ns     = 8.333;
    fe_period_ns  = 10.0;
    fe_phase_ns   = 3.1;
    fe_delay_ns   = 2.0;
    spi_half_ns   = 20.0;
    bist_phase_ns = 0.4;
    watchdog_us   = 1000.0;
    bist_cycles   = 0;
    depth         = 512;
    errors        = 0;
    judging       = 1'b0;
    void'($value$plusargs("part=%s", part));
    void'($value$plusargs("case_dir=%s", case_dir));
    void'($value$plusargs("case=%s", case_name));
    void'($value$plusargs("period_ns=%f", period_ns));
    void'($value$plusargs("fe_phase_ns=%f", fe_phase_ns));
    void'($value$plusargs("fe_delay_ns=%f", fe_delay_ns));
    void'($value$plusargs("bist_phase_ns=%f", bist_phase_ns));
    void'($value$plusargs("bist_cycles=%d", bist_cycles));
    void'($value$plusargs("watchdog_us=%f", watchdog_us));
    void'($value$plusargs("depth=%d", depth));
  end

  function automatic void fail(input string message);
    errors++;
    if (errors <= 40)
      $display("SDF BENCH ERROR at %0.3f ns: %s", $realtime, message);
  endfunction

  task automatic check_equal(input string what, input logic [63:0] got, input logic [63:0] want);
    if (got !== want)
      fail($sformatf("%s: got 0x%0h, expected 0x%0h", what, got, want));
  endtask

  // CLOCKS
  // fe_clk is parked low in bist mode, where the chip runs its front end on clk.
  bit fe_clk_parked;

  initial begin
    clk = 1'b0;
    #1;
    forever begin
      #(period_ns / 2.0);
      clk = ~clk;
    end
  end

  initial begin
    fe_clk        = 1'b0;
    fe_clk_parked = 1'b0;
    #1;
    #(fe_phase_ns);
    forever begin
      #(fe_period_ns / 2.0);
      fe_clk = fe_clk_parked ? 1'b0 : ~fe_clk;
    end
  end

  task automatic wait_clk(input int cycles);
    repeat (cycles) @(posedge clk);
  endtask

  initial begin
    #(watchdog_us * 1000.0);
    fail($sformatf("watchdog expired after %0.0f us", watchdog_us));
    finish_bench();
  end

  // ==========================================================================
  // SPI MASTER
  // ==========================================================================
  // Mode 0. spi_mosi changes on the falling edge, spi_miso is taken just before the rising
  // edge, and spi_cs_n rises half a period after the last rising edge.
  real miso_changed_at;

  initial begin
    spi_sck         = 1'b0;
    spi_cs_n        = 1'b1;
    spi_mosi        = 1'b0;
    miso_changed_at = 0.0;
  end

  always @(spi_miso) miso_changed_at = $realtime;

  task automatic spi_frame(input bit read, input logic [14:0] addr, input logic [31:0] wdata,
                           output logic [31:0] rdata);
    logic [55:0] out;
    int          total;
    total = read ? 56 : 48;
    out   = read ? {read, addr, 40'h0} : {read, addr, wdata, 8'h0};
    rdata = '0;
    spi_cs_n = 1'b0;
    for (int i = 0; i < total; i++) begin
      spi_sck  = 1'b0;
      spi_mosi = out[55 - i];
      #(spi_half_ns);
      if (read && i >= 24) begin
        rdata[55 - i] = spi_miso;
        if ($realtime - miso_changed_at < MISO_SETUP * 2.0 * spi_half_ns)
          fail($sformatf("spi_miso changed %0.3f ns before the rising spi_sck that samples bit %0d of a read of 0x%04h",
                         $realtime - miso_changed_at, 55 - i, addr));
      end else if (spi_miso !== 1'b0) begin
        fail($sformatf("spi_miso %b outside the data phase, bit %0d of a frame to 0x%04h", spi_miso, i, addr));
      end
      spi_sck = 1'b1;
      #(spi_half_ns);
    end
    spi_sck  = 1'b0;
    spi_mosi = 1'b0;
    spi_cs_n = 1'b1;
    #(2.0 * spi_half_ns);
  endtask

  task automatic spi_write(input logic [14:0] addr, input logic [31:0] data);
    logic [31:0] unused;
    spi_frame(1'b0, addr, data, unused);
  endtask

  task automatic spi_read(input logic [14:0] addr, output logic [31:0] data);
    spi_frame(1'b1, addr, 32'h0, data);
  endtask

  task automatic expect_reg(input logic [14:0] addr, input logic [31:0] want, input string what);
    logic [31:0] value;
    spi_read(addr, value);
    check_equal($sformatf("%s (0x%04h)", what, addr), value, want);
  endtask

  task automatic wait_status(input logic [31:0] mask, input logic [31:0] value, input real timeout_us,
                             input string what);
    logic [31:0] status;
    real         deadline;
    deadline = $realtime + timeout_us * 1000.0;
    forever begin
      spi_read(REG_STATUS, status);
      if ((status & mask) == value)
        return;
      if ($realtime > deadline) begin
        fail($sformatf("%s: STATUS 0x%0h never matched 0x%0h under mask 0x%0h", what, status, value, mask));
        return;
      end
    end
  endtask

  // ==========================================================================
  // SAMPLE FEEDER
  // ==========================================================================
  // One sample per rising fe_clk from the queue, idle samples when it is empty, driven
  // fe_delay_ns after the edge.
  logic [20:0] sample_queue[$];

  initial begin
    fe_edge = 1'b0;
    fe_time = 12'h0;
    fe_env  = 8'h0;
  end

  always @(posedge fe_clk) begin
    #(fe_delay_ns);
    if (sample_queue.size() != 0)
      {fe_edge, fe_time, fe_env} = sample_queue.pop_front();
    else
      {fe_edge, fe_time, fe_env} = 21'h0;
  end

  task automatic wait_fed();
    while (sample_queue.size() != 0)
      @(posedge fe_clk);
    repeat (2) @(posedge fe_clk);
  endtask

  // ==========================================================================
  // RECORD RECEIVER
  // ==========================================================================
  // Samples rec_valid and rec_data on the rising rec_clk, eight bytes a record, byte 7
  // first. Both must have been stable for 7.5 ns at that edge, in bist mode too, where the
  // idle record port keeps its timing.
  logic [63:0] records[$];
  logic [63:0] record_shift;
  int          record_bytes;
  real         rec_changed_at;

  initial begin
    record_shift   = '0;
    record_bytes   = 0;
    rec_changed_at = 0.0;
  end

  always @(rec_valid or rec_data) rec_changed_at = $realtime;

  always @(posedge rec_clk) begin
    if (judging && $realtime - rec_changed_at < REC_SETUP_NS)
      fail($sformatf("rec_valid or rec_data changed %0.3f ns before the rising rec_clk",
                     $realtime - rec_changed_at));
    if (judging && part == "func") begin
      if ($isunknown(rec_valid)) begin
        fail("rec_valid unknown at the rising rec_clk");
      end else if (rec_valid) begin
        if ($isunknown(rec_data))
          fail($sformatf("rec_data %b in byte %0d of a record", rec_data, record_bytes));
        record_shift = {record_shift[55:0], rec_data};
        record_bytes++;
        if (record_bytes == 8) begin
          records.push_back(record_shift);
          record_bytes = 0;
        end
      end else begin
        if (record_bytes != 0)
          fail($sformatf("rec_valid fell after %0d bytes of a record", record_bytes));
        record_bytes = 0;
      end
    end
  end

  // ==========================================================================
  // STATUS OUTPUTS
  // ==========================================================================
  int gate_rises;
  int done_rises;
  int clk_rises;
  int rec_clk_rises;
  bit err_seen;

  initial begin
    gate_rises    = 0;
    done_rises    = 0;
    clk_rises     = 0;
    rec_clk_rises = 0;
    err_seen      = 1'b0;
  end

  always @(posedge gate_out) if (judging) gate_rises++;
  always @(posedge sts_done) if (judging) done_rises++;
  always @(posedge clk) if (judging) clk_rises++;
  always @(posedge rec_clk) if (judging) rec_clk_rises++;

  // rec_clk runs at clk / 2 whenever rst_n is high, in func and bist mode
  task automatic check_rec_clk();
    if (rec_clk_rises * 2 < clk_rises - 2 || rec_clk_rises * 2 > clk_rises + 2)
      fail($sformatf("rec_clk rose %0d times in %0d clk cycles", rec_clk_rises, clk_rises));
    $display("rec_clk rises %0d in %0d clk cycles", rec_clk_rises, clk_rises);
  endtask

  always @(posedge clk) begin
    if (judging) begin
      if ($isunknown({gate_out, sts_done, sts_err, rec_clk}))
        fail($sformatf("gate_out %b sts_done %b sts_err %b rec_clk %b", gate_out, sts_done, sts_err, rec_clk));
      if (sts_err !== 1'b0)
        err_seen = 1'b1;
    end
  end

  // ==========================================================================
  // REFERENCE CASE
  // ==========================================================================
  logic [31:0] case_cfg  [0:5];
  logic [20:0] case_stim [0:MAX_STIM-1];
  logic [31:0] case_bank [0:2559];
  logic [63:0] case_rec  [0:MAX_REC-1];

  task automatic load_case();
    string base;
    base = {case_dir, "/", case_name};
    case_cfg[5] = 32'hDEAD_BEEF;
    $readmemh({base, ".cfg.hex"}, case_cfg);
    if ($isunknown(case_cfg[5]) || case_cfg[5] == 32'hDEAD_BEEF || case_cfg[3] > MAX_STIM ||
        case_cfg[4] > MAX_REC || case_cfg[4] == 0) begin
      fail($sformatf("%s.cfg.hex missing, short or beyond the bench", base));
      finish_bench();
    end
    case_stim[case_cfg[3] - 1] = 21'h1F_FFFF;
    case_rec[case_cfg[4] - 1]  = 64'hDEAD_BEEF_DEAD_BEEF;
    case_bank[2559]            = 32'hDEAD_BEEF;
    $readmemh({base, ".stim.hex"}, case_stim, 0, int'(case_cfg[3]) - 1);
    $readmemh({base, ".rec.hex"}, case_rec, 0, int'(case_cfg[4]) - 1);
    $readmemh({base, ".bank.hex"}, case_bank);
    if (case_stim[case_cfg[3] - 1] === 21'h1F_FFFF || case_rec[case_cfg[4] - 1] === 64'hDEAD_BEEF_DEAD_BEEF ||
        case_bank[2559] === 32'hDEAD_BEEF) begin
      fail($sformatf("%s: a stimulus, record or bank file is missing or short", base));
      finish_bench();
    end
  endtask

  // Start fields are compared relative to the first record
  task automatic compare_records();
    int count;
    count = int'(case_cfg[4]);
    if (records.size() != count)
      fail($sformatf("%0d records received, %0d expected", records.size(), count));
    for (int i = 0; i < records.size() && i < count; i++) begin
      logic [19:0] got_start;
      logic [19:0] want_start;
      got_start  = records[i][63:44] - records[0][63:44];
      want_start = case_rec[i][63:44] - case_rec[0][63:44];
      if (records[i][43:0] !== case_rec[i][43:0] || got_start !== want_start)
        fail($sformatf("record %0d is %016h (start +%0d), expected %016h (start +%0d)",
                       i, records[i], got_start, case_rec[i], want_start));
    end
    $display("records: %0d received, %0d expected", records.size(), count);
  endtask

  // The first and last bin of each bank that the reference fills, and the last bin, which it
  // leaves at 0. The reference cases have 512 bins, so with 1,024 words the upper half of each
  // bank must read 0 and the last bin is bin 1,023.
  task automatic compare_banks();
    int reads;
    reads = 0;
    for (int b = 0; b < 5; b++) begin
      int first;
      int last;
      first = -1;
      last  = -1;
      for (int n = 0; n < 511; n++)
        if (case_bank[b * 512 + n] != 32'h0) begin
          if (first < 0)
            first = n;
          last = n;
        end
      for (int k = 0; k < 3; k++) begin
        int bin;
        logic [31:0] value;
        bin = (k == 0) ? first : (k == 1) ? last : depth - 1;
        if (bin < 0)
          continue;
        spi_read(REG_BANK + 15'(b * depth + bin), value);
        check_equal($sformatf("bank %0d bin %0d", b, bin), value, (bin < 512) ? case_bank[b * 512 + bin] : 32'h0);
        reads++;
      end
    end
    $display("bank words: %0d read over SPI and compared", reads);
  endtask

  // ==========================================================================
  // FUNC MODE
  // ==========================================================================
  task automatic run_func();
    logic [31:0] value;
    int          tagged_count;

    test_mode = 1'b0;
    scan_en   = 1'b0;
    rst_n     = 1'b0;
    load_case();
    wait_clk(12);
    #(period_ns / 2.0);
    rst_n = 1'b1;
    $display("CHECKS FROM %0d ps", longint'($realtime * 1000.0));
    wait_clk(4);
    judging = 1'b1;

    expect_reg(REG_ID, (depth == 1024) ? CHIP_ID_LONG : CHIP_ID, "ID");
    expect_reg(REG_STATUS, 32'h0, "STATUS after reset");

    // RUN
    spi_write(REG_THRESH, case_cfg[0]);
    spi_write(REG_SHAPE, case_cfg[1]);
    spi_write(REG_RUN_PULSES, case_cfg[2]);
    spi_write(REG_CTRL, CTRL_START | CTRL_REC_EN);
    wait_status(32'h3, 32'h1, 20.0, "bank clear");
    for (int i = 0; i < int'(case_cfg[3]); i++)
      sample_queue.push_back(case_stim[i]);
    wait_fed();
    repeat (int'(case_cfg[4]) * 24 + 400) begin
      if (records.size() >= int'(case_cfg[4]))
        break;
      wait_clk(1);
    end
    wait_status(32'h7, 32'h4, 100.0, "run end");
    wait_clk(40);

    // COUNTERS
    tagged_count = int'(case_cfg[5]);
    expect_reg(REG_TAGGED, {3'b0, 13'(tagged_count), 3'b0, 13'(tagged_count)}, "TAGGED");
    expect_reg(REG_PULSES, case_cfg[4], "PULSES");
    expect_reg(REG_DROPS, 32'h0, "DROPS");
    expect_reg(REG_RING, 32'h0, "RING");
    compare_records();
    compare_banks();
    if (gate_rises != int'(case_cfg[4]))
      fail($sformatf("gate_out rose %0d times for %0d pulses", gate_rises, case_cfg[4]));
    if (done_rises != int'(case_cfg[4]))
      fail($sformatf("sts_done rose %0d times for %0d pulses", done_rises, case_cfg[4]));
    if (err_seen)
      fail("sts_err rose during the run");
    $display("gate_out rises %0d, sts_done rises %0d", gate_rises, done_rises);
    check_rec_clk();
  endtask

  // ==========================================================================
  // BIST MODE
  // ==========================================================================
  // The tester sets bist mode under rst_n and releases rst_n bist_phase_ns after a rising
  // clk. The run goes to sts_done, or for bist_cycles cycles when that is given.
  task automatic run_bist();
    int cycles;
    int limit;

    test_mode     = 1'b1;
    scan_en       = 1'b0;
    fe_clk_parked = 1'b1;
    rst_n         = 1'b0;
    wait_clk(12);
    #(bist_phase_ns);
    rst_n = 1'b1;
    $display("CHECKS FROM %0d ps", longint'($realtime * 1000.0));
    judging = 1'b1;

    limit  = (bist_cycles > 0) ? bist_cycles : 12000 * depth / 512;
    cycles = 0;
    while (cycles < limit && sts_done !== 1'b1) begin
      @(posedge clk);
      cycles++;
      if (rec_valid !== 1'b0)
        fail("rec_valid high in bist mode");
    end
    if (bist_cycles > 0) begin
      if (sts_done !== 1'b0)
        fail($sformatf("BIST done within the first %0d cycles", bist_cycles));
      $display("BIST cycles run: %0d", cycles);
    end else if (sts_done !== 1'b1) begin
      fail($sformatf("BIST not done after %0d cycles", cycles));
    end else begin
      $display("BIST length: %0d clk cycles from the rst_n release to sts_done", cycles);
    end
    wait_clk(4);
    if (err_seen || sts_err !== 1'b0)
      fail("sts_err rose in the BIST run");
    check_rec_clk();
  endtask

  // ==========================================================================
  // MAIN
  // ==========================================================================
  task automatic finish_bench();
    if (errors == 0) begin
      $display("SDF BENCH PASS");
    end else begin
      $display("%0d errors", errors);
      $display("SDF BENCH FAIL");
      $error("bench found %0d errors", errors);
    end
    $finish;
  endtask

  initial begin
    #0.5;
    case (part)
      "func": run_func();
      "bist": run_bist();
      default: fail($sformatf("unknown part %s", part));
    endcase
    finish_bench();
  end

endmodule

// BIST PORT PROBE
// Counts the BIST operations that reach one SRAM port, on its own clock pin, and folds each
// with its distance in clock edges from the one before into a signature. The run with delays
// must give every port the same count and signature as the run without.
module sdf_bist_probe #(
  parameter int WIDTH = 32
) (
  input             clock,
  input             enable,
  input             men,
  input             wen,
  input             ren,
  input [9:0]       addr,
  input [WIDTH-1:0] din
);

  int          ops;
  int          edges;
  logic [31:0] folded;
  logic [63:0] signature;

  initial begin
    ops       = 0;
    edges     = 0;
    signature = 64'h0;
  end

  always @(posedge clock) begin
    if (sdf_tb.judging && enable === 1'b1) begin
      edges++;
      if (men !== 1'b0) begin
        folded = '0;
        for (int i = 0; i < WIDTH; i++)
          folded[i % 32] ^= din[i];
        signature = {signature[62:0], signature[63]} ^ {16'(edges), 4'd0, wen, ren, addr, folded};
        ops++;
        edges = 0;
      end
    end
  end

  final
    if (sdf_tb.part == "bist")
      $display("BIST PORT %m ops %0d signature %016h", ops, signature);

endmodule

bind RM_IHPSG13_1P_512x32_c2_bm_bist sdf_bist_probe #(.WIDTH(32)) u_probe_a (
  .clock(A_BIST_CLK), .enable(A_BIST_EN), .men(A_BIST_MEN), .wen(A_BIST_WEN), .ren(A_BIST_REN),
  .addr(A_BIST_ADDR), .din(A_BIST_DIN));

bind RM_IHPSG13_1P_512x64_c2_bm_bist sdf_bist_probe #(.WIDTH(64)) u_probe_a (
  .clock(A_BIST_CLK), .enable(A_BIST_EN), .men(A_BIST_MEN), .wen(A_BIST_WEN), .ren(A_BIST_REN),
  .addr(A_BIST_ADDR), .din(A_BIST_DIN));

bind RM_IHPSG13_2P_512x32_c2_bm_bist sdf_bist_probe #(.WIDTH(32)) u_probe_a (
  .clock(A_BIST_CLK), .enable(A_BIST_EN), .men(A_BIST_MEN), .wen(A_BIST_WEN), .ren(A_BIST_REN),
  .addr(A_BIST_ADDR), .din(A_BIST_DIN));

bind RM_IHPSG13_2P_512x32_c2_bm_bist sdf_bist_probe #(.WIDTH(32)) u_probe_b (
  .clock(B_BIST_CLK), .enable(B_BIST_EN), .men(B_BIST_MEN), .wen(B_BIST_WEN), .ren(B_BIST_REN),
  .addr(B_BIST_ADDR), .din(B_BIST_DIN));

bind RM_IHPSG13_1P_1024x32_c2_bm_bist sdf_bist_probe #(.WIDTH(32)) u_probe_a (
  .clock(A_BIST_CLK), .enable(A_BIST_EN), .men(A_BIST_MEN), .wen(A_BIST_WEN), .ren(A_BIST_REN),
  .addr(A_BIST_ADDR), .din(A_BIST_DIN));

bind RM_IHPSG13_1P_1024x64_c2_bm_bist sdf_bist_probe #(.WIDTH(64)) u_probe_a (
  .clock(A_BIST_CLK), .enable(A_BIST_EN), .men(A_BIST_MEN), .wen(A_BIST_WEN), .ren(A_BIST_REN),
  .addr(A_BIST_ADDR), .din(A_BIST_DIN));

bind RM_IHPSG13_2P_1024x32_c2_bm_bist sdf_bist_probe #(.WIDTH(32)) u_probe_a (
  .clock(A_BIST_CLK), .enable(A_BIST_EN), .men(A_BIST_MEN), .wen(A_BIST_WEN), .ren(A_BIST_REN),
  .addr(A_BIST_ADDR), .din(A_BIST_DIN));

bind RM_IHPSG13_2P_1024x32_c2_bm_bist sdf_bist_probe #(.WIDTH(32)) u_probe_b (
  .clock(B_BIST_CLK), .enable(B_BIST_EN), .men(B_BIST_MEN), .wen(B_BIST_WEN), .ren(B_BIST_REN),
  .addr(B_BIST_ADDR), .din(B_BIST_DIN));
