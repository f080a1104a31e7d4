// Set allocation and the in-order finish of pulses through solve, replay and record.
module pulse_queue (
  input  logic        clk,
  input  logic        rst_n,

  output logic        set_free,
  output logic        set_alloc,
  input  logic        set_take,
  input  logic [1:0]  set_release,

  input  logic        close_valid,
  input  logic        close_set,
  input  logic        close_tag,
  input  logic [9:0]  close_edges,
  input  logic [19:0] close_start,
  input  logic [11:0] close_width,
  input  logic [7:0]  close_peak,
  input  logic [3:0]  close_binw_m1,

  input  logic        stream_done,
  input  logic        stream_done_set,

  output logic        fit_start,
  output logic        fit_set,
  output logic [9:0]  fit_n,
  output logic [3:0]  fit_binw_m1,
  input  logic        fit_busy,
  input  logic        fit_done,
  input  logic [35:0] fit_period,
  output logic        res_tag,

  output logic        rec_write,
  output logic [63:0] rec_word,

  output logic        pulse_finish,
  output logic        tagged_finish
);

  typedef enum logic [1:0] {
    WAIT_HEAD  = 2'd0,
    SOLVE      = 2'd1,
    FLUSH      = 2'd2,
    WAIT_LIVE  = 2'd3
  } state_t;

  // SET ALLOCATION
  logic [1:0] busy;
  logic       last_used;
  logic [1:0] finish_free;

  assign set_free = !(busy[0] & busy[1]);
  assign set_alloc = (busy == 2'b00) ? !last_used : !busy[1];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy <= 2'b00;
      last_used <= 1'b1;
    end else begin
      busy <= (busy & ~set_release & ~finish_free) | ({set_alloc, !set_alloc} & {2{set_take}});
      if (set_take) begin
        last_used <= set_alloc;
      end
    end
  end

  // CLOSED PULSES
  // The end of a live stream is taken three cycles late, once its last bank write is done
  logic [2:0]  live_done_delay;
  logic [2:0]  live_done_set;
  logic [1:0]  info_tag;
  logic [1:0]  info_live_done;
  logic [9:0]  info_edges [2];
  logic [19:0] info_start [2];
  logic [11:0] info_width [2];
  logic [7:0]  info_peak [2];
  logic [3:0]  info_binw_m1 [2];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      info_tag <= 2'b00;
      info_live_done <= 2'b00;
      live_done_delay <= 3'b000;
      live_done_set <= 3'b000;
    end else begin
      live_done_delay <= {live_done_delay[1:0], stream_done};
      live_done_set <= {live_done_set[1:0], stream_done_set};
      if (close_valid) begin
        info_tag[close_set] <= close_tag;
      end
      if (set_take) begin
        info_live_done[set_alloc] <= 1'b0;
      end
      if (live_done_delay[2]) begin
        info_live_done[live_done_set[2]] <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (close_valid) begin
      info_edges[close_set] <= close_edges;
      info_start[close_set] <= close_start;
      info_width[close_set] <= close_width;
      info_peak[close_set] <= close_peak;
      info_binw_m1[close_set] <= close_binw_m1;
    end
  end

  // FINISH ORDER
  // At most two closed pulses wait, one per set, kept in gate-close order
  logic [1:0] order;
  logic [1:0] waiting;
  logic       head;
  logic       pop;

  assign head = order[0];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      order <= 2'b00;
      waiting <= 2'd0;
    end else begin
      case ({close_valid, pop})
        2'b10: begin
          order[waiting[0]] <= close_set;
          waiting <= waiting + 2'd1;
        end
        2'b01: begin
          order[0] <= order[1];
          waiting <= waiting - 2'd1;
        end
        2'b11: begin
          order[0] <= waiting[1] ? order[1] : close_set;
          order[1] <= close_set;
        end
        default: begin
        end
      endcase
    end
  end

  // HEAD SEQUENCE
  state_t      state;
  logic [1:0]  flush_count;
  logic [23:0] period;
  logic [32:0] period_raw;     // P/8, then rounded to P/16
  logic [32:0] period_rounded;
  logic [2:0]  unused_period_fraction;
  logic        solve_needed;

  assign solve_needed = (info_edges[head] > 10'd1);
  assign period_rounded = {1'b0, period_raw[32:1]} + {32'd0, period_raw[0]};
  assign unused_period_fraction = fit_period[2:0];

  assign fit_set = head;
  assign fit_n = info_edges[head];
  assign fit_binw_m1 = info_binw_m1[head];
  assign res_tag = info_tag[head];

  assign pop = (state == WAIT_LIVE) & info_live_done[head];
  assign finish_free[0] = pop & !head;
  assign finish_free[1] = pop & head;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= WAIT_HEAD;
      fit_start <= 1'b0;
      flush_count <= 2'd0;
      period <= 24'd0;
      period_raw <= 33'd0;
    end else begin
      fit_start <= 1'b0;
      case (state)
        WAIT_HEAD: begin
          if (waiting != 2'd0 && !fit_start) begin
            if (!solve_needed) begin
              period <= 24'd0;
              state <= WAIT_LIVE;
            end else if (!fit_busy) begin
              fit_start <= 1'b1;
              state <= SOLVE;
            end
          end
        end
        SOLVE: begin
          if (fit_done) begin
            period_raw <= fit_period[35:3];
            flush_count <= 2'd3;
            state <= FLUSH;
          end
        end
        FLUSH: begin
          if (flush_count == 2'd3) begin
            period_raw <= period_rounded;
          end else if (period_raw[32:24] != 9'd0) begin
            period <= 24'hffffff;
          end else begin
            period <= period_raw[23:0];
          end
          flush_count <= flush_count - 2'd1;
          if (flush_count == 2'd1) begin
            state <= WAIT_LIVE;
          end
        end
        default: begin
          if (info_live_done[head]) begin
            state <= WAIT_HEAD;
          end
        end
      endcase
    end
  end

  // FINISH
  // The residual bank writes of the head pulse are through the bank pipelines once the
  // flush has run, so the record and the finish go out together
  assign rec_word = {info_start[head], info_width[head], period, info_peak[head]};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pulse_finish <= 1'b0;
      tagged_finish <= 1'b0;
    end else begin
      pulse_finish <= pop;
      tagged_finish <= pop & info_tag[head];
    end
  end

  assign rec_write = pop;

endmodule
