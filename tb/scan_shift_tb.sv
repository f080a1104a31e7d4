// Scan shift through all eight chains of the pfp_chip netlist, fe_env[k] in and rec_data[k] out.
`timescale 1ns / 1ps

module scan_shift_tb;

  localparam real CLK_NS     = 50.0;   // shift clock
  localparam int  CHAINS     = 8;
  localparam int  EXTRA_BITS = 200;    // pattern bits compared after each chain has filled
  localparam int  MAX_LENGTH = 20000;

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

  // SHIFT MODE
  // fe_clk and spi_sck are replaced by clk inside the chip in test mode, so they stay low.
  initial begin
    clk       = 1'b0;
    rst_n     = 1'b1;
    test_mode = 1'b1;
    scan_en   = 1'b1;
    fe_clk    = 1'b0;
    fe_edge   = 1'b0;
    fe_env    = 8'h00;
    fe_time   = 12'h000;
    spi_sck   = 1'b0;
    spi_cs_n  = 1'b1;
    spi_mosi  = 1'b0;
  end

  // EXPECTED LENGTHS
  int lengths [CHAINS];
  int longest;
  int errors;

  initial begin
    errors  = 0;
    longest = 0;
    for (int k = 0; k < CHAINS; k++) begin
      if (!$value$plusargs($sformatf("chain_length%0d=%%d", k), lengths[k])) begin
        $display("SCAN SHIFT FAIL: no +chain_length%0d", k);
        errors++;
      end else if (lengths[k] < 1 || lengths[k] > MAX_LENGTH) begin
        $display("SCAN SHIFT FAIL: chain %0d length %0d out of range", k, lengths[k]);
        errors++;
      end else if (lengths[k] > longest) begin
        longest = lengths[k];
      end
    end
  end

  // PATTERN
  // Each chain gets its own 32-bit LFSR stream, so that a chain that is one flop short or long,
  // or two chains that are crossed, can not match.
  function automatic logic [31:0] lfsr_step(logic [31:0] state);
    return {state[30:0], state[31] ^ state[21] ^ state[1] ^ state[0]};
  endfunction

  logic sent     [CHAINS][];
  logic received [CHAINS][];

  initial begin
    logic [31:0] state [CHAINS];
    int          cycles;
    #1;
    if (errors != 0) begin
      $error("scan shift not run: chain lengths missing");
      $finish;
    end
    cycles = longest + EXTRA_BITS;
    for (int k = 0; k < CHAINS; k++) begin
      sent[k]     = new[cycles + 1];
      received[k] = new[cycles + 1];
      state[k]    = 32'h1357_9bdf ^ (32'h0101_0101 << k);
    end

    // Input bit c is applied half a period before rising edge c, and the output after edge c
    // is read just before input c + 1 is applied.
    for (int c = 1; c <= cycles; c++) begin
      for (int k = 0; k < CHAINS; k++) begin
        state[k]   = lfsr_step(state[k]);
        sent[k][c] = state[k][0];
        fe_env[k]  = state[k][0];
      end
      #(CLK_NS / 2.0);
      clk = 1'b1;
      #(CLK_NS / 2.0);
      clk = 1'b0;
      for (int k = 0; k < CHAINS; k++)
        received[k][c] = rec_data[k];
    end

    // COMPARE
    for (int k = 0; k < CHAINS; k++) begin
      int mismatches;
      int first_bad;
      int lag_found;
      mismatches = 0;
      first_bad  = -1;
      for (int c = lengths[k]; c <= cycles; c++) begin
        if (received[k][c] !== sent[k][c - lengths[k] + 1]) begin
          mismatches++;
          if (first_bad < 0)
            first_bad = c;
        end
      end
      if (mismatches == 0) begin
        $display("chain %0d: %0d shift cycles, %0d bits out as shifted in", k, lengths[k],
                 cycles - lengths[k] + 1);
        continue;
      end
      errors++;
      // Look for the length at which the pattern does come out, to tell a length error from a break.
      lag_found = 0;
      for (int lag = 1; lag <= cycles - EXTRA_BITS / 2 && lag_found == 0; lag++) begin
        try_lag: begin
          for (int c = lag; c <= cycles; c++)
            if (received[k][c] !== sent[k][c - lag + 1])
              disable try_lag;
          lag_found = lag;
        end
      end
      $display("SCAN SHIFT FAIL: chain %0d expected %0d shift cycles, %0d of %0d bits wrong from cycle %0d (got %b)",
               k, lengths[k], mismatches, cycles - lengths[k] + 1, first_bad, received[k][first_bad]);
      if (lag_found != 0)
        $display("SCAN SHIFT FAIL: chain %0d shifts in %0d cycles", k, lag_found);
      else
        $display("SCAN SHIFT FAIL: chain %0d matches no shift length up to %0d", k, cycles - EXTRA_BITS / 2);
    end

    if (errors == 0) begin
      $display("SCAN SHIFT PASS: %0d chains, %0d to %0d shift cycles", CHAINS,
               lengths.min()[0], longest);
    end else begin
      $error("%0d of %0d scan chains failed", errors, CHAINS);
    end
    $finish;
  end

endmodule
