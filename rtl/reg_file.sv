// Register map, run control, event counters and SPI read-out in the clk domain.
module reg_file (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        cmd_req,
  input  logic        cmd_write,
  input  logic [14:0] cmd_addr,
  input  logic [15:0] cmd_wdata,
  output logic        cmd_ack,
  output logic [31:0] cmd_rdata,

  output logic [7:0]  cfg_thr_high,
  output logic [7:0]  cfg_thr_low,
  output logic [3:0]  cfg_width_m1,
  output logic [3:0]  cfg_pretrig,
  output logic [3:0]  cfg_binw_m1,
  output logic        cfg_rec_enable,
  output logic        soft_reset,
  output logic        tag_enable,
  output logic        clear_active,
  output logic [8:0]  clear_addr,
  output logic        bank_rd_req,
  output logic [2:0]  bank_rd_sel,
  output logic [8:0]  bank_rd_addr,
  output logic        err_flag,

  input  logic        tag_take,
  input  logic        tagged_finish,
  input  logic        pulse_finish,
  input  logic        pulse_drop,
  input  logic        ring_drop,
  input  logic [9:0]  ring_level,
  input  logic [31:0] bank_rd_data,
  input  logic        bank_rd_valid
);

  localparam logic [31:0] ChipId = 32'h5046_5031;

  localparam logic [14:0] AddrId        = 15'h0000;
  localparam logic [14:0] AddrCtrl      = 15'h0001;
  localparam logic [14:0] AddrThresh    = 15'h0002;
  localparam logic [14:0] AddrShape     = 15'h0003;
  localparam logic [14:0] AddrRunPulses = 15'h0004;
  localparam logic [14:0] AddrStatus    = 15'h0005;
  localparam logic [14:0] AddrTagged    = 15'h0006;
  localparam logic [14:0] AddrPulses    = 15'h0007;
  localparam logic [14:0] AddrDrops     = 15'h0008;
  localparam logic [14:0] AddrRing      = 15'h0009;

  localparam logic [12:0] MaxRunPulses  = 13'd4096;
  localparam logic [2:0]  BankWaitLimit = 3'd7;

  // COMMAND CROSSING
  logic        req_sync;
  logic        req_seen_q;
  logic        op_valid_q;
  logic        op_write_q;
  logic [14:0] op_addr_q;
  logic [15:0] op_wdata_q;

  sync2 #(.W(1)) u_req_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (cmd_req),
    .q     (req_sync)
  );

  // The command fields have been stable since before the toggle, so they are sampled once it is seen
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      req_seen_q <= 1'b0;
      op_valid_q <= 1'b0;
      op_write_q <= 1'b0;
      op_addr_q  <= '0;
      op_wdata_q <= '0;
    end else begin
      req_seen_q <= req_sync;
      op_valid_q <= req_sync ^ req_seen_q;
      if (req_sync ^ req_seen_q) begin
        op_write_q <= cmd_write;
        op_addr_q  <= cmd_addr;
        op_wdata_q <= cmd_wdata;
      end
    end
  end

  // ADDRESS DECODE
  logic write_ctrl;
  logic write_thresh;
  logic write_shape;
  logic write_run_pulses;
  logic bank_space;
  logic bank_mapped;
  logic read_op;

  assign write_ctrl       = op_valid_q & op_write_q & (op_addr_q == AddrCtrl);
  assign write_thresh     = op_valid_q & op_write_q & (op_addr_q == AddrThresh);
  assign write_shape      = op_valid_q & op_write_q & (op_addr_q == AddrShape);
  assign write_run_pulses = op_valid_q & op_write_q & (op_addr_q == AddrRunPulses);
  assign bank_space       = (op_addr_q[14:12] == 3'b001);
  assign bank_mapped      = bank_space & (op_addr_q[11:9] <= 3'd4);
  assign read_op          = op_valid_q & ~op_write_q;

  // CONFIGURATION
  logic [7:0]  thr_high_q;
  logic [7:0]  thr_low_q;
  logic [3:0]  width_m1_q;
  logic [3:0]  pretrig_q;
  logic [3:0]  binw_m1_q;
  logic [12:0] run_pulses_q;
  logic        rec_enable_q;
  logic        soft_reset_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      thr_high_q   <= 8'h80;
      thr_low_q    <= 8'h40;
      width_m1_q   <= '0;
      pretrig_q    <= '0;
      binw_m1_q    <= '0;
      run_pulses_q <= '0;
      rec_enable_q <= 1'b0;
      soft_reset_q <= 1'b0;
    end else begin
      if (write_ctrl) begin
        soft_reset_q <= op_wdata_q[1];
        rec_enable_q <= op_wdata_q[2];
      end
      if (write_thresh) begin
        thr_high_q <= op_wdata_q[7:0];
        thr_low_q  <= op_wdata_q[15:8];
      end
      if (write_shape) begin
        width_m1_q <= op_wdata_q[3:0];
        pretrig_q  <= op_wdata_q[7:4];
        binw_m1_q  <= op_wdata_q[11:8];
      end
      if (write_run_pulses) begin
        run_pulses_q <= op_wdata_q[12:0];
      end
    end
  end

  // RUN CONTROL
  logic        run_active_q;
  logic        clear_active_q;
  logic [8:0]  clear_addr_q;
  logic        run_done_q;
  logic        aborted_q;
  logic [12:0] run_target_q;
  logic [12:0] tagged_q;
  logic [12:0] tagged_finished_q;
  logic        start_run;
  logic        run_complete;
  logic [12:0] run_target;

  // A start that also sets soft_reset, or comes while it is set, is dropped because the
  // datapath is still held in reset when the clear would begin
  assign start_run = write_ctrl & op_wdata_q[0] & ~op_wdata_q[1] & ~soft_reset_q & ~run_active_q & ~clear_active_q;

  assign run_target = (run_pulses_q == 13'd0 || run_pulses_q > MaxRunPulses) ? MaxRunPulses : run_pulses_q;

  assign run_complete = run_active_q & ~clear_active_q & (tagged_q == run_target_q) & (tagged_finished_q == tagged_q);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      run_active_q      <= 1'b0;
      clear_active_q    <= 1'b0;
      clear_addr_q      <= '0;
      run_done_q        <= 1'b0;
      aborted_q         <= 1'b0;
      run_target_q      <= MaxRunPulses;
      tagged_q          <= '0;
      tagged_finished_q <= '0;
    end else if (soft_reset_q) begin
      run_active_q      <= 1'b0;
      clear_active_q    <= 1'b0;
      clear_addr_q      <= '0;
      tagged_q          <= '0;
      tagged_finished_q <= '0;
      if (run_active_q || clear_active_q) begin
        aborted_q <= 1'b1;
      end
    end else if (start_run) begin
      run_active_q      <= 1'b1;
      clear_active_q    <= 1'b1;
      clear_addr_q      <= '0;
      run_done_q        <= 1'b0;
      aborted_q         <= 1'b0;
      run_target_q      <= run_target;
      tagged_q          <= '0;
      tagged_finished_q <= '0;
    end else begin
      if (clear_active_q) begin
        clear_addr_q <= clear_addr_q + 9'd1;
        if (clear_addr_q == 9'd511) begin
          clear_active_q <= 1'b0;
        end
      end
      if (run_complete) begin
        run_active_q <= 1'b0;
        run_done_q   <= 1'b1;
      end
      if (tag_take) begin
        tagged_q <= tagged_q + 13'd1;
      end
      if (tagged_finish) begin
        tagged_finished_q <= tagged_finished_q + 13'd1;
      end
    end
  end

  assign tag_enable = run_active_q & ~clear_active_q & (tagged_q < run_target_q);

  // EVENT COUNTERS AND ERROR FLAG
  logic [31:0] pulses_q;
  logic [15:0] pulse_drops_q;
  logic [15:0] ring_drops_q;
  logic        err_flag_q;
  logic        read_conflict_q;
  logic        err_clear;
  logic        bank_conflict;

  assign err_clear     = write_ctrl & op_wdata_q[3];
  assign bank_conflict = read_op & bank_mapped & (run_active_q | clear_active_q | soft_reset_q);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pulses_q      <= '0;
      pulse_drops_q <= '0;
      ring_drops_q  <= '0;
      err_flag_q    <= 1'b0;
    end else if (soft_reset_q) begin
      pulses_q      <= '0;
      pulse_drops_q <= '0;
      ring_drops_q  <= '0;
      err_flag_q    <= 1'b0;
    end else begin
      if (pulse_finish) begin
        pulses_q <= pulses_q + 32'd1;
      end
      if (pulse_drop && pulse_drops_q != 16'hffff) begin
        pulse_drops_q <= pulse_drops_q + 16'd1;
      end
      if (ring_drop && ring_drops_q != 16'hffff) begin
        ring_drops_q <= ring_drops_q + 16'd1;
      end
      // A new error in the same cycle as the clear wins so it is never lost
      if (pulse_drop || ring_drop) begin
        err_flag_q <= 1'b1;
      end else if (err_clear) begin
        err_flag_q <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_conflict_q <= 1'b0;
    end else if (bank_conflict) begin
      read_conflict_q <= 1'b1;
    end else if (err_clear) begin
      read_conflict_q <= 1'b0;
    end
  end

  // REGISTER READ MUX
  logic [31:0] reg_rdata;

  always_comb begin
    reg_rdata = '0;
    unique case (op_addr_q)
      AddrId:        reg_rdata = ChipId;
      AddrCtrl:      reg_rdata = {29'd0, rec_enable_q, soft_reset_q, 1'b0};
      AddrThresh:    reg_rdata = {16'd0, thr_low_q, thr_high_q};
      AddrShape:     reg_rdata = {20'd0, binw_m1_q, pretrig_q, width_m1_q};
      AddrRunPulses: reg_rdata = {19'd0, run_pulses_q};
      AddrStatus:    reg_rdata = {26'd0, read_conflict_q, err_flag_q, aborted_q, run_done_q, clear_active_q, run_active_q};
      AddrTagged:    reg_rdata = {3'd0, tagged_finished_q, 3'd0, tagged_q};
      AddrPulses:    reg_rdata = pulses_q;
      AddrDrops:     reg_rdata = {ring_drops_q, pulse_drops_q};
      AddrRing:      reg_rdata = {22'd0, ring_level};
      default:       reg_rdata = '0;
    endcase
  end

  // READ SEQUENCING
  logic        bank_wait_q;
  logic [2:0]  bank_wait_count_q;
  logic        bank_rd_req_q;
  logic [2:0]  bank_rd_sel_q;
  logic [8:0]  bank_rd_addr_q;
  logic [31:0] rdata_q;
  logic        ack_q;
  logic        bank_start;

  assign bank_start = read_op & bank_mapped & ~run_active_q & ~clear_active_q & ~soft_reset_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bank_wait_q       <= 1'b0;
      bank_wait_count_q <= '0;
      bank_rd_req_q     <= 1'b0;
      bank_rd_sel_q     <= '0;
      bank_rd_addr_q    <= '0;
      rdata_q           <= '0;
      ack_q             <= 1'b0;
    end else begin
      bank_rd_req_q <= bank_start;

      if (bank_start) begin
        bank_wait_q       <= 1'b1;
        bank_wait_count_q <= '0;
        bank_rd_sel_q     <= op_addr_q[11:9];
        bank_rd_addr_q    <= op_addr_q[8:0];
      end else if (bank_wait_q) begin
        bank_wait_count_q <= bank_wait_count_q + 3'd1;
        if (bank_rd_valid) begin
          bank_wait_q <= 1'b0;
          rdata_q     <= bank_rd_data;
          ack_q       <= ~ack_q;
        end else if (bank_wait_count_q == BankWaitLimit) begin
          bank_wait_q <= 1'b0;
          rdata_q     <= '0;
          ack_q       <= ~ack_q;
        end
      end else if (op_valid_q) begin
        if (!op_write_q) begin
          rdata_q <= bank_space ? 32'd0 : reg_rdata;
        end
        ack_q <= ~ack_q;
      end
    end
  end

  // OUTPUTS
  assign cmd_ack        = ack_q;
  assign cmd_rdata      = rdata_q;
  assign cfg_thr_high   = thr_high_q;
  assign cfg_thr_low    = thr_low_q;
  assign cfg_width_m1   = width_m1_q;
  assign cfg_pretrig    = pretrig_q;
  assign cfg_binw_m1    = binw_m1_q;
  assign cfg_rec_enable = rec_enable_q;
  assign soft_reset     = soft_reset_q;
  assign clear_active   = clear_active_q;
  assign clear_addr     = clear_addr_q;
  assign bank_rd_req    = bank_rd_req_q;
  assign bank_rd_sel    = bank_rd_sel_q;
  assign bank_rd_addr   = bank_rd_addr_q;
  assign err_flag       = err_flag_q;

endmodule
