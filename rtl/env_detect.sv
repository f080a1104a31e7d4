// Envelope pulse detector with pre-trigger delay line, edge acceptance and live bank stream.
module env_detect (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        sample_valid,
  input  logic        sample_edge,
  input  logic [11:0] sample_time,
  input  logic [7:0]  sample_env,

  input  logic [7:0]  cfg_thr_high,
  input  logic [7:0]  cfg_thr_low,
  input  logic [3:0]  cfg_width_m1,
  input  logic [3:0]  cfg_pretrig,
  input  logic [3:0]  cfg_binw_m1,
  input  logic        tag_enable,

  input  logic        set_free,
  input  logic        set_alloc,
  output logic        set_take,
  output logic [1:0]  set_release,
  output logic [1:0]  clear_set,

  output logic        gate_out_q,
  output logic        tag_take,
  output logic        pulse_drop,

  output logic        edge_valid,
  output logic        edge_set,
  output logic [8:0]  edge_index,
  output logic [27:0] edge_time,

  output logic        close_valid,
  output logic        close_set,
  output logic        close_tag,
  output logic [9:0]  close_edges,
  output logic [19:0] close_start,
  output logic [11:0] close_width,
  output logic [7:0]  close_peak,
  output logic [3:0]  close_binw_m1,

  output logic        stream_done,
  output logic        stream_done_set,

  output logic        live_valid,
  output logic [8:0]  live_bin,
  output logic [7:0]  live_env,
  output logic        live_edge
);

  typedef enum logic [1:0] {
    IDLE      = 2'd0,
    CANDIDATE = 2'd1,
    PULSE     = 2'd2
  } state_t;

  // Quotient and remainder of a position below 16 by the bin width
  function automatic logic [7:0] first_bin(input logic [3:0] position, input logic [3:0] binw_m1);
    logic [3:0] bin;
    logic [3:0] rest;
    bin = 4'd0;
    rest = position;
    for (int step = 0; step < 16; step++) begin
      if (rest > binw_m1) begin
        rest = rest - binw_m1 - 4'd1;
        bin = bin + 4'd1;
      end
    end
    return {bin, rest};
  endfunction

  // DETECTOR STATE
  state_t      state;
  logic [19:0] sample_number;   // number of the sample in the read register
  logic        dropped;
  logic        cur_set;
  logic        cur_tag;
  logic [7:0]  thr_low;
  logic [3:0]  width_m1;
  logic [3:0]  pretrig;
  logic [3:0]  binw_m1;
  logic [3:0]  width_count;
  logic [19:0] start_number;
  logic [19:0] base_number;     // sample at position 0, s-H
  logic [3:0]  pre_count;       // pre-trigger length, cut at the previous gate close
  logic [3:0]  first_position;
  logic [11:0] width;
  logic [7:0]  peak;
  logic [16:0] position;        // position of the next sample, bit 16 set beyond 65535
  logic [9:0]  edge_count;
  logic [4:0]  history;         // samples since the last gate closed, up to 16
  logic        gate;

  logic        above_high;
  logic        above_low;
  logic        opening;
  logic        in_pulse;
  logic        gate_opening;
  logic        closing;
  logic        drop_now;
  logic [15:0] edge_position;
  logic        edge_accept;
  logic [3:0]  pre_length;

  assign above_high = (sample_env >= cfg_thr_high);
  assign above_low = (sample_env >= ((state == IDLE) ? cfg_thr_low : thr_low));

  // The opening sample must also pass the low threshold, so a candidate is never discarded
  // on its own first sample
  assign opening = sample_valid & (state == IDLE) & above_high & above_low;
  assign in_pulse = opening | (sample_valid & (state != IDLE) & above_low);
  assign gate_opening = (opening & (cfg_width_m1 == 4'd0)) | (sample_valid & (state == CANDIDATE) & above_low & (width_count == width_m1));
  assign closing = sample_valid & (state == PULSE) & !above_low;
  assign drop_now = opening ? !set_free : dropped;

  // Sums of the new set are cleared a cycle ahead of its first edge
  assign set_take = opening & set_free;
  assign set_release[0] = sample_valid & (state == CANDIDATE) & !above_low & !dropped & !cur_set;
  assign set_release[1] = sample_valid & (state == CANDIDATE) & !above_low & !dropped & cur_set;
  assign clear_set[0] = set_take & !set_alloc;
  assign clear_set[1] = set_take & set_alloc;

  assign edge_position = opening ? {12'd0, cfg_pretrig} : position[15:0];
  assign edge_accept = sample_edge & in_pulse & !drop_now & (opening | (!edge_count[9] & !position[16]));

  assign pre_length = (history[4] || history[3:0] > cfg_pretrig) ? cfg_pretrig : history[3:0];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      sample_number <= 20'd0;
      dropped <= 1'b0;
      cur_set <= 1'b0;
      cur_tag <= 1'b0;
      thr_low <= 8'd0;
      width_m1 <= 4'd0;
      pretrig <= 4'd0;
      binw_m1 <= 4'd0;
      width_count <= 4'd0;
      start_number <= 20'd0;
      base_number <= 20'd0;
      pre_count <= 4'd0;
      first_position <= 4'd0;
      width <= 12'd0;
      peak <= 8'd0;
      position <= 17'd0;
      edge_count <= 10'd0;
      history <= 5'd0;
      gate <= 1'b0;
    end else if (sample_valid) begin
      sample_number <= sample_number + 20'd1;

      if (closing) begin
        history <= 5'd1;
      end else if (!history[4]) begin
        history <= history + 5'd1;
      end

      if (gate_opening) begin
        gate <= 1'b1;
        cur_tag <= !drop_now & tag_enable;
      end else if (closing) begin
        gate <= 1'b0;
      end

      if (edge_accept) begin
        edge_count <= edge_count + 10'd1;
      end

      if (opening) begin
        dropped <= !set_free;
        cur_set <= set_alloc;
        thr_low <= cfg_thr_low;
        width_m1 <= cfg_width_m1;
        pretrig <= cfg_pretrig;
        binw_m1 <= cfg_binw_m1;
        width_count <= 4'd1;
        start_number <= sample_number;
        base_number <= sample_number - {16'd0, cfg_pretrig};
        pre_count <= pre_length;
        first_position <= cfg_pretrig - pre_length;
        width <= 12'd1;
        peak <= sample_env;
        position <= {13'd0, cfg_pretrig} + 17'd1;
        edge_count <= {9'd0, edge_accept};
      end else if (in_pulse) begin
        width_count <= width_count + 4'd1;
        if (width != 12'hfff) begin
          width <= width + 12'd1;
        end
        if (sample_env > peak) begin
          peak <= sample_env;
        end
        if (!position[16]) begin
          position <= position + 17'd1;
        end
      end

      case (state)
        IDLE: begin
          if (opening) begin
            state <= (cfg_width_m1 == 4'd0) ? PULSE : CANDIDATE;
          end
        end
        CANDIDATE: begin
          if (!above_low) begin
            state <= IDLE;
          end else if (gate_opening) begin
            state <= PULSE;
          end
        end
        default: begin
          if (!above_low) begin
            state <= IDLE;
          end
        end
      endcase
    end
  end

  // GATE OUTPUT
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      gate_out_q <= 1'b0;
    end else begin
      gate_out_q <= gate;
    end
  end

  // PULSE EVENTS
  logic job_create;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tag_take <= 1'b0;
      pulse_drop <= 1'b0;
      close_valid <= 1'b0;
      edge_valid <= 1'b0;
      job_create <= 1'b0;
    end else begin
      tag_take <= gate_opening & !drop_now & tag_enable;
      pulse_drop <= gate_opening & drop_now;
      close_valid <= closing & !dropped;
      edge_valid <= edge_accept;
      job_create <= gate_opening & !drop_now;
    end
  end

  always_ff @(posedge clk) begin
    if (edge_accept) begin
      edge_set <= opening ? set_alloc : cur_set;
      edge_index <= opening ? 9'd0 : edge_count[8:0];
      edge_time <= {edge_position, sample_time};
    end
    if (closing) begin
      close_set <= cur_set;
      close_tag <= cur_tag;
      close_edges <= edge_count;
      close_start <= start_number;
      close_width <= width;
      close_peak <= peak;
      close_binw_m1 <= binw_m1;
    end
  end

  // PRE-TRIGGER DELAY LINE
  // Entry j holds sample x-1-j while sample x sits in the read register. The flag marks an
  // edge accepted by the candidate open at that time. Flags before a pulse's own start are
  // masked on the way out, because they may belong to a discarded candidate.
  logic [31:0][7:0] line_env;
  logic [31:0]      line_edge;

  always_ff @(posedge clk) begin
    if (sample_valid) begin
      line_env <= {line_env[30:0], sample_env};
      line_edge <= {line_edge[30:0], edge_accept};
    end
  end

  // STREAM JOBS
  // A job per set is created the cycle after its gate opens, in gate order, and only the
  // oldest job reads the tap. The tap reads sample x-2-D, so a new job is in place before
  // its first sample passes. D is set to H+W-1 when a job starts on an idle stream and is
  // kept while jobs follow each other, which is safe because a later job starts at or after
  // the end of the earlier one, and its samples are still in the line.
  logic [1:0]       job_valid;
  logic [1:0]       job_tag;
  logic [1:0]       job_closed;
  logic [19:0]      job_first [2];
  logic [19:0]      job_start [2];
  logic [19:0]      job_last [2];
  logic [7:0]       job_bin0 [2];
  logic [3:0]       job_binw_m1 [2];
  logic             head;
  logic [4:0]       tap_delay;
  logic             streaming;
  logic             past_start;
  logic [9:0]       bin;
  logic [3:0]       bin_offset;

  logic [19:0]      tap_number;     // sample number at the tap, x-2-D
  logic             head_valid;
  logic             at_first;
  logic             active;
  logic [9:0]       bin_now;
  logic [3:0]       offset_now;
  logic             head_done;

  assign head_valid = job_valid[head];
  assign at_first = head_valid & !streaming & (tap_number == job_first[head]);
  assign active = sample_valid & (streaming | at_first);
  assign bin_now = at_first ? {6'd0, job_bin0[head][7:4]} : bin;
  assign offset_now = at_first ? job_bin0[head][3:0] : bin_offset;
  assign head_done = active & job_closed[head] & (tap_number == job_last[head]);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      job_valid <= 2'b00;
      job_tag <= 2'b00;
      job_closed <= 2'b00;
      head <= 1'b0;
      tap_delay <= 5'd0;
      tap_number <= 20'hffffe;
      streaming <= 1'b0;
      past_start <= 1'b0;
      bin <= 10'd0;
      bin_offset <= 4'd0;
      stream_done <= 1'b0;
      stream_done_set <= 1'b0;
      live_valid <= 1'b0;
      live_edge <= 1'b0;
    end else begin
      stream_done <= head_done;
      stream_done_set <= head;
      live_valid <= active & job_tag[head] & !bin_now[9];
      live_edge <= active & line_edge[tap_delay + 5'd1] & (past_start | (tap_number == job_start[head]));

      if (active) begin
        streaming <= !head_done;
        past_start <= !head_done & (past_start | (tap_number == job_start[head]));
        if (offset_now == job_binw_m1[head]) begin
          bin_offset <= 4'd0;
          bin <= bin_now + {9'd0, !bin_now[9]};
        end else begin
          bin_offset <= offset_now + 4'd1;
          bin <= bin_now;
        end
      end

      if (head_done) begin
        job_valid[head] <= 1'b0;
        head <= !head;
      end

      if (job_create) begin
        job_valid[cur_set] <= 1'b1;
        job_tag[cur_set] <= cur_tag;
        job_closed[cur_set] <= 1'b0;
        if (job_valid == 2'b00) begin
          head <= cur_set;
          tap_delay <= {1'b0, width_m1} + {1'b0, pretrig};
        end
      end

      if (job_create && job_valid == 2'b00) begin
        tap_number <= base_number + {20{!sample_valid}};
      end else if (sample_valid) begin
        tap_number <= tap_number + 20'd1;
      end

      if (closing && !dropped) begin
        job_closed[cur_set] <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (job_create) begin
      job_first[cur_set] <= start_number - {16'd0, pre_count};
      job_start[cur_set] <= start_number;
      job_bin0[cur_set] <= first_bin(first_position, binw_m1);
      job_binw_m1[cur_set] <= binw_m1;
    end
    if (closing && !dropped) begin
      job_last[cur_set] <= sample_number - 20'd1;
    end
    live_bin <= bin_now[8:0];
    live_env <= line_env[tap_delay + 5'd1];
  end

endmodule
