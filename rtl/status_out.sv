// Status pins: finish pulses and error flag stretched for the board, BIST result in test mode.
module status_out (
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,
  input  logic pulse_finish,
  input  logic err_flag,
  input  logic bist_done,
  input  logic bist_fail,
  output logic sts_done,
  output logic sts_err
);

  logic       sts_done_q;
  logic       sts_err_q;
  logic [2:0] done_phase_q;      // position in the 4 high + 4 low window, 0 when idle
  logic       done_busy_q;
  logic       done_pending_q;
  logic [1:0] err_hold_q;        // cycles left before sts_err may change again
  logic       done_window_end;
  logic       done_start;

  // FINISH STRETCH
  assign done_window_end = done_busy_q & (done_phase_q == 3'd7);
  assign done_start      = (~done_busy_q | done_window_end) & (pulse_finish | done_pending_q);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      done_busy_q    <= 1'b0;
      done_phase_q   <= '0;
      done_pending_q <= 1'b0;
    end else begin
      if (done_start) begin
        done_busy_q  <= 1'b1;
        done_phase_q <= '0;
      end else if (done_window_end) begin
        done_busy_q  <= 1'b0;
        done_phase_q <= '0;
      end else if (done_busy_q) begin
        done_phase_q <= done_phase_q + 3'd1;
      end

      if (done_start) begin
        done_pending_q <= pulse_finish & done_pending_q;
      end else if (pulse_finish) begin
        done_pending_q <= 1'b1;
      end
    end
  end

  // ERROR HOLD
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      err_hold_q <= '0;
    end else if (test_mode) begin
      err_hold_q <= '0;
    end else if (err_hold_q != 2'd0) begin
      err_hold_q <= err_hold_q - 2'd1;
    end else if (err_flag != sts_err_q) begin
      err_hold_q <= 2'd3;
    end
  end

  // PIN FLOPS
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sts_done_q <= 1'b0;
      sts_err_q  <= 1'b0;
    end else if (test_mode) begin
      sts_done_q <= bist_done;
      sts_err_q  <= bist_fail;
    end else begin
      sts_done_q <= done_start | (done_busy_q & ~done_window_end & (done_phase_q < 3'd3));
      if (err_hold_q == 2'd0) begin
        sts_err_q <= err_flag;
      end
    end
  end

  assign sts_done = sts_done_q;
  assign sts_err  = sts_err_q;

endmodule
