// SPI mode 0 target: frame shift register, command hand-off to the clk domain and read-data shifter.
module spi_target (
  input  logic        spi_sck,
  input  logic        rst_n,
  input  logic        test_mode,
  input  logic        spi_cs_n,
  input  logic        spi_mosi,
  output logic        spi_miso,
  output logic        cmd_req,
  output logic        cmd_write,
  output logic [14:0] cmd_addr,
  output logic [15:0] cmd_wdata,
  input  logic        cmd_ack,
  input  logic [31:0] cmd_rdata
);

  localparam logic [5:0] LastHeaderBit = 6'd15;
  localparam logic [5:0] LastDummyBit  = 6'd23;
  localparam logic [5:0] LastWriteBit  = 6'd47;
  localparam logic [5:0] LastReadBit   = 6'd55;

  logic        cs_idle;
  logic        frame_rst_n;
  logic        frame_started_q;  // a bit of this frame has arrived
  logic        frame_void_q;     // rst_n cut into this frame
  logic [5:0]  bit_count_q;      // bits received in this frame, stops at 63
  logic [14:0] shift_q;
  logic        header_read_q;    // rw bit of the header
  logic [14:0] header_addr_q;
  logic        read_sent_q;      // this frame's read went to the clk domain
  logic [30:0] tx_q;
  logic        miso_q;
  logic        cmd_req_q;
  logic        cmd_write_q;
  logic [14:0] cmd_addr_q;
  logic [15:0] cmd_wdata_q;     // only the low half of a word is ever stored
  logic        ack_sync;
  logic        cmd_pending;
  logic        header_done;
  logic        write_done;
  logic        read_start;
  logic        read_ready;
  logic        data_phase;

  // FRAME RESET
  // Chip select is masked in test mode so these flops shift with the scan chains
  assign cs_idle     = spi_cs_n & ~test_mode;
  assign frame_rst_n = rst_n & ~cs_idle;

  // INTERRUPTED FRAMES
  // rst_n clears the bit counter, so a frame that it cuts into would restart in the middle.
  // These two flops see only chip select: a cleared counter inside a started frame voids
  // the rest of that frame, while a frame that begins as rst_n is released counts normally.
  always_ff @(posedge spi_sck or posedge cs_idle) begin
    if (cs_idle) begin
      frame_started_q <= 1'b0;
      frame_void_q    <= 1'b0;
    end else begin
      frame_started_q <= 1'b1;
      if (frame_started_q && bit_count_q == 6'd0 && !test_mode) begin
        frame_void_q <= 1'b1;
      end
    end
  end

  // ACKNOWLEDGE SYNC
  sync2 #(.W(1)) u_ack_sync (
    .clk   (spi_sck),
    .rst_n (rst_n),
    .d     (cmd_ack),
    .q     (ack_sync)
  );

  assign cmd_pending = cmd_req_q ^ ack_sync;

  // FRAME DECODE
  assign header_done = (bit_count_q == LastHeaderBit);
  assign write_done  = (bit_count_q == LastWriteBit) & ~header_read_q;
  assign read_start  = header_done & shift_q[14];
  assign read_ready  = read_sent_q & ~cmd_pending;
  assign data_phase  = header_read_q & (bit_count_q > LastDummyBit) & (bit_count_q < LastReadBit);

  // SHIFT REGISTER AND BIT COUNTER
  always_ff @(posedge spi_sck or negedge frame_rst_n) begin
    if (!frame_rst_n) begin
      bit_count_q   <= '0;
      shift_q       <= '0;
      header_read_q <= 1'b0;
      header_addr_q <= '0;
      read_sent_q   <= 1'b0;
      tx_q          <= '0;
      miso_q        <= 1'b0;
    end else begin
      if ((!frame_void_q || test_mode) && bit_count_q != 6'd63) begin
        bit_count_q <= bit_count_q + 6'd1;
      end
      shift_q <= {shift_q[13:0], spi_mosi};

      if (header_done) begin
        header_read_q <= shift_q[14];
        header_addr_q <= {shift_q[13:0], spi_mosi};
      end

      if (read_start && !cmd_pending) begin
        read_sent_q <= 1'b1;
      end

      // The first data bit goes out on the last dummy edge, one edge ahead of its sample point
      if (header_read_q && bit_count_q == LastDummyBit) begin
        miso_q <= read_ready & cmd_rdata[31];
        tx_q   <= read_ready ? cmd_rdata[30:0] : '0;
      end else if (data_phase) begin
        miso_q <= tx_q[30];
        tx_q   <= {tx_q[29:0], 1'b0};
      end else begin
        miso_q <= 1'b0;
      end
    end
  end

  // HELD COMMAND
  // Reset by rst_n alone so a chip select raised right after the last bit keeps the command
  always_ff @(posedge spi_sck or negedge rst_n) begin
    if (!rst_n) begin
      cmd_req_q   <= 1'b0;
      cmd_write_q <= 1'b0;
      cmd_addr_q  <= '0;
      cmd_wdata_q <= '0;
    end else if (!cmd_pending) begin
      if (read_start) begin
        cmd_req_q   <= ~cmd_req_q;
        cmd_write_q <= 1'b0;
        cmd_addr_q  <= {shift_q[13:0], spi_mosi};
      end else if (write_done) begin
        cmd_req_q   <= ~cmd_req_q;
        cmd_write_q <= 1'b1;
        cmd_addr_q  <= header_addr_q;
        cmd_wdata_q <= {shift_q[14:0], spi_mosi};
      end
    end
  end

  assign cmd_req   = cmd_req_q;
  assign cmd_write = cmd_write_q;
  assign cmd_addr  = cmd_addr_q;
  assign cmd_wdata = cmd_wdata_q;
  assign spi_miso  = miso_q;

endmodule
