// Self-checking top-level testbench of pfp_chip.
`timescale 1ns / 1ps

module pfp_tb;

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

  localparam logic [31:0] CTRL_START     = 32'h1;
  localparam logic [31:0] CTRL_SOFT      = 32'h2;
  localparam logic [31:0] CTRL_REC_EN    = 32'h4;
  localparam logic [31:0] CTRL_ERR_CLEAR = 32'h8;

  localparam int ST_RUN_ACTIVE   = 0;
  localparam int ST_CLEAR_BUSY   = 1;
  localparam int ST_RUN_DONE     = 2;
  localparam int ST_ABORTED      = 3;
  localparam int ST_ERR          = 4;
  localparam int ST_READ_CONFLICT = 5;

  localparam int GATE_LIMIT_CYCLES = 9;
  localparam real PAD_NS           = 20.0;
  localparam real FE_PERIOD_NS     = 10.0;
  localparam real FE_DELAY_NS      = 2.0;    // front-end data after fe_clk, inside 1.0 to 4.5 ns
  localparam int MAX_STIM          = 1 << 20;
  localparam int MAX_REC           = 8192;

  // CHIP
  logic       clk;
  logic       rst_n;
  logic       test_mode;
  logic       scan_en;
  logic       fe_clk;
  logic       fe_edge;
  logic [7:0] fe_env;
  logic [11:0] fe_time;
  wire        rec_clk;
  wire        rec_valid;
  wire  [7:0] rec_data;
  logic       spi_sck;
  logic       spi_cs_n;
  logic       spi_mosi;
  wire        spi_miso;
  wire        gate_out;
  wire        sts_done;
  wire        sts_err;

  // The input pads are inout ports, so the bench drives them through nets
  wire        clk_pin       = clk;
  wire        rst_n_pin     = rst_n;
  wire        test_mode_pin = test_mode;
  wire        scan_en_pin   = scan_en;
  wire        fe_clk_pin    = fe_clk;
  wire        fe_edge_pin   = fe_edge;
  wire [7:0]  fe_env_pin    = fe_env;
  wire [11:0] fe_time_pin   = fe_time;
  wire        spi_sck_pin   = spi_sck;
  wire        spi_cs_n_pin  = spi_cs_n;
  wire        spi_mosi_pin  = spi_mosi;

  pfp_chip dut (
    .clk      (clk_pin),
    .rst_n    (rst_n_pin),
    .test_mode(test_mode_pin),
    .scan_en  (scan_en_pin),
    .fe_clk   (fe_clk_pin),
    .fe_edge  (fe_edge_pin),
    .fe_env   (fe_env_pin),
    .fe_time  (fe_time_pin),
    .rec_clk  (rec_clk),
    .rec_valid(rec_valid),
    .rec_data (rec_data),
    .spi_sck  (spi_sck_pin),
    .spi_cs_n (spi_cs_n_pin),
    .spi_mosi (spi_mosi_pin),
    .spi_miso (spi_miso),
    .gate_out (gate_out),
    .sts_done (sts_done),
    .sts_err  (sts_err)
  );

  // RUN SETTINGS
  string test_name;
  real   period_ns;
  real   fe_phase_ns;
  real   spi_half_ns;
  real   watchdog_us;
  int    errors;

  initial begin
    errors      = 0;
    test_name   = "workload";
    period_ns   = 8.333;
    fe_phase_ns = 3.1;
    spi_half_ns = 20.0;
    watchdog_us = 5000.0;
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("period_ns=%f", period_ns));

    // fe_clk phase against clk differs from run to run
    fe_phase_ns = 0.37 * real'(test_name.len() % 9) + 0.91 * real'(test_name.getc(0) % 7);
    void'($value$plusargs("fe_phase_ns=%f", fe_phase_ns));

    case (test_name)
      "full":       watchdog_us = 20000.0;
      "bist":       watchdog_us = 20000.0;
      "resets":     watchdog_us = 15000.0;
      "short":      watchdog_us = 20000.0;
      default:      watchdog_us = 8000.0;
    endcase
  end

  function automatic void fail(input string message);
    errors++;
    $display("BENCH ERROR at %0.1f ns: %s", $realtime, message);
  endfunction

  task automatic check_equal(input string what, input logic [63:0] got, input logic [63:0] want);
    if (got !== want)
      fail($sformatf("%s: got 0x%0h, expected 0x%0h", what, got, want));
  endtask

  // CLOCKS
  initial begin
    clk = 1'b0;
    #0.001;
    forever begin
      #(period_ns / 2.0);
      clk = ~clk;
    end
  end

  // In test mode the front end runs on clk, and the tester parks fe_clk
  bit fe_clk_parked;

  initial begin
    fe_clk        = 1'b0;
    fe_clk_parked = 1'b0;
    #0.001;
    #(fe_phase_ns);
    forever begin
      #(FE_PERIOD_NS / 2.0);
      fe_clk = fe_clk_parked ? 1'b0 : ~fe_clk;
    end
  end

  task automatic wait_clk(input int cycles);
    repeat (cycles) @(posedge clk);
  endtask

  task automatic wait_ns(input real ns);
    #(ns);
  endtask

  // WATCHDOG
  initial begin
    #2;
    #(watchdog_us * 1000.0);
    fail($sformatf("watchdog expired after %0.0f us", watchdog_us));
    $display("BENCH FAIL");
    $finish;
  end

  // MONITOR ENABLES
  // Outputs are judged only once a reset has acted, because gate-level runs
  // start from random flop states.
  bit reset_seen;
  bit soft_window;           // a soft reset may be cutting a record short
  bit partial_record_ok;

  // CONFIGURATION MIRROR
  logic [7:0] cfg_thr_high;
  logic [7:0] cfg_thr_low;
  int         cfg_width;
  int         cfg_pretrig;
  int         cfg_binw;
  bit         cfg_rec_enable;

  task automatic mirror_reset();
    cfg_thr_high   = 8'h80;
    cfg_thr_low    = 8'h40;
    cfg_width      = 1;
    cfg_pretrig    = 0;
    cfg_binw       = 1;
    cfg_rec_enable = 1'b0;
  endtask

  initial mirror_reset();

  // ==========================================================================
  // SPI MASTER
  // ==========================================================================
  // Mode 0 at 25 MHz by default. MOSI changes on the falling edge and MISO is
  // taken just before the rising edge. spi_cs_n rises 20 ns after the last
  // rising edge, the earliest point a master may raise it.
  real spi_cs_high_ns;

  initial begin
    spi_sck        = 1'b0;
    spi_cs_n       = 1'b1;
    spi_mosi       = 1'b0;
    spi_cs_high_ns = 40.0;
  end

  // Shifts the first `bits` bits of a frame (all of it when bits is 0).
  task automatic spi_frame(input bit read, input logic [14:0] addr, input logic [31:0] wdata,
                           output logic [31:0] rdata, input int bits = 0);
    logic [55:0] out;
    int          total;
    total = read ? 56 : 48;
    if (bits == 0 || bits > total)
      bits = total;
    out   = read ? {read, addr, 40'h0} : {read, addr, wdata, 8'h0};
    rdata = '0;
    spi_cs_n = 1'b0;
    for (int i = 0; i < bits; i++) begin
      spi_sck  = 1'b0;
      spi_mosi = out[55 - i];
      #(spi_half_ns);
      if (read && i >= 24)
        rdata[55 - i] = spi_miso;
      else if (spi_miso !== 1'b0)
        fail($sformatf("spi_miso %b outside the data phase, bit %0d of a frame to 0x%04h", spi_miso, i, addr));
      spi_sck = 1'b1;
      #(spi_half_ns);
    end
    spi_sck  = 1'b0;
    spi_mosi = 1'b0;
    spi_cs_n = 1'b1;
    if (!read && addr == REG_CTRL && bits == total)
      track_soft(wdata[1]);
    #(spi_cs_high_ns);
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

  // CTRL writes keep the mirror of rec_enable
  task automatic write_ctrl(input logic [31:0] bits);
    spi_write(REG_CTRL, bits | (cfg_rec_enable ? CTRL_REC_EN : 32'h0));
  endtask

  task automatic set_rec_enable(input bit on);
    cfg_rec_enable = on;
    write_ctrl(32'h0);
  endtask

  task automatic set_config(input logic [31:0] thresh, input logic [31:0] shape);
    spi_write(REG_THRESH, thresh);
    spi_write(REG_SHAPE, shape);
    cfg_thr_high = thresh[7:0];
    cfg_thr_low  = thresh[15:8];
    cfg_width    = shape[3:0] + 1;
    cfg_pretrig  = shape[7:4];
    cfg_binw     = shape[11:8] + 1;
  endtask

  task automatic read_status(output logic [31:0] status);
    spi_read(REG_STATUS, status);
  endtask

  // Polls STATUS deadline (STATUS & mask) == value.
  task automatic wait_status(input logic [31:0] mask, input logic [31:0] value, input real timeout_us,
                             input string what);
    logic [31:0] status;
    real         deadline;
    deadline = $realtime + timeout_us * 1000.0;
    forever begin
      read_status(status);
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
  // One sample per fe_clk edge from the queue, idle samples when it is empty.
  // drive_count numbers the samples as they are driven.
  logic [20:0] sample_queue[$];
  longint      drive_count;
  longint      capture_count;

  initial begin
    fe_edge       = 1'b0;
    fe_time       = 12'h0;
    fe_env        = 8'h0;
    drive_count   = 0;
    capture_count = 0;
  end

  function automatic logic [20:0] sample(input bit edge_flag, input int fine, input int env);
    return {edge_flag, fine[11:0], env[7:0]};
  endfunction

  task automatic push_sample(input bit edge_flag, input int fine, input int env);
    sample_queue.push_back(sample(edge_flag, fine, env));
  endtask

  task automatic push_idle(input int count);
    repeat (count) sample_queue.push_back(21'h0);
  endtask

  task automatic wait_fed();
    while (sample_queue.size() != 0)
      @(posedge fe_clk);
    @(posedge fe_clk);
  endtask

  // Index that the next pushed sample will carry
  function automatic longint next_sample_index();
    return drive_count + sample_queue.size();
  endfunction

  always @(posedge fe_clk) begin
    detector_step({fe_edge, fe_time, fe_env}, $realtime);
    capture_count++;
    #(FE_DELAY_NS);
    if (sample_queue.size() != 0)
      {fe_edge, fe_time, fe_env} = sample_queue.pop_front();
    else
      {fe_edge, fe_time, fe_env} = 21'h0;
    drive_count++;
  end

  // ==========================================================================
  // DETECTOR REFERENCE AND GATE CHECK
  // ==========================================================================
  // The bench follows the hysteresis detector on the captured samples to know
  // when each gate must open and close. Resets park it deadline the input has
  // been idle long enough for the chip's detector to be idle as well.
  typedef enum int { DET_IDLE, DET_CANDIDATE, DET_PULSE } det_state_t;

  det_state_t det_state;
  int         det_count;
  int         det_width;
  logic [7:0] det_low;
  int         det_pretrig;
  int         det_edges;           // edges accepted so far, as the chip counts them
  real        det_open_at;
  bit         gate_check_on;
  int         gates_opened;
  real        gate_events[$];      // capture times, open and close alternating
  bit         gate_event_open[$];
  real        worst_gate_ns;
  int         worst_gate_cycles;

  initial begin
    det_state         = DET_IDLE;
    det_count         = 0;
    det_width         = 1;
    det_low           = 8'h40;
    det_pretrig       = 0;
    det_edges         = 0;
    det_open_at       = 0.0;
    gate_check_on     = 1'b0;
    gates_opened      = 0;
    worst_gate_ns     = 0.0;
    worst_gate_cycles = 0;
  end

  // Edges count from sample s, up to 512 and up to position 65,535
  function automatic void detector_edge(input bit edge_flag);
    if (edge_flag && det_edges < 512 && det_count - 1 + det_pretrig <= 65535)
      det_edges++;
  endfunction

  function automatic void detector_step(input logic [20:0] pins, input real at);
    logic [7:0] env;
    env = pins[7:0];
    if (!gate_check_on)
      return;
    case (det_state)
      DET_IDLE:
        if (env >= cfg_thr_high) begin
          det_width   = cfg_width;
          det_low     = cfg_thr_low;
          det_pretrig = cfg_pretrig;
          det_count   = 1;
          det_edges   = 0;
          det_open_at = at;
          detector_edge(pins[20]);
          if (det_width == 1) begin
            gate_events.push_back(at);
            gate_event_open.push_back(1'b1);
            gates_opened++;
            track_open();
            det_state = DET_PULSE;
          end else begin
            det_state = DET_CANDIDATE;
          end
        end
      DET_CANDIDATE:
        if (env < det_low) begin
          det_state = DET_IDLE;
        end else begin
          det_count++;
          detector_edge(pins[20]);
          if (det_count == det_width) begin
            gate_events.push_back(at);
            gate_event_open.push_back(1'b1);
            gates_opened++;
            track_open();
            det_state = DET_PULSE;
          end
        end
      DET_PULSE:
        if (env < det_low) begin
          gate_events.push_back(at);
          gate_event_open.push_back(1'b0);
          track_close();
          det_state = DET_IDLE;
        end else begin
          det_count++;
          detector_edge(pins[20]);
        end
      default: det_state = DET_IDLE;
    endcase
  endfunction

  task automatic gate_check_stop();
    gate_check_on = 1'b0;
    track_cut();
    det_state     = DET_IDLE;
    gate_events.delete();
    gate_event_open.delete();
  endtask

  // Arms the check on an idle input with gate_out low
  task automatic gate_check_start();
    gate_check_stop();
    push_idle(40);
    wait_fed();
    wait_clk(12);
    if (gate_out !== 1'b0)
      fail("gate_out high on an idle input");
    track_clear(1'b1);
    gate_check_on = 1'b1;
  endtask

  task automatic gate_check_drain(input string what);
    repeat (40) begin
      if (gate_events.size() == 0)
        break;
      @(posedge clk);
    end
    if (gate_events.size() != 0)
      fail($sformatf("%s: %0d gate_out changes never came", what, gate_events.size()));
    gate_events.delete();
    gate_event_open.delete();
  endtask

  always @(gate_out) begin
    if (gate_check_on && reset_seen && rst_n === 1'b1 && test_mode === 1'b0) begin
      if (gate_events.size() == 0) begin
        fail($sformatf("gate_out changed to %b with no gate expected", gate_out));
      end else if (gate_event_open[0] !== gate_out) begin
        fail($sformatf("gate_out changed to %b out of order", gate_out));
      end else begin
        real latency;
        int  cycles;
        latency = $realtime - gate_events.pop_front() + PAD_NS;
        void'(gate_event_open.pop_front());
        if (gate_out === 1'b0)
          track_fall();
        cycles = int'($ceil(latency / period_ns - 1.0e-6));
        if (gate_out === 1'b1 && latency > worst_gate_ns) begin
          worst_gate_ns     = latency;
          worst_gate_cycles = cycles;
        end
        if (cycles > GATE_LIMIT_CYCLES)
          fail($sformatf("gate_out %s %0.3f ns (%0d cycles) after the capturing fe_clk edge",
                         gate_out ? "rose" : "fell", latency, cycles));
      end
    end
  end

  // ==========================================================================
  // RECORD RECEIVER
  // ==========================================================================
  // Samples rec_valid and rec_data on the rising rec_clk edge, eight bytes a
  // record, byte 7 first.
  logic [63:0] records[$];
  logic [63:0] record_shift;
  int          record_bytes;
  bit          receiver_on;

  initial begin
    record_shift = '0;
    record_bytes = 0;
    receiver_on  = 1'b0;
  end

  always @(posedge rec_clk or negedge rst_n) begin
    if (!rst_n) begin
      record_bytes = 0;
    end else if (receiver_on && test_mode === 1'b0) begin
      if (rec_valid === 1'b1) begin
        record_shift = {record_shift[55:0], rec_data};
        record_bytes++;
        if (record_bytes == 8) begin
          records.push_back(record_shift);
          record_bytes = 0;
        end
      end else begin
        if (record_bytes != 0 && !soft_window)
          fail($sformatf("rec_valid fell after %0d bytes of a record", record_bytes));
        record_bytes = 0;
      end
    end
  end

  // OUTPUT PHASE
  // The receiver samples on the rising rec_clk edge with 7.5 ns setup and no
  // hold, so rec_data and rec_valid may change only on the falling clk edge
  // that follows a rising rec_clk edge. Resets are exempt.
  real last_clk_rise;
  real last_rec_rise;

  initial begin
    last_clk_rise = -1.0;
    last_rec_rise = -1.0;
  end

  always @(posedge clk) last_clk_rise = $realtime;
  always @(posedge rec_clk) last_rec_rise = $realtime;

  always @(rec_data or rec_valid) begin
    if (reset_seen && rst_n === 1'b1 && test_mode === 1'b0 && !soft_window) begin
      real since;
      since = $realtime - last_clk_rise;
      if (clk !== 1'b0 || rec_clk !== 1'b1 || last_rec_rise != last_clk_rise ||
          since < period_ns / 2.0 - 0.01 || since > period_ns / 2.0 + 0.01)
        fail($sformatf("record outputs changed %0.3f ns after the clk rise (rec_clk %b, clk %b)",
                       since, rec_clk, clk));
    end
  end

  // ==========================================================================
  // STATUS OUTPUTS
  // ==========================================================================
  // sts_done is high for exactly four clk cycles per finish and low for at
  // least four between. Each level of sts_err lasts at least four cycles.
  int  done_high;
  int  done_low;
  int  err_run;
  bit  status_valid;
  bit  last_done;
  bit  last_err;
  int  done_rises;
  real gate_falls[$];
  bit  finish_measure;
  int  worst_finish_cycles;

  initial begin
    done_high           = 0;
    done_low            = 0;
    err_run             = 0;
    status_valid        = 1'b0;
    last_done           = 1'b0;
    last_err            = 1'b0;
    done_rises          = 0;
    finish_measure      = 1'b0;
    worst_finish_cycles = 0;
  end

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      status_valid = 1'b0;
    end else if (reset_seen && test_mode === 1'b0) begin
      if (!status_valid) begin
        status_valid = 1'b1;
        last_done    = sts_done;
        last_err     = sts_err;
        done_high    = 0;
        done_low     = 4;     // no earlier finish to space from
        err_run      = 4;
        if (sts_done !== 1'b0 || sts_err !== 1'b0)
          fail($sformatf("sts_done %b sts_err %b after reset", sts_done, sts_err));
      end
      if (sts_done === 1'b1) begin
        if (!last_done && done_low < 4)
          fail($sformatf("sts_done low for only %0d cycles", done_low));
        done_high = last_done ? done_high + 1 : 1;
        if (done_high > 4)
          fail("sts_done high for more than 4 cycles");
      end else begin
        if (last_done && done_high != 4)
          fail($sformatf("sts_done high for %0d cycles", done_high));
        done_low = last_done ? 1 : done_low + 1;
      end
      if (sts_err !== last_err) begin
        if (err_run < 4)
          fail($sformatf("sts_err held %0d cycles before changing", err_run));
        err_run = 1;
      end else begin
        err_run++;
      end
      last_done = sts_done;
      last_err  = sts_err;
    end
  end

  always @(posedge sts_done) begin
    if (status_valid && test_mode === 1'b0) begin
      done_rises++;
      if (finish_measure) begin
        if (gate_falls.size() == 0) begin
          fail("sts_done rose with no pulse waiting to finish");
        end else begin
          int cycles;
          cycles = int'($ceil(($realtime - gate_falls.pop_front()) / period_ns - 1.0e-3));
          if (cycles > worst_finish_cycles)
            worst_finish_cycles = cycles;
        end
      end
    end
  end

  always @(negedge gate_out) begin
    if (finish_measure)
      gate_falls.push_back($realtime);
  end

  // ==========================================================================
  // FINISH LATENCY
  // ==========================================================================
  // Each gated pulse of the detector reference is followed in gate order from
  // its candidate open to its sts_done rise. It is judged against N + 40
  // cycles from the gate_out fall only when isolated: it kept a set, every
  // earlier pulse had finished or was dropped when its gate_out fell, no reset
  // cut it, and its sts_done was not held behind the stretch of another.
  // A queued pulse, whose gate_out fell before the sts_done rise of the pulse
  // ahead, is judged against N + 40 cycles from that rise instead, held rise
  // included, once every pulse before it is known to be kept or dropped.
  localparam int FINISH_SLACK_CYCLES = 40;
  localparam int TRACK_SIZE          = 1024;

  // A candidate takes its set 3 to 5 cycles after the capture of s, and at
  // least 2 cycles before its gate_out falls. An earlier pulse's set is free
  // for it if that pulse's sts_done rose by then. Within the range the FIFO
  // synchronizer decides.
  localparam real SET_FREE_CYCLES    = 2.5;
  localparam real SET_BUSY_CYCLES    = 5.0;

  typedef enum int { TRK_OPEN, TRK_KEPT, TRK_DROPPED, TRK_UNSURE } trk_state_t;

  trk_state_t trk_state     [0:TRACK_SIZE-1];
  real        trk_open_at   [0:TRACK_SIZE-1];
  real        trk_fall_at   [0:TRACK_SIZE-1];
  real        trk_rise_at   [0:TRACK_SIZE-1];
  real        trk_rise_from [0:TRACK_SIZE-1];   // earliest rise had it not been held
  int         trk_edges     [0:TRACK_SIZE-1];
  int         trk_width     [0:TRACK_SIZE-1];
  int         trk_pretrig   [0:TRACK_SIZE-1];
  int         trk_binw      [0:TRACK_SIZE-1];
  bit         trk_closed    [0:TRACK_SIZE-1];
  bit         trk_cut       [0:TRACK_SIZE-1];
  bit         trk_finished  [0:TRACK_SIZE-1];

  int  trk_head;             // oldest pulse still needed
  int  trk_tail;             // next pulse number
  int  trk_fall_next;        // next pulse whose gate_out fall is due
  bit  trk_clean;            // every gated pulse since the last idle start is followed
  bit  trk_defer;            // rises wait until the pulses behind them are known
  bit  soft_held;            // CTRL.soft_reset as last written
  real defer_rise_at[$];
  real defer_rise_from[$];
  bit  defer_held[$];
  real trk_last_rise;
  real trk_last_event;
  int  finish_judged;
  int  finish_unjudged;
  int  finish_unpaired;
  int  worst_finish_margin;
  int  queued_judged;
  int  worst_queued_margin;
  int  queued_pending[$];     // queued pulses of a batch paired by count
  bit  finish_verbose;

  initial begin
    trk_head            = 0;
    trk_tail            = 0;
    trk_fall_next       = 0;
    trk_clean           = 1'b0;
    trk_defer           = 1'b0;
    soft_held           = 1'b0;
    trk_last_rise       = -1.0e9;
    trk_last_event      = 0.0;
    finish_judged       = 0;
    finish_unjudged     = 0;
    finish_unpaired     = 0;
    worst_finish_margin = 1 << 30;
    queued_judged       = 0;
    worst_queued_margin = 1 << 30;
    finish_verbose      = 1'b0;
  end

  function automatic int trk_slot(input int id);
    return id % TRACK_SIZE;
  endfunction

  // Drops the oldest pulses once nothing depends on them
  function automatic void track_prune();
    while (trk_head < trk_fall_next && !trk_defer) begin
      int k;
      k = trk_slot(trk_head);
      if (trk_state[k] == TRK_DROPPED ||
          (trk_finished[k] && $realtime - trk_rise_at[k] > 20.0 * period_ns))
        trk_head++;
      else
        break;
    end
  endfunction

  // A gate opened on the detector reference
  function automatic void track_open();
    int k;
    if (!trk_clean || soft_held)
      return;
    track_prune();
    if (trk_tail - trk_head >= TRACK_SIZE) begin
      fail($sformatf("more than %0d gated pulses followed at once", TRACK_SIZE));
      trk_clean = 1'b0;
      return;
    end
    k = trk_slot(trk_tail);
    trk_state[k]     = TRK_OPEN;
    trk_open_at[k]   = det_open_at;
    trk_fall_at[k]   = -1.0;
    trk_rise_at[k]   = -1.0;
    trk_rise_from[k] = -1.0;
    trk_edges[k]     = 0;
    trk_width[k]     = det_width;
    trk_pretrig[k]   = det_pretrig;
    trk_binw[k]      = cfg_binw;
    trk_closed[k]    = 1'b0;
    trk_cut[k]       = 1'b0;
    trk_finished[k]  = 1'b0;
    trk_tail++;
    trk_last_event = $realtime;
  endfunction

  function automatic void track_close();
    int k;
    if (trk_tail == trk_head)
      return;
    k = trk_slot(trk_tail - 1);
    if (trk_closed[k])
      return;
    trk_closed[k] = 1'b1;
    trk_edges[k]  = det_edges;
  endfunction

  // Set of pulse id at its candidate open: kept, dropped or unsure. Each
  // earlier pulse that kept a set holds it until its sts_done rise.
  function automatic trk_state_t track_set_taken(input int id);
    int  busy;
    int  maybe;
    real open_at;
    real taken_by;
    open_at  = trk_open_at[trk_slot(id)];
    taken_by = open_at + SET_BUSY_CYCLES * period_ns;
    if (trk_fall_at[trk_slot(id)] - 2.0 * period_ns < taken_by)
      taken_by = trk_fall_at[trk_slot(id)] - 2.0 * period_ns;
    busy  = 0;
    maybe = 0;
    for (int j = trk_head; j < id; j++) begin
      int k;
      k = trk_slot(j);
      if (trk_state[k] == TRK_DROPPED)
        continue;
      if (trk_finished[k] && trk_rise_at[k] <= open_at + SET_FREE_CYCLES * period_ns)
        continue;
      if (trk_state[k] == TRK_KEPT && (trk_finished[k] ? trk_rise_from[k] > taken_by : !trk_defer))
        busy++;
      else
        maybe++;
    end
    if (busy >= 2)
      return TRK_DROPPED;
    if (busy + maybe <= 1)
      return TRK_KEPT;
    return TRK_UNSURE;
  endfunction

  // gate_out fell for the next pulse in gate order
  function automatic void track_fall();
    int k;
    if (trk_fall_next >= trk_tail)
      return;
    k = trk_slot(trk_fall_next);
    trk_fall_at[k] = $realtime;
    trk_state[k]   = track_set_taken(trk_fall_next);
    trk_fall_next++;
    trk_last_event = $realtime;
  endfunction

  // Isolated: kept, not cut, and every earlier pulse done at the gate_out fall
  function automatic bit track_isolated(input int id);
    int k;
    k = trk_slot(id);
    if (trk_state[k] != TRK_KEPT || trk_cut[k])
      return 1'b0;
    for (int j = trk_head; j < id; j++)
      if (trk_state[trk_slot(j)] != TRK_DROPPED &&
          !(trk_finished[trk_slot(j)] && trk_rise_at[trk_slot(j)] <= trk_fall_at[k]))
        return 1'b0;
    return 1'b1;
  endfunction

  // Queued: kept, not cut, every earlier pulse finished or dropped, and one of
  // them rose after this gate_out fall. after_at is the latest such rise.
  function automatic bit track_queued(input int id, output real after_at);
    int k;
    k        = trk_slot(id);
    after_at = trk_fall_at[k];
    if (trk_state[k] != TRK_KEPT || trk_cut[k])
      return 1'b0;
    for (int j = trk_head; j < id; j++) begin
      int e;
      e = trk_slot(j);
      if (trk_state[e] == TRK_DROPPED)
        continue;
      if (trk_state[e] != TRK_KEPT || !trk_finished[e] || trk_cut[e])
        return 1'b0;
      if (trk_rise_at[e] > after_at)
        after_at = trk_rise_at[e];
    end
    return after_at > trk_fall_at[k];
  endfunction

  function automatic void track_judge_queued(input int id);
    int  k;
    int  cycles;
    int  own_cycles;
    int  margin;
    real after_at;
    k = trk_slot(id);
    if (!track_queued(id, after_at)) begin
      finish_unjudged++;
      return;
    end
    cycles     = int'($ceil((trk_rise_at[k] - after_at) / period_ns - 1.0e-3));
    own_cycles = int'($ceil((trk_rise_at[k] - trk_fall_at[k]) / period_ns - 1.0e-3));
    margin     = trk_edges[k] + FINISH_SLACK_CYCLES - cycles;
    queued_judged++;
    if (margin < worst_queued_margin)
      worst_queued_margin = margin;
    if (finish_verbose)
      $display("finish: queued, W %0d H %0d bin width %0d N %0d: %0d cycles after the sts_done rise ahead, %0d %s",
               trk_width[k], trk_pretrig[k], trk_binw[k], trk_edges[k], cycles, own_cycles,
               $sformatf("after gate_out fell, limit %0d", trk_edges[k] + FINISH_SLACK_CYCLES));
    if (margin < 0)
      fail($sformatf("queued pulse of %0d edges (W %0d, H %0d, bin width %0d) finished %0d cycles %s %0d",
                     trk_edges[k], trk_width[k], trk_pretrig[k], trk_binw[k], cycles,
                     "after the sts_done rise ahead, limit", trk_edges[k] + FINISH_SLACK_CYCLES));
  endfunction

  // Pairs a sts_done rise with pulse id, and judges the pulse if isolated or
  // queued. Inside a batch paired by count, queued pulses wait for the whole
  // batch to pair, since a hidden finish would shift every later pairing.
  function automatic void track_finish(input int id, input real rise_at, input real rise_from, input bit held);
    int  k;
    int  cycles;
    int  margin;
    real after_at;
    k = trk_slot(id);
    trk_finished[k]  = 1'b1;
    trk_rise_at[k]   = rise_at;
    trk_rise_from[k] = rise_from;
    if (held || !track_isolated(id)) begin
      if (!track_queued(id, after_at))
        finish_unjudged++;
      else if (trk_defer)
        queued_pending.push_back(id);
      else
        track_judge_queued(id);
      return;
    end
    cycles = int'($ceil((rise_at - trk_fall_at[k]) / period_ns - 1.0e-3));
    margin = trk_edges[k] + FINISH_SLACK_CYCLES - cycles;
    finish_judged++;
    if (margin < worst_finish_margin)
      worst_finish_margin = margin;
    if (finish_verbose)
      $display("finish: W %0d H %0d bin width %0d N %0d: %0d cycles, limit %0d", trk_width[k], trk_pretrig[k],
               trk_binw[k], trk_edges[k], cycles, trk_edges[k] + FINISH_SLACK_CYCLES);
    if (margin < 0)
      fail($sformatf("pulse of %0d edges (W %0d, H %0d, bin width %0d) finished %0d cycles after gate_out fell, limit %0d",
                     trk_edges[k], trk_width[k], trk_pretrig[k], trk_binw[k], cycles,
                     trk_edges[k] + FINISH_SLACK_CYCLES));
  endfunction

  // Oldest pulse that kept or may have kept a set and has not finished
  function automatic int track_waiting();
    int id;
    id = trk_head;
    while (id < trk_tail && (trk_state[trk_slot(id)] == TRK_DROPPED || trk_finished[trk_slot(id)]))
      id++;
    return id;
  endfunction

  // sts_done rose: the oldest pulse still waiting that kept its set finished
  function automatic void track_rise();
    int  id;
    bit  held;
    bit  later;
    real rise_from;
    held      = $realtime - trk_last_rise < 8.5 * period_ns;
    rise_from = held ? trk_last_rise + period_ns : $realtime;
    trk_last_rise  = $realtime;
    trk_last_event = $realtime;

    // A held rise may hide a further finish, so the rises from here on are
    // paired by count once the chip is quiet
    if (held && trk_clean)
      trk_defer = 1'b1;
    if (trk_defer) begin
      defer_rise_at.push_back($realtime);
      defer_rise_from.push_back(rise_from);
      defer_held.push_back(held);
      return;
    end

    id = track_waiting();
    if (id == trk_tail || trk_fall_at[trk_slot(id)] < 0.0) begin
      if (trk_clean && gate_check_on)
        fail("sts_done rose with no gated pulse waiting to finish");
      return;
    end

    // An unsure pulse finished here unless a later pulse could have. If one
    // could, the rises wait until the chip is quiet and are paired by count.
    if (trk_state[trk_slot(id)] == TRK_UNSURE) begin
      later = 1'b0;
      for (int j = id + 1; j < trk_tail; j++)
        if (trk_fall_at[trk_slot(j)] >= 0.0 && trk_state[trk_slot(j)] != TRK_DROPPED)
          later = 1'b1;
      if (later && !trk_cut[trk_slot(id)]) begin
        trk_defer = 1'b1;
        defer_rise_at.push_back($realtime);
        defer_rise_from.push_back(rise_from);
        defer_held.push_back(held);
        return;
      end
      trk_state[trk_slot(id)] = TRK_KEPT;
    end
    track_finish(id, $realtime, rise_from, held);
  endfunction

  // Cycles after the last event by which every waiting pulse must have finished
  function automatic real track_quiet_ns();
    int waiting;
    int cycles;
    waiting = -defer_rise_at.size();
    for (int j = track_waiting(); j < trk_tail; j++)
      if (trk_state[trk_slot(j)] != TRK_DROPPED)
        waiting++;
    cycles = 16;
    for (int j = trk_tail - 1; j >= trk_head && waiting > 0; j--)
      if (trk_state[trk_slot(j)] != TRK_DROPPED) begin
        cycles += trk_edges[trk_slot(j)] + FINISH_SLACK_CYCLES + 8;
        waiting--;
      end
    return real'(cycles) * period_ns;
  endfunction

  // Pairs the waiting rises once every pulse is known. The pulses are decided
  // again in order with the finishes before them, and an unsure one is kept
  // only if every pulse left must have kept its set to use up the rises. A
  // held rise may have hidden a finish, and then a shortage of rises leaves
  // the pulses unpaired instead of failing.
  function automatic void track_resolve();
    int first;
    int next_rise;
    bit paired;
    bit hidden;
    first     = track_waiting();
    next_rise = 0;
    paired    = 1'b1;
    hidden    = 1'b0;
    foreach (defer_held[i])
      if (defer_held[i])
        hidden = 1'b1;
    for (int id = first; id < trk_tail && paired; id++) begin
      int k;
      int left;
      k = trk_slot(id);
      if (trk_state[k] == TRK_DROPPED)
        continue;
      trk_state[k] = track_set_taken(id);
      if (trk_state[k] == TRK_UNSURE) begin
        left = 0;
        for (int j = id; j < trk_tail; j++)
          if (trk_state[trk_slot(j)] != TRK_DROPPED)
            left++;
        if (defer_rise_at.size() - next_rise == left)
          trk_state[k] = TRK_KEPT;
        else
          paired = 1'b0;
      end
      if (trk_state[k] == TRK_KEPT) begin
        if (next_rise == defer_rise_at.size()) begin
          if (!trk_cut[k] && !hidden)
            fail($sformatf("a pulse of %0d edges whose gate_out fell %0.1f ns before never finished",
                           trk_edges[k], $realtime - trk_fall_at[k]));
          paired = 1'b0;
        end else if (defer_rise_at[next_rise] < trk_fall_at[k]) begin
          if (!hidden)
            fail("sts_done rose ahead of the gate_out fall of the pulse it belongs to");
          paired = 1'b0;
        end else begin
          track_finish(id, defer_rise_at[next_rise], defer_rise_from[next_rise], defer_held[next_rise]);
          next_rise++;
        end
      end
    end
    if (paired && next_rise < defer_rise_at.size() && trk_clean)
      fail($sformatf("%0d sts_done rises with no gated pulse waiting to finish", defer_rise_at.size() - next_rise));
    if (paired && next_rise == defer_rise_at.size())
      foreach (queued_pending[i])
        track_judge_queued(queued_pending[i]);
    else
      finish_unjudged += queued_pending.size();
    queued_pending.delete();
    if (!paired) begin
      for (int id = track_waiting(); id < trk_tail; id++)
        if (trk_state[trk_slot(id)] != TRK_DROPPED)
          finish_unpaired++;
      trk_head      = trk_tail;
      trk_fall_next = trk_tail;
    end
    trk_defer = 1'b0;
    defer_rise_at.delete();
    defer_rise_from.delete();
    defer_held.delete();
  endfunction

  // A reset or a stop of the detector reference cuts every pulse in flight
  function automatic void track_cut();
    for (int j = trk_head; j < trk_tail; j++)
      trk_cut[trk_slot(j)] = 1'b1;
    trk_clean = 1'b0;
  endfunction

  // Fresh start on an idle input. Pulses that were not cut must have finished.
  function automatic void track_clear(input bit check);
    if (check)
      track_check_done("idle input");
    trk_head      = trk_tail;
    trk_fall_next = trk_tail;
    trk_clean     = 1'b1;
    trk_defer     = 1'b0;
    defer_rise_at.delete();
    defer_rise_from.delete();
    defer_held.delete();
    finish_unjudged += queued_pending.size();
    queued_pending.delete();
  endfunction

  function automatic void track_check_done(input string what);
    if (trk_defer)
      track_resolve();
    for (int j = trk_head; j < trk_tail; j++) begin
      int k;
      k = trk_slot(j);
      if (!trk_cut[k] && trk_state[k] == TRK_KEPT && !trk_finished[k])
        fail($sformatf("%s: a pulse of %0d edges whose gate_out fell %0.1f ns before never finished", what,
                       trk_edges[k], $realtime - trk_fall_at[k]));
    end
  endfunction

  function automatic void track_soft(input bit held);
    soft_held = held;
    if (held)
      track_cut();
  endfunction

  always @(posedge sts_done)
    if (status_valid && test_mode === 1'b0)
      track_rise();

  always @(negedge rst_n) begin
    track_cut();
    track_clear(1'b0);
    soft_held     = 1'b0;
    trk_last_rise = -1.0e9;
  end

  // Waiting rises are paired once every pulse has fallen and the chip is quiet
  always @(posedge clk)
    if (trk_defer && det_state == DET_IDLE && gate_out === 1'b0 && trk_fall_next == trk_tail &&
        $realtime - trk_last_event > 48.0 * period_ns && $realtime - trk_last_event > track_quiet_ns())
      track_resolve();

  task automatic report_finish();
    if (finish_unpaired != 0)
      $display("finish: %0d pulses in bursts not paired with a sts_done rise", finish_unpaired);
    if (finish_judged != 0) begin
      $display("finish: %0d isolated pulses judged against N + %0d cycles, %0d others", finish_judged,
               FINISH_SLACK_CYCLES, finish_unjudged);
      $display("FIGURE finish_margin_cycles %0d", worst_finish_margin);
    end
    if (queued_judged != 0) begin
      $display("finish: %0d queued pulses judged against N + %0d cycles from the sts_done rise ahead",
               queued_judged, FINISH_SLACK_CYCLES);
      $display("FIGURE queued_finish_margin_cycles %0d", worst_queued_margin);
    end
  endtask

  // ==========================================================================
  // RESETS
  // ==========================================================================
  // rst_n starts high and every run pulls it low, so the asynchronous resets
  // of a netlist that starts from random states see a real falling edge.
  initial begin
    rst_n             = 1'b1;
    test_mode         = 1'b0;
    scan_en           = 1'b0;
    reset_seen        = 1'b0;
    soft_window       = 1'b0;
    partial_record_ok = 1'b0;
  end

  // rst_n low for low_ns from now. Everything restarts as after power-up.
  task automatic pulse_rst_n(input real low_ns);
    gate_check_stop();
    rst_n = 1'b0;
    #(low_ns);
    rst_n = 1'b1;
    reset_seen = 1'b1;
    mirror_reset();
  endtask

  task automatic chip_start();
    receiver_on = 1'b0;
    test_mode   = 1'b0;
    scan_en     = 1'b0;
    #(100.0);
    pulse_rst_n(100.0);
    wait_clk(4);
    receiver_on = 1'b1;
    set_rec_enable(1'b1);
    gate_check_start();
  endtask

  // Soft reset through CTRL, held for one further SPI frame
  task automatic soft_reset_pulse();
    soft_window = 1'b1;
    gate_check_stop();
    write_ctrl(CTRL_SOFT);
    write_ctrl(32'h0);
    wait_clk(8);
    soft_window = 1'b0;
  endtask

  // ==========================================================================
  // EXPECTED RESULTS
  // ==========================================================================
  // Either loaded from a case of the reference model or built here from the
  // bench's own pulses.
  logic [31:0] exp_bank [0:2559];
  logic [63:0] exp_rec  [0:MAX_REC-1];
  int          exp_rec_count;
  longint      exp_rec_start [0:MAX_REC-1];   // bench sample index of s, or -1

  longint bin_samples [0:511];
  longint bin_edges   [0:511];
  longint bin_env_sum [0:511];
  longint bin_env_sq  [0:511];
  longint bin_res_sum [0:511];
  longint bin_res_sq  [0:511];

  task automatic expect_clear();
    for (int n = 0; n < 512; n++) begin
      bin_samples[n] = 0;
      bin_edges[n]   = 0;
      bin_env_sum[n] = 0;
      bin_env_sq[n]  = 0;
      bin_res_sum[n] = 0;
      bin_res_sq[n]  = 0;
    end
    exp_rec_count = 0;
  endtask

  task automatic expect_compose();
    for (int n = 0; n < 512; n++) begin
      logic [16:0] samples;
      logic [16:0] edges;
      samples = bin_samples[n][16:0];
      edges   = bin_edges[n][16:0];
      exp_bank[n]        = {6'b0, edges[16], samples[16], bin_env_sum[n][23:0]};
      exp_bank[512 + n]  = bin_env_sq[n][31:0];
      exp_bank[1024 + n] = {edges[15:0], samples[15:0]};
      exp_bank[1536 + n] = bin_res_sum[n][31:0];
      exp_bank[2048 + n] = bin_res_sq[n][31:0];
    end
  endtask

  // PULSE BUILDER
  // pulse_* hold the samples s .. e-1 of one pulse. The closing sample e and
  // the pre-trigger samples are idle (env 0, no edge).
  int         pulse_len;
  localparam int MAX_PULSE = 1 << 17;

  logic [7:0] pulse_env  [0:MAX_PULSE-1];
  bit         pulse_edge [0:MAX_PULSE-1];
  int         pulse_fine [0:MAX_PULSE-1];

  // Flat top at level with the peak in the middle, an edge every `edge_step`
  // samples (0: none), fine times from a quadratic so residuals are not zero.
  task automatic build_pulse(input int len, input int level, input int peak, input int edge_step,
                             input int edge_limit, input int seed);
    int edges;
    pulse_len = len;
    edges = 0;
    for (int k = 0; k < len; k++) begin
      pulse_env[k]  = (k == len / 2) ? peak[7:0] : level[7:0];
      pulse_edge[k] = (edge_step != 0) && (k % edge_step == 0) && (edges < edge_limit);
      pulse_fine[k] = int'((longint'(seed) * 97 + longint'(k) * 13 + longint'(k) * k * 5) % 4096);
      if (pulse_edge[k])
        edges++;
    end
  endtask

  // EXACT FIT
  // Least-squares period and intercept, reciprocal and residual fractions in
  // the chip's own integer arithmetic.
  longint fit_time [0:511];
  int     fit_frac [0:511];
  logic [35:0] fit_period;

  function automatic logic signed [127:0] floor_div(input logic signed [127:0] num,
                                                    input logic signed [127:0] den);
    logic signed [127:0] q;
    q = num / den;
    if ((num % den) != 0 && ((num < 0) != (den < 0)))
      q = q - 1;
    return q;
  endfunction

  function automatic void fit_pulse(input int n);
    logic signed [127:0] s0, sxy, count, sx, sxx, d, na, nb, p, b, f, rr, rs, m, rcp, frac, limit;
    int len;
    s0  = 0;
    sxy = 0;
    for (int i = 0; i < n; i++) begin
      s0  = s0 + fit_time[i];
      sxy = sxy + 128'(i) * fit_time[i];
    end
    count = n;
    sx    = count * (count - 1) / 2;
    sxx   = (count - 1) * count * (2 * count - 1) / 6;
    d     = count * sxx - sx * sx;
    na    = count * sxy - sx * s0;
    nb    = sxx * s0 - sx * sxy;
    p     = floor_div(na * 256, d);
    b     = floor_div(nb * 256, d);
    fit_period = p[35:0];
    len = 0;
    for (int i = 0; i < 36; i++)
      if (p[i])
        len = i + 1;
    m     = (len >= 24) ? (p >>> (len - 24)) : (p <<< (24 - len));
    rcp   = (128'sd1 <<< 47) / m;
    limit = 128'sd1 <<< len;
    f     = b;
    for (int i = 0; i < n; i++) begin
      rr = 128'(fit_time[i]) * 256 - f;
      if (rr < -limit || rr >= limit) begin
        frac = (rr < 0) ? -255 : 255;
      end else begin
        rs   = (rr <<< (36 - len)) >>> 12;
        frac = (rs * rcp + (128'sd1 <<< 37)) >>> 38;
        if (frac > 255)
          frac = 255;
        if (frac < -255)
          frac = -255;
      end
      fit_frac[i] = int'(frac);
      f = f + p;
    end
  endfunction

  // Adds the pulse in pulse_* to the expected banks and records. start is
  // the bench index of sample s. lead is the number of pre-trigger samples
  // streamed, fewer than H when the previous pulse closed inside them.
  task automatic expect_pulse(input bit is_tagged, input longint start, input int lead = -1);
    int     edges;
    int     peak;
    logic [23:0] period;
    peak  = 0;
    edges = 0;
    if (lead < 0 || lead > cfg_pretrig)
      lead = cfg_pretrig;
    for (int k = -lead; k < pulse_len; k++) begin
      int  env;
      int  position;
      int  bin;
      bit  accepted;
      env      = (k < 0) ? 0 : pulse_env[k];
      position = k + cfg_pretrig;
      bin      = position / cfg_binw;
      accepted = (k >= 0) && pulse_edge[k] && (edges < 512) && (position <= 65535);
      if (k >= 0 && env > peak)
        peak = env;
      if (accepted) begin
        fit_time[edges] = longint'(position) * 4096 + pulse_fine[k];
        edges++;
      end
      if (is_tagged && bin < 512) begin
        bin_samples[bin]++;
        bin_env_sum[bin] += env;
        bin_env_sq[bin]  += env * env;
        if (accepted)
          bin_edges[bin]++;
      end
    end
    period = 24'h0;
    if (edges >= 2) begin
      logic [35:0] rounded;
      fit_pulse(edges);
      rounded = (fit_period + 36'd8) >> 4;
      period  = (rounded > 36'hFF_FFFF) ? 24'hFF_FFFF : rounded[23:0];
      if (is_tagged) begin
        for (int i = 0; i < edges; i++) begin
          int bin;
          bin = int'(fit_time[i] >> 12) / cfg_binw;
          if (bin < 512) begin
            bin_res_sum[bin] += fit_frac[i];
            bin_res_sq[bin]  += fit_frac[i] * fit_frac[i];
          end
        end
      end
    end
    exp_rec[exp_rec_count]       = {start[19:0], (pulse_len > 4095) ? 12'hFFF : pulse_len[11:0], period, peak[7:0]};
    exp_rec_start[exp_rec_count] = start;
    exp_rec_count++;
  endtask

  // Pushes the pulse after `gap` idle samples, then its closing sample, and
  // adds it to the expectation. Returns the index of s.
  task automatic send_pulse(input bit is_tagged, input int gap, output longint start, input int lead = -1);
    push_idle(gap);
    start = next_sample_index();
    for (int k = 0; k < pulse_len; k++)
      push_sample(pulse_edge[k], pulse_fine[k], pulse_env[k]);
    push_idle(1);
    expect_pulse(is_tagged, start, lead);
  endtask

  // ==========================================================================
  // COMPARISON
  // ==========================================================================
  function automatic int last_used_bin();
    int last;
    last = -1;
    for (int n = 0; n < 512; n++)
      for (int b = 0; b < 5; b++)
        if (exp_bank[b * 512 + n] != 32'h0)
          last = n;
    return last;
  endfunction

  // Reads every bin up to one past the last that the expectation uses, and a
  // sample of the rest, to keep SPI time within the run budget. Past
  // dense_bins only the sample and the bins with residuals are read.
  task automatic compare_banks(input string what, input int dense_bins = 512);
    int last;
    int misses;
    last   = last_used_bin();
    misses = 0;
    for (int b = 0; b < 5; b++) begin
      for (int n = 0; n < 512; n++) begin
        if ((n <= last + 1 && n < dense_bins) || n % 61 == 60 || n == 511 ||
            exp_bank[1536 + n] != 32'h0 || exp_bank[2048 + n] != 32'h0) begin
          logic [31:0] value;
          spi_read(REG_BANK + 15'(b * 512 + n), value);
          if (value !== exp_bank[b * 512 + n]) begin
            misses++;
            if (misses <= 12)
              fail($sformatf("%s: bank %0d bin %0d is 0x%08h, expected 0x%08h",
                             what, b, n, value, exp_bank[b * 512 + n]));
          end
        end
      end
    end
    if (misses > 12)
      fail($sformatf("%s: %0d bank words wrong in all", what, misses));
  endtask

  // Start fields are compared relative to the first record
  task automatic compare_records(input string what, input int first);
    int count;
    int misses;
    count  = records.size() - first;
    misses = 0;
    if (count != exp_rec_count)
      fail($sformatf("%s: %0d records received, %0d expected", what, count, exp_rec_count));
    for (int i = 0; i < count && i < exp_rec_count; i++) begin
      logic [63:0] got;
      logic [63:0] want;
      logic [19:0] got_start;
      logic [19:0] want_start;
      got        = records[first + i];
      want       = exp_rec[i];
      got_start  = got[63:44] - records[first][63:44];
      want_start = want[63:44] - exp_rec[0][63:44];
      if (got[43:0] !== want[43:0] || got_start !== want_start) begin
        misses++;
        if (misses <= 8)
          fail($sformatf("%s: record %0d is %016h (start +%0d), expected %016h (start +%0d)",
                         what, i, got, got_start, want, want_start));
      end
    end
    if (misses > 8)
      fail($sformatf("%s: %0d records wrong in all", what, misses));
  endtask

  task automatic wait_records(input int first, input int count, input real timeout_us, input string what);
    real deadline;
    deadline = $realtime + timeout_us * 1000.0;
    while (records.size() - first < count && $realtime < deadline)
      wait_clk(16);
    if (records.size() - first < count)
      fail($sformatf("%s: only %0d of %0d records arrived", what, records.size() - first, count));
  endtask

  // Errors seen on sts_err and STATUS.err, then cleared
  task automatic check_error_flag(input bit want, input string what);
    logic [31:0] status;
    wait_clk(6);
    read_status(status);
    if (status[ST_ERR] !== want || sts_err !== want)
      fail($sformatf("%s: STATUS.err %b, sts_err %b, expected %b", what, status[ST_ERR], sts_err, want));
    if (want) begin
      write_ctrl(CTRL_ERR_CLEAR);
      wait_clk(8);
      read_status(status);
      if (status[ST_ERR] !== 1'b0 || sts_err !== 1'b0)
        fail($sformatf("%s: err_clear left STATUS.err %b, sts_err %b", what, status[ST_ERR], sts_err));
    end
  endtask

  // ==========================================================================
  // RUNS
  // ==========================================================================
  // Starts a run and waits for the clear of the banks
  task automatic start_run(input logic [31:0] pulses);
    logic [31:0] status;
    spi_write(REG_RUN_PULSES, pulses);
    write_ctrl(CTRL_START);
    read_status(status);
    if (status[ST_RUN_ACTIVE] !== 1'b1)
      fail($sformatf("run did not start (STATUS 0x%0h)", status));
    if (status[ST_RUN_DONE] !== 1'b0 || status[ST_ABORTED] !== 1'b0)
      fail($sformatf("start left run_done or aborted set (STATUS 0x%0h)", status));
    wait_status(32'h3, 32'h1, 20.0, "bank clear");
  endtask

  task automatic wait_run_end(input real timeout_us, input string what);
    wait_status(32'h7, 32'h4, timeout_us, what);
  endtask

  // CASE FILES
  logic [31:0] case_cfg  [0:5];
  logic [20:0] case_stim [0:MAX_STIM-1];

  task automatic load_case(input string name);
    string base;
    base = {"tests/cases/", name};
    for (int i = 0; i < 6; i++)
      case_cfg[i] = 32'hDEAD_BEEF;
    exp_bank[2559] = 32'hDEAD_BEEF;
    $readmemh({base, ".cfg.hex"}, case_cfg);
    if (case_cfg[5] === 32'hDEAD_BEEF || $isunknown(case_cfg[5])) begin
      fail($sformatf("case %s: %s.cfg.hex missing or short", name, base));
      return;
    end
    if (case_cfg[3] > MAX_STIM || case_cfg[4] > MAX_REC) begin
      fail($sformatf("case %s: %0d samples or %0d records is beyond the bench", name, case_cfg[3], case_cfg[4]));
      return;
    end
    case_stim[case_cfg[3] - 1] = 21'h1F_FFFF;
    $readmemh({base, ".stim.hex"}, case_stim, 0, int'(case_cfg[3]) - 1);
    $readmemh({base, ".bank.hex"}, exp_bank);
    if (case_cfg[4] != 0) begin
      exp_rec[case_cfg[4] - 1] = 64'hDEAD_BEEF_DEAD_BEEF;
      $readmemh({base, ".rec.hex"}, exp_rec, 0, int'(case_cfg[4]) - 1);
      if (exp_rec[case_cfg[4] - 1] === 64'hDEAD_BEEF_DEAD_BEEF || $isunknown(exp_rec[case_cfg[4] - 1]))
        fail($sformatf("case %s: %s.rec.hex missing or short", name, base));
    end
    exp_rec_count = int'(case_cfg[4]);
    if (exp_bank[2559] === 32'hDEAD_BEEF || $isunknown(exp_bank[2559]))
      fail($sformatf("case %s: %s.bank.hex missing or short", name, base));
    if (case_stim[case_cfg[3] - 1] === 21'h1F_FFFF || $isunknown(case_stim[case_cfg[3] - 1]))
      fail($sformatf("case %s: %s.stim.hex missing or short", name, base));
  endtask

  // Runs one case of the reference model and compares banks, records,
  // counters and the error flag.
  task automatic run_case(input string name, input bit measure = 1'b0);
    logic [31:0] pulses_before;
    logic [31:0] drops_before;
    logic [31:0] value;
    int          first;
    int          done_before;
    int          programmed;
    int          expected_tagged;
    int          dropped;
    real         timeout_us;

    $display("case %s at %0.1f us", name, $realtime / 1000.0);
    load_case(name);
    if (errors != 0 && case_cfg[5] === 32'hDEAD_BEEF)
      return;
    set_config(case_cfg[0], case_cfg[1]);
    spi_read(REG_PULSES, pulses_before);
    spi_read(REG_DROPS, drops_before);
    first        = records.size();
    gates_opened = 0;
    if (measure) begin
      gate_falls.delete();
      finish_measure = 1'b1;
    end
    done_before     = done_rises;
    programmed      = (case_cfg[2] == 0 || case_cfg[2] > 4096) ? 4096 : int'(case_cfg[2]);
    expected_tagged = int'(case_cfg[5]);

    start_run(case_cfg[2]);
    for (int i = 0; i < int'(case_cfg[3]); i++)
      sample_queue.push_back(case_stim[i]);
    wait_fed();
    push_idle(64);
    wait_fed();
    timeout_us = 200.0 + 0.2 * real'(exp_rec_count);
    wait_records(first, exp_rec_count, timeout_us, name);
    if (expected_tagged >= programmed)
      wait_run_end(100.0, name);
    gate_check_drain(name);
    wait_clk(200);
    finish_measure = 1'b0;

    // COUNTERS
    spi_read(REG_TAGGED, value);
    check_equal({name, " TAGGED"}, value, {3'b0, 13'(expected_tagged), 3'b0, 13'(expected_tagged)});
    spi_read(REG_PULSES, value);
    check_equal({name, " PULSES increase"}, value - pulses_before, exp_rec_count);
    dropped = gates_opened - exp_rec_count;
    spi_read(REG_DROPS, value);
    check_equal({name, " DROPS[15:0] increase"}, value[15:0] - drops_before[15:0], dropped);
    check_equal({name, " DROPS[31:16] increase"}, value[31:16] - drops_before[31:16], 0);
    spi_read(REG_RING, value);
    check_equal({name, " RING"}, value, 0);
    if (measure)
      check_equal({name, " sts_done pulses"}, done_rises - done_before, exp_rec_count);
    check_error_flag(dropped > 0, name);

    // A run that tags fewer pulses than programmed is still active: abort it
    if (expected_tagged < programmed) begin
      soft_reset_pulse();
      wait_status(32'hF, 32'h8, 10.0, {name, " abort"});
      gate_check_start();
    end

    compare_records(name, first);
    compare_banks(name);
    if (measure) begin
      $display("FIGURE gate_latency_cycles %0d", worst_gate_cycles);
      $display("FIGURE finish_cycles %0d", worst_finish_cycles);
      $display("FIGURE lost_pulses %0d", gates_opened - (records.size() - first));
    end
  endtask

  // ==========================================================================
  // SHARED CHECKS
  // ==========================================================================
  // Counters and registers of a chip just out of reset. After a soft reset
  // the configuration registers keep their values.
  task automatic check_counters_clear(input string what);
    logic [31:0] status;
    expect_reg(REG_ID, CHIP_ID, {what, " ID"});
    read_status(status);
    if (status[ST_RUN_ACTIVE] !== 1'b0 || status[ST_CLEAR_BUSY] !== 1'b0 || status[ST_ERR] !== 1'b0)
      fail($sformatf("%s: STATUS 0x%0h", what, status));
    expect_reg(REG_TAGGED, 32'h0, {what, " TAGGED"});
    expect_reg(REG_PULSES, 32'h0, {what, " PULSES"});
    expect_reg(REG_DROPS, 32'h0, {what, " DROPS"});
    expect_reg(REG_RING, 32'h0, {what, " RING"});
    if (sts_err !== 1'b0 || gate_out !== 1'b0 || rec_valid !== 1'b0)
      fail($sformatf("%s: sts_err %b gate_out %b rec_valid %b", what, sts_err, gate_out, rec_valid));
  endtask

  task automatic check_config_regs(input logic [31:0] thresh, input logic [31:0] shape, input string what);
    expect_reg(REG_THRESH, thresh, {what, " THRESH"});
    expect_reg(REG_SHAPE, shape, {what, " SHAPE"});
    expect_reg(REG_CTRL, cfg_rec_enable ? CTRL_REC_EN : 32'h0, {what, " CTRL"});
  endtask

  // One short pulse with one edge, run of one pulse, exact banks and record.
  // bin width 16 keeps the bank read-out to three bins.
  task automatic one_pulse_run(input string what, input int peak);
    longint start;
    int     first;
    set_config(32'h0000_4080, 32'h0000_0F21);
    expect_clear();
    first = records.size();
    start_run(32'h1);
    build_pulse(9 + peak % 7, 8'h90, peak, 5, 1, peak);
    send_pulse(1'b1, 20, start);
    push_idle(40);
    wait_fed();
    wait_run_end(20.0, what);
    wait_records(first, 1, 20.0, what);
    gate_check_drain(what);
    expect_compose();
    compare_records(what, first);
    compare_banks(what);
    expect_reg(REG_TAGGED, 32'h0001_0001, {what, " TAGGED"});
  endtask

  // ==========================================================================
  // TEST: SPI
  // ==========================================================================
  task automatic test_spi();
    logic [31:0] value;
    logic [14:0] unmapped [0:7];
    logic [14:0] read_only [0:5];
    longint      start;
    int          first;

    // RESET VALUES
    // The first frame starts as rst_n rises
    receiver_on = 1'b0;
    rst_n = 1'b0;
    #(100.0);
    fork
      begin
        rst_n      = 1'b1;
        reset_seen = 1'b1;
        mirror_reset();
      end
      spi_read(REG_ID, value);
    join
    check_equal("ID in the frame that starts with rst_n release", value, CHIP_ID);
    expect_reg(REG_CTRL, 32'h0, "CTRL reset");
    expect_reg(REG_THRESH, 32'h0000_4080, "THRESH reset");
    expect_reg(REG_SHAPE, 32'h0, "SHAPE reset");
    expect_reg(REG_STATUS, 32'h0, "STATUS reset");
    expect_reg(REG_TAGGED, 32'h0, "TAGGED reset");
    expect_reg(REG_PULSES, 32'h0, "PULSES reset");
    expect_reg(REG_DROPS, 32'h0, "DROPS reset");
    expect_reg(REG_RING, 32'h0, "RING reset");
    receiver_on = 1'b1;

    // READ AND WRITE BACK
    spi_write(REG_THRESH, 32'hFFFF_FFFF);
    expect_reg(REG_THRESH, 32'h0000_FFFF, "THRESH all ones");
    spi_write(REG_THRESH, 32'h1234_5678);
    expect_reg(REG_THRESH, 32'h0000_5678, "THRESH pattern");
    spi_write(REG_SHAPE, 32'hFFFF_FFFF);
    expect_reg(REG_SHAPE, 32'h0000_0FFF, "SHAPE all ones");
    spi_write(REG_SHAPE, 32'h0000_0A5A);
    expect_reg(REG_SHAPE, 32'h0000_0A5A, "SHAPE pattern");
    spi_write(REG_RUN_PULSES, 32'hFFFF_FFFF);
    expect_reg(REG_RUN_PULSES, 32'h0000_1FFF, "RUN_PULSES all ones");
    spi_write(REG_RUN_PULSES, 32'h0000_1001);
    expect_reg(REG_RUN_PULSES, 32'h0000_1001, "RUN_PULSES 4097");
    spi_write(REG_RUN_PULSES, 32'h0);
    expect_reg(REG_RUN_PULSES, 32'h0, "RUN_PULSES 0");
    spi_write(REG_CTRL, CTRL_SOFT | CTRL_REC_EN);
    expect_reg(REG_CTRL, CTRL_SOFT | CTRL_REC_EN, "CTRL soft reset and rec_enable");
    spi_write(REG_CTRL, CTRL_ERR_CLEAR);
    expect_reg(REG_CTRL, 32'h0, "CTRL err_clear reads 0");
    cfg_rec_enable = 1'b1;
    write_ctrl(32'h0);
    expect_reg(REG_CTRL, CTRL_REC_EN, "CTRL rec_enable");

    // UNMAPPED AND READ-ONLY
    unmapped = '{15'h000A, 15'h000F, 15'h0100, 15'h0FFF, 15'h1A00, 15'h1FFF, 15'h4000, 15'h7FFF};
    foreach (unmapped[i]) begin
      spi_write(unmapped[i], 32'hFFFF_FFFF);
      expect_reg(unmapped[i], 32'h0, "unmapped address");
    end
    read_only = '{REG_ID, REG_STATUS, REG_TAGGED, REG_PULSES, REG_DROPS, REG_RING};
    foreach (read_only[i])
      spi_write(read_only[i], 32'h0000_0155);
    expect_reg(REG_ID, CHIP_ID, "ID after a write");
    expect_reg(REG_STATUS, 32'h0, "STATUS after a write");
    expect_reg(REG_TAGGED, 32'h0, "TAGGED after a write");
    expect_reg(REG_PULSES, 32'h0, "PULSES after a write");
    expect_reg(REG_DROPS, 32'h0, "DROPS after a write");
    expect_reg(REG_RING, 32'h0, "RING after a write");
    expect_reg(REG_THRESH, 32'h0000_5678, "THRESH after unmapped writes");
    expect_reg(REG_SHAPE, 32'h0000_0A5A, "SHAPE after unmapped writes");

    // BACK-TO-BACK FRAMES
    // Each write is read back in the next frame, 40 ns later, at shifting
    // phases against clk.
    for (int i = 0; i < 12; i++) begin
      logic [15:0] pattern;
      pattern = 16'h1357 * 16'(i + 1) ^ 16'hA5C3;
      #(0.77 * i);
      spi_write(REG_THRESH, {16'h0, pattern});
      expect_reg(REG_THRESH, {16'h0, pattern}, "back-to-back write and read");
    end

    // SLOWER SPI CLOCKS
    spi_half_ns = 61.0;
    spi_write(REG_THRESH, 32'h0000_3C5A);
    expect_reg(REG_THRESH, 32'h0000_3C5A, "THRESH at 8.2 MHz");
    spi_half_ns = 23.3;
    expect_reg(REG_ID, CHIP_ID, "ID at 21.5 MHz");
    spi_half_ns = 20.0;

    // BANK READS AROUND A RUN
    gate_check_start();
    set_config(32'h0000_4080, 32'h0000_0F00);
    expect_clear();
    first = records.size();
    spi_write(REG_RUN_PULSES, 32'h1);
    write_ctrl(CTRL_START);
    expect_reg(REG_BANK + 15'h0003, 32'h0, "bank read during the clear");
    read_status(value);
    if (value[ST_READ_CONFLICT] !== 1'b1)
      fail($sformatf("no read_conflict after a bank read during the clear (STATUS 0x%0h)", value));
    wait_status(32'h3, 32'h1, 20.0, "bank clear");
    build_pulse(12, 8'hA0, 8'hE1, 1, 1000, 3);
    send_pulse(1'b1, 20, start);
    expect_reg(REG_BANK + 15'h0200, 32'h0, "bank read while the run is active");
    wait_fed();
    wait_run_end(20.0, "bank read run");
    wait_records(first, 1, 20.0, "bank read run");
    read_status(value);
    if (value[ST_READ_CONFLICT] !== 1'b1 || value[ST_ERR] !== 1'b0)
      fail($sformatf("STATUS 0x%0h after bank reads in a run", value));
    write_ctrl(CTRL_ERR_CLEAR);
    read_status(value);
    check_equal("STATUS after err_clear", value, 32'h4);
    expect_compose();
    compare_records("bank read run", first);
    compare_banks("bank read run");
    gate_check_drain("spi");
  endtask

  // ==========================================================================
  // TEST: RUN CONTROL
  // ==========================================================================
  // Identical pulses every `spacing` samples, so any run of K tagged pulses
  // must hold exactly K times the banks of one pulse.
  task automatic expect_scaled(input int pulses);
    expect_clear();
    expect_pulse(1'b1, 0);
    for (int n = 0; n < 512; n++) begin
      bin_samples[n] *= pulses;
      bin_edges[n]   *= pulses;
      bin_env_sum[n] *= pulses;
      bin_env_sq[n]  *= pulses;
      bin_res_sum[n] *= pulses;
      bin_res_sq[n]  *= pulses;
    end
    expect_compose();
  endtask

  // Every record equal to the template in pulse_*, starts `spacing` apart
  task automatic compare_train(input string what, input int first, input int count, input int spacing);
    logic [63:0] want;
    expect_clear();
    expect_pulse(1'b0, 0);
    want = exp_rec[0];
    if (records.size() - first != count)
      fail($sformatf("%s: %0d records received, %0d pulses gated", what, records.size() - first, count));
    for (int i = first; i < records.size(); i++) begin
      if (records[i][43:0] !== want[43:0])
        fail($sformatf("%s: record %0d is %016h, expected %011h in its low bits", what, i - first,
                       records[i], want[43:0]));
      if (i > first && records[i][63:44] - records[i - 1][63:44] != 20'(spacing))
        fail($sformatf("%s: record %0d starts %0d samples after the one before", what, i - first,
                       records[i][63:44] - records[i - 1][63:44]));
    end
  endtask

  task automatic push_train(input int pulses, input int spacing);
    for (int i = 0; i < pulses; i++) begin
      for (int k = 0; k < pulse_len; k++)
        push_sample(pulse_edge[k], pulse_fine[k], pulse_env[k]);
      push_idle(spacing - pulse_len);
    end
  endtask

  task automatic test_runctl();
    logic [31:0] value;
    longint      start;
    int          first;
    int          gated;
    int          done_before;
    int          long_edges [0:9];
    int          far_edges [0:4];

    long_edges = '{160, 3379, 3559, 3979, 4035, 4702, 10433, 12334, 15209, 15517};
    far_edges  = '{65112, 65331, 65500, 65547, 65690};

    // ONE-PULSE RUN
    set_config(32'h0000_4080, 32'h0000_0133);
    expect_clear();
    first = records.size();
    start_run(32'h1);
    build_pulse(40, 8'h9C, 8'hF0, 1, 1000, 11);
    send_pulse(1'b1, 30, start);
    push_idle(200);
    build_pulse(40, 8'h9C, 8'hF0, 1, 1000, 11);
    send_pulse(1'b0, 30, start);
    wait_fed();
    wait_records(first, 2, 20.0, "one-pulse run");
    wait_run_end(10.0, "one-pulse run");
    expect_reg(REG_TAGGED, 32'h0001_0001, "one-pulse run TAGGED");
    expect_compose();
    compare_records("one-pulse run", first);
    compare_banks("one-pulse run");

    // START AND END IN MID-TRAFFIC
    // The run starts while pulses pass and ends before they stop. A second
    // start during the run must be ignored.
    build_pulse(48, 8'hA0, 8'hC8, 1, 1000, 5);
    first        = records.size();
    gates_opened = 0;
    push_train(24, 100);
    wait_ns(2000.0);
    spi_write(REG_RUN_PULSES, 32'h5);
    write_ctrl(CTRL_START);
    wait_status(32'h3, 32'h1, 20.0, "clear in traffic");
    write_ctrl(CTRL_START);
    wait_fed();
    push_idle(100);
    wait_fed();
    wait_run_end(20.0, "run in traffic");
    gated = gates_opened;
    wait_records(first, gated, 20.0, "run in traffic");
    expect_reg(REG_TAGGED, 32'h0005_0005, "run in traffic TAGGED");
    compare_train("run in traffic", first, gated, 100);
    expect_scaled(5);
    compare_banks("run in traffic");

    // RUN_PULSES 0 MEANS 4096, SOFT RESET ABORTS
    first = records.size();
    spi_write(REG_RUN_PULSES, 32'h0);
    write_ctrl(CTRL_START);
    wait_status(32'h3, 32'h1, 20.0, "clear of the 4096 run");
    push_train(6, 100);
    wait_fed();
    push_idle(100);
    wait_fed();
    wait_records(first, 6, 20.0, "4096 run");
    read_status(value);
    check_equal("4096 run STATUS after 6 pulses", value[3:0], 4'h1);
    expect_reg(REG_TAGGED, 32'h0006_0006, "4096 run TAGGED");
    soft_reset_pulse();
    read_status(value);
    check_equal("STATUS after the abort", value[3:0], 4'h8);
    expect_reg(REG_TAGGED, 32'h0, "TAGGED after the abort");
    expect_reg(REG_PULSES, 32'h0, "PULSES after the abort");
    expect_reg(REG_RUN_PULSES, 32'h0, "RUN_PULSES kept by soft reset");
    gate_check_start();

    // The next run works
    expect_clear();
    first = records.size();
    start_run(32'h2);
    read_status(value);
    check_equal("STATUS of the run after the abort", value[3:0], 4'h1);
    build_pulse(30, 8'hB0, 8'hB4, 2, 1000, 21);
    send_pulse(1'b1, 40, start);
    build_pulse(25, 8'h88, 8'hFF, 1, 1000, 22);
    send_pulse(1'b1, 60, start);
    push_idle(60);
    wait_fed();
    wait_run_end(20.0, "run after abort");
    wait_records(first, 2, 20.0, "run after abort");
    expect_compose();
    compare_records("run after abort", first);
    compare_banks("run after abort");

    // SHORT PULSE BEHIND A LONG ONE
    // The 512-edge pulse replays for about 550 cycles. The one-edge pulse
    // behind it skips the solve but finishes after it, and the run ends only
    // once both have finished.
    set_config(32'h0000_4080, 32'h0000_0F40);
    expect_clear();
    first       = records.size();
    done_before = done_rises;
    start_run(32'h2);
    build_pulse(530, 8'h90, 8'hD0, 1, 512, 31);
    send_pulse(1'b1, 20, start);
    build_pulse(3, 8'hC0, 8'hC0, 1, 1, 32);
    send_pulse(1'b1, 17, start);
    wait_fed();
    read_status(value);
    if (value[ST_RUN_ACTIVE] !== 1'b1)
      fail("run ended before the long pulse could have finished");
    expect_reg(REG_BANK + 15'h0400, 32'h0, "bank read behind the long pulse");
    push_idle(100);
    wait_fed();
    wait_run_end(40.0, "long and short");
    check_equal("finishes when the long and short run ended", done_rises - done_before, 2);
    expect_reg(REG_TAGGED, 32'h0002_0002, "long and short TAGGED");
    wait_records(first, 2, 20.0, "long and short");
    write_ctrl(CTRL_ERR_CLEAR);
    expect_compose();
    compare_records("long and short", first);
    compare_banks("long and short");

    // LONG-PERIOD PULSE
    // Edges about 1,700 samples apart give a 31-bit period (L = 31), and they
    // lie up to two periods off the line. Residuals beyond 2^L saturate at
    // 255, those beyond half a period clamp, and the rest stay exact, one of
    // them 0.44 of a period below the line. Edges past bin 511 count in the
    // fit only. Width and period saturate in the record.
    set_config(32'h0000_4080, 32'h0000_0F00);
    expect_clear();
    first = records.size();
    start_run(32'h1);
    build_pulse(15530, 8'h9A, 8'hE3, 0, 0, 61);
    foreach (long_edges[j])
      pulse_edge[long_edges[j]] = 1'b1;
    send_pulse(1'b1, 20, start);
    push_idle(60);
    wait_fed();
    wait_run_end(20.0, "long period");
    wait_records(first, 1, 20.0, "long period");
    expect_compose();
    compare_records("long period", first);
    compare_banks("long period", 4);

    // EDGES PAST POSITION 65,535
    // A pulse of 65,700 samples. Its last edges lie past the 16-bit position
    // and must be left out of the fit, which changes the record's period.
    set_config(32'h0000_4080, 32'h0000_0F00);
    expect_clear();
    first = records.size();
    start_run(32'h1);
    build_pulse(65700, 8'hA6, 8'hD9, 0, 0, 71);
    foreach (far_edges[j])
      pulse_edge[far_edges[j]] = 1'b1;
    send_pulse(1'b1, 20, start);
    push_idle(60);
    wait_fed();
    wait_run_end(20.0, "position limit");
    wait_records(first, 1, 20.0, "position limit");
    expect_compose();
    compare_records("position limit", first);
    compare_banks("position limit", 4);
    gate_check_drain("runctl");
  endtask

  // ==========================================================================
  // TEST: RECORD PORT
  // ==========================================================================
  task automatic short_pulse_train(input int pulses, input int spacing);
    build_pulse(3, 8'hA8, 8'hB9, 0, 0, 0);
    for (int i = 0; i < pulses; i++) begin
      longint start;
      send_pulse(1'b0, (i == 0) ? 20 : spacing - 4, start);
    end
  endtask

  task automatic test_recport();
    logic [31:0] value;
    int          first;
    int          gated;

    set_config(32'h0000_4080, 32'h0000_0000);

    // RECORDS WAIT WHILE DISABLED
    set_rec_enable(1'b0);
    expect_clear();
    first = records.size();
    short_pulse_train(20, 12);
    push_idle(60);
    wait_fed();
    wait_clk(100);
    expect_reg(REG_RING, 32'd20, "RING with the port disabled");
    if (records.size() != first)
      fail("records sent with rec_enable 0");
    set_rec_enable(1'b1);
    wait_records(first, 20, 20.0, "ring drain");
    expect_reg(REG_RING, 32'h0, "RING after the drain");
    compare_records("ring drain", first);

    // BACK-TO-BACK RECORDS
    // Pulses come faster than records leave, so the port streams without a gap
    expect_clear();
    first = records.size();
    short_pulse_train(40, 8);
    push_idle(60);
    wait_fed();
    wait_records(first, 40, 20.0, "back-to-back records");
    compare_records("back-to-back records", first);

    // CLOSE AS THE HEAD FINISHES
    // A one-sample pulse closes at offsets that sweep across the finish of
    // the four-edge pulse ahead of it, so in some pass a gate closes in the
    // cycle the finish queue lets its head go. Records stay in order.
    expect_clear();
    first = records.size();
    for (int gap = 8; gap < 60; gap++) begin
      longint start;
      build_pulse(10, 8'hB0, 8'hC4, 2, 4, gap);
      send_pulse(1'b0, 30, start);
      build_pulse(1, 8'hB8, 8'hB8, 0, 0, 0);
      send_pulse(1'b0, gap, start);
    end
    push_idle(60);
    wait_fed();
    wait_records(first, 104, 20.0, "close as the head finishes");
    compare_records("close as the head finishes", first);

    // DISABLE WHILE A RECORD IS SENT
    // The record in progress completes, the rest wait. The port may already
    // have read the next record from the ring, and that one no longer counts
    // in RING, so RING and the records out may add up to one short.
    expect_clear();
    first = records.size();
    short_pulse_train(60, 6);
    push_idle(10);
    wait_fed();
    set_rec_enable(1'b0);
    wait_clk(40);
    spi_read(REG_RING, value);
    gated = records.size() - first;
    if (value == 0 || value + gated > 60 || value + gated < 59)
      fail($sformatf("RING %0d with %0d of 60 records out", value, gated));
    wait_clk(200);
    if (records.size() - first != gated)
      fail("a record started with rec_enable 0");
    set_rec_enable(1'b1);
    wait_records(first, 60, 20.0, "disable mid-record");
    compare_records("disable mid-record", first);

    // RING FULL
    // 515 records with the port disabled: 512 wait, the last three are
    // dropped and counted.
    set_rec_enable(1'b0);
    expect_clear();
    first = records.size();
    short_pulse_train(515, 12);
    push_idle(60);
    wait_fed();
    wait_clk(100);
    expect_reg(REG_RING, 32'd512, "RING when full");
    expect_reg(REG_DROPS, 32'h0003_0000, "DROPS with the ring full");
    expect_reg(REG_PULSES, 32'(20 + 40 + 104 + 60 + 515), "PULSES with the ring full");
    exp_rec_count = 512;
    set_rec_enable(1'b1);
    wait_records(first, 512, 100.0, "full ring");
    compare_records("full ring", first);
    check_error_flag(1'b1, "ring full");
    gate_check_drain("recport");
  endtask

  // ==========================================================================
  // TEST: STATUS OUTPUTS
  // ==========================================================================
  task automatic test_status();
    logic [31:0] value;
    longint      start;
    int          first;
    int          done_before;

    set_config(32'h0000_4080, 32'h0000_0000);

    // TWO FINISHES IN ONE STRETCH
    // The second finish comes while sts_done is high and is shown after it
    expect_clear();
    first  = records.size();
    done_before = done_rises;
    build_pulse(1, 8'hC0, 8'hC0, 0, 0, 0);
    send_pulse(1'b0, 20, start);
    send_pulse(1'b0, 0, start);
    push_idle(80);
    wait_fed();
    wait_records(first, 2, 10.0, "two finishes");
    wait_clk(30);
    check_equal("sts_done pulses for two close finishes", done_rises - done_before, 2);
    compare_records("two finishes", first);

    // DROPPED ECHO
    // A 512-edge pulse holds its set through its replay, the first echo takes
    // the other set and waits behind it, the second echo finds none.
    set_config(32'h0000_4080, 32'h0000_0000);
    expect_clear();
    first        = records.size();
    gates_opened = 0;
    build_pulse(512, 8'h90, 8'hA0, 1, 512, 41);
    send_pulse(1'b0, 20, start);
    build_pulse(1, 8'hB0, 8'hB0, 0, 0, 0);
    send_pulse(1'b0, 3, start);
    push_idle(3);
    for (int k = 0; k < pulse_len; k++)
      push_sample(pulse_edge[k], pulse_fine[k], pulse_env[k]);
    push_idle(200);
    wait_fed();
    wait_records(first, 2, 20.0, "dropped echo");
    wait_clk(50);
    check_equal("gates in the echo train", gates_opened, 3);
    expect_reg(REG_DROPS, 32'h0000_0001, "DROPS after the echo");
    compare_records("dropped echo", first);
    read_status(value);
    if (value[ST_ERR] !== 1'b1 || sts_err !== 1'b1)
      fail("no error flag after a dropped pulse");

    // ERROR STAYS UNTIL CLEARED
    wait_clk(300);
    if (sts_err !== 1'b1)
      fail("sts_err fell without err_clear");
    check_error_flag(1'b1, "dropped echo");

    // A second drop after the clear raises it again
    expect_clear();
    first = records.size();
    build_pulse(512, 8'h90, 8'hA0, 1, 512, 42);
    send_pulse(1'b0, 20, start);
    build_pulse(1, 8'hB0, 8'hB0, 0, 0, 0);
    send_pulse(1'b0, 3, start);
    push_idle(3);
    for (int k = 0; k < pulse_len; k++)
      push_sample(pulse_edge[k], pulse_fine[k], pulse_env[k]);
    push_idle(200);
    wait_fed();
    wait_records(first, 2, 20.0, "second drop");
    expect_reg(REG_DROPS, 32'h0000_0002, "DROPS after the second echo");
    check_error_flag(1'b1, "second drop");

    // CLEAR RIGHT BEFORE A DROP
    // err_clear lands at offsets around the dropped echo, so that sts_err
    // falls and rises again within a few cycles in some passes.
    for (int i = 0; i < 12; i++) begin
      longint echo_index;
      real    echo_time;
      first = records.size();
      build_pulse(512, 8'h90, 8'hA0, 1, 512, 43);
      send_pulse(1'b0, 20, start);
      build_pulse(1, 8'hB0, 8'hB0, 0, 0, 0);
      send_pulse(1'b0, 3, start);
      push_idle(3);
      echo_index = next_sample_index();
      push_sample(1'b0, 0, 8'hB0);
      push_idle(200);
      echo_time = $realtime + real'(echo_index - drive_count + 1) * FE_PERIOD_NS;
      wait_ns(echo_time + 10.0 * i - 30.0 - 96.0 * spi_half_ns - $realtime);
      write_ctrl(CTRL_ERR_CLEAR);
      wait_fed();
      wait_records(first, 2, 20.0, "clear before a drop");
      expect_reg(REG_DROPS, 32'(3 + i), "DROPS in the clear sweep");
      write_ctrl(CTRL_ERR_CLEAR);
      wait_clk(8);
    end
    gate_check_drain("status");
  endtask

  // ==========================================================================
  // TEST: RESETS
  // ==========================================================================
  // Pulses with 60 edges every 100 samples, so a reset meets the gate, the
  // solve, the replay and a record on its way out at different offsets.
  task automatic push_busy_traffic(input int pulses);
    build_pulse(60, 8'hA0, 8'hD0, 1, 1000, 7);
    push_train(pulses, 100);
  endtask

  // rst_n low for low_ns, then at once an SPI frame and a pulse whose first
  // sample is captured on the third fe_clk edge after the release.
  task automatic reset_then_access(input real low_ns, input string what);
    logic [31:0] value;
    longint      start;
    int          first;
    sample_queue.delete();
    receiver_on = 1'b0;
    gate_check_stop();
    rst_n = 1'b0;
    #(low_ns);
    expect_clear();
    first = records.size();
    fork
      begin
        rst_n         = 1'b1;
        reset_seen    = 1'b1;
        receiver_on   = 1'b1;
        mirror_reset();
        gate_check_on = 1'b1;
      end
      begin
        spi_read(REG_ID, value);
        check_equal({what, ": ID in the first frame after rst_n"}, value, CHIP_ID);
      end
      begin
        @(posedge fe_clk);
        push_idle(1);
        build_pulse(6, 8'hC0, 8'hE0 - 8'(first % 16), 3, 1, 2);
        start = next_sample_index();
        for (int k = 0; k < pulse_len; k++)
          push_sample(pulse_edge[k], pulse_fine[k], pulse_env[k]);
        push_idle(1);
        expect_pulse(1'b0, start);
      end
    join
    push_idle(40);
    wait_fed();
    wait_clk(40);
    expect_reg(REG_THRESH, 32'h0000_4080, {what, ": THRESH"});
    expect_reg(REG_SHAPE, 32'h0, {what, ": SHAPE"});
    expect_reg(REG_CTRL, 32'h0, {what, ": CTRL"});
    expect_reg(REG_PULSES, 32'h1, {what, ": PULSES"});
    expect_reg(REG_RING, 32'h1, {what, ": RING"});
    expect_reg(REG_DROPS, 32'h0, {what, ": DROPS"});
    expect_reg(REG_TAGGED, 32'h0, {what, ": TAGGED"});
    read_status(value);
    check_equal({what, ": STATUS"}, value, 32'h0);
    if (records.size() != first)
      fail({what, ": a record left with rec_enable 0"});
    set_rec_enable(1'b1);
    wait_records(first, 1, 10.0, what);
    if (records.size() > first) begin
      compare_records(what, first);
      if (records[first][63:44] > 20'd2)
        fail($sformatf("%s: first pulse after rst_n numbered %0d", what, records[first][63:44]));
    end
    gate_check_drain(what);
  endtask

  // A whole frame with rst_n low for 50 ns after its first `cut` rising edges and spi_cs_n
  // held low. The release comes `lead` ns before a rising edge, or after one where lead is
  // negative. A paused master stops spi_sck low at the cut, otherwise it keeps clocking.
  task automatic spi_frame_rst_n(input bit read, input logic [14:0] addr, input logic [31:0] wdata,
                                 input int cut, input bit paused, input real lead, input string what);
    logic [55:0] out;
    int          total;
    int          first;
    real         period;
    real         fall;
    real         pause;
    total  = read ? 56 : 48;
    out    = read ? {read, addr, 40'h0} : {read, addr, wdata, 8'h0};
    period = 2.0 * spi_half_ns;
    if (paused) begin
      fall  = period * cut + spi_half_ns / 2.0;
      pause = fall + 50.0 + lead - period * cut - spi_half_ns;
      first = lead < 0.0 ? cut + 1 : cut;
    end else begin
      fall  = period * (cut + 1) + spi_half_ns - lead - 50.0;
      pause = 0.0;
      first = lead < 0.0 ? cut + 2 : cut + 1;
    end

    // The bits from the first edge after the release are made a command of their own, so that
    // a bit counter restarted there would act on them: a read of ID in a write's data word or a
    // read's data phase, and a THRESH write in the ignored bits of a read.
    if (first >= 16 && first <= total - 26)
      out[55 - first -: 16] = {1'b1, REG_ID};
    else if (read && first >= 2 && first <= 8)
      out[55 - first -: 48] = {1'b0, REG_THRESH, 32'h0000_1055};

    spi_cs_n = 1'b0;
    fork
      begin
        for (int i = 0; i < total; i++) begin
          spi_sck  = 1'b0;
          spi_mosi = out[55 - i];
          if (paused && i == cut)
            #(pause);
          #(spi_half_ns);
          if (i >= cut && spi_miso !== 1'b0)
            fail($sformatf("%s: spi_miso %b at bit %0d, after rst_n inside the frame", what, spi_miso, i));
          else if (i < cut && !(read && i >= 24) && spi_miso !== 1'b0)
            fail($sformatf("%s: spi_miso %b outside the data phase, bit %0d", what, spi_miso, i));
          spi_sck = 1'b1;
          #(spi_half_ns);
        end
        spi_sck  = 1'b0;
        spi_mosi = 1'b0;
      end
      begin
        wait_ns(fall);
        pulse_rst_n(50.0);
        wait_ns(spi_half_ns);
      end
    join
    spi_cs_n = 1'b1;
    #(spi_cs_high_ns);
  endtask

  task automatic test_resets();
    logic [31:0] value;
    longint      start;
    int          first;
    int          cuts [0:7];
    real         leads [0:2];

    // RST_N IN MID-TRAFFIC
    // Minimum length 50 ns, asserted at offsets that walk through the life
    // of a pulse and across the clk and fe_clk phases.
    for (int i = 0; i < 10; i++) begin
      string what;
      what = $sformatf("rst_n in traffic %0d", i);
      set_config(32'h0000_4080, 32'h0000_0F13);
      start_run(32'h0);
      push_busy_traffic(4);
      wait_ns(1000.0 + 97.3 * i + 0.61 * i);
      soft_window = 1'b1;
      reset_then_access(50.0, what);
      soft_window = 1'b0;
      if (i % 3 == 0) begin
        gate_check_start();
        one_pulse_run({what, ": next run"}, 8'hD0 + 8'(i));
      end
    end

    // RST_N ACROSS AN SPI WRITE
    // The 48th rising edge hands the word to clk. rst_n falls from 0 to 45 ns
    // after it and the write must leave no trace.
    for (int i = 0; i < 16; i++) begin
      string what;
      what = $sformatf("rst_n across a write %0d", i);
      fork
        spi_write(REG_THRESH, 32'h0000_2000 + 32'(i));
        begin
          wait_ns(47.0 * 2.0 * spi_half_ns + spi_half_ns + 3.0 * i);
          receiver_on = 1'b0;
          pulse_rst_n(50.0);
          receiver_on = 1'b1;
        end
      join
      expect_reg(REG_THRESH, 32'h0000_4080, {what, ": THRESH"});
      expect_reg(REG_CTRL, 32'h0, {what, ": CTRL"});
    end

    // RST_N RELEASED INSIDE A FRAME
    // The master keeps spi_cs_n low and clocks the rest of the frame after the release. The
    // frame-void flop must drop those bits, and the first frame after spi_cs_n rises must work.
    cuts  = '{3, 16, 20, 40, 47, 3, 20, 28};   // five in a THRESH write, three in an ID read
    leads = '{0.5, -0.5, 20.3};
    foreach (cuts[c])
      for (int paused = 0; paused < 2; paused++)
        foreach (leads[p]) begin
          string       what;
          bit          read;
          logic [31:0] shape;
          read  = c >= 5;
          shape = 32'h0000_0A50 + 32'(6 * c + 3 * paused + p);
          what  = $sformatf("%s cut after %0d bits, spi_sck %s, lead %0.1f ns", read ? "read" : "write",
                            cuts[c], paused ? "paused" : "running", leads[p]);
          spi_frame_rst_n(read, read ? REG_ID : REG_THRESH, 32'h0000_1055, cuts[c], paused, leads[p], what);
          spi_write(REG_SHAPE, shape);
          expect_reg(REG_SHAPE, shape, {what, ": SHAPE in the next frame"});
          expect_reg(REG_THRESH, 32'h0000_4080, {what, ": THRESH"});
          expect_reg(REG_CTRL, 32'h0, {what, ": CTRL"});
        end
    spi_write(REG_SHAPE, 32'h0);
    set_rec_enable(1'b1);
    gate_check_start();

    // SOFT RESET IN MID-TRAFFIC
    // The soft reset lands at offsets through a pulse's life. Even passes
    // read the abort first, odd passes start the next run in the frame right
    // after the release.
    for (int i = 0; i < 8; i++) begin
      string what;
      what = $sformatf("soft reset in traffic %0d", i);
      set_config(32'h0000_4080, 32'h0000_0F13);
      start_run(32'h0);
      push_busy_traffic(6);
      spi_write(REG_RUN_PULSES, 32'h1);
      wait_ns(131.7 * i);
      soft_window = 1'b1;
      gate_check_stop();
      write_ctrl(CTRL_SOFT);
      sample_queue.delete();
      write_ctrl(32'h0);
      if (i % 2 == 0) begin
        read_status(value);
        check_equal({what, ": STATUS"}, value[3:0], 4'h8);
        start_run(32'h1);
      end else begin
        write_ctrl(CTRL_START);
        read_status(value);
        check_equal({what, ": STATUS after the start"}, value[0], 1'b1);
        wait_status(32'h3, 32'h1, 20.0, what);
      end
      wait_clk(8);
      soft_window = 1'b0;
      expect_reg(REG_PULSES, 32'h0, {what, ": PULSES"});
      expect_reg(REG_DROPS, 32'h0, {what, ": DROPS"});
      expect_reg(REG_RING, 32'h0, {what, ": RING"});
      expect_reg(REG_TAGGED, 32'h0, {what, ": TAGGED"});
      check_config_regs(32'h0000_4080, 32'h0000_0F13, what);
      expect_reg(REG_RUN_PULSES, 32'h1, {what, ": RUN_PULSES"});
      if (sts_err !== 1'b0)
        fail({what, ": sts_err after soft reset"});
      gate_check_start();
      expect_clear();
      first = records.size();
      build_pulse(20, 8'hA4, 8'hC4 + 8'(i), 1, 1000, 50 + i);
      send_pulse(1'b1, 10, start);
      push_idle(40);
      wait_fed();
      wait_run_end(20.0, what);
      wait_records(first, 1, 20.0, what);
      expect_compose();
      compare_records(what, first);
      compare_banks(what);
    end

    // SPI_CS_N IN MID-TRAFFIC
    // Frames cut after every bit count do nothing, and the frame 40 ns later
    // works. Records keep streaming meanwhile.
    set_config(32'h0000_4080, 32'h0000_0000);
    expect_clear();
    first = records.size();
    short_pulse_train(150, 20);
    push_idle(20);
    spi_write(REG_THRESH, 32'h0000_4080);
    for (int bits = 1; bits < 48; bits++) begin
      logic [31:0] unused;
      spi_frame(1'b0, REG_THRESH, 32'h0000_7F01 + 32'(bits), unused, bits);
      expect_reg(REG_THRESH, 32'h0000_4080, $sformatf("THRESH after a write cut at bit %0d", bits));
    end
    for (int bits = 1; bits < 56; bits += 6) begin
      spi_frame(1'b1, REG_THRESH, 32'h0, value, bits);
      expect_reg(REG_ID, CHIP_ID, $sformatf("ID after a read cut at bit %0d", bits));
    end
    // Earliest spi_cs_n rise at shifting phases against clk
    for (int i = 0; i < 10; i++) begin
      #(0.83 * i);
      spi_write(REG_THRESH, 32'h0000_4080 + 32'(i << 16));
      expect_reg(REG_THRESH, 32'h0000_4080, "THRESH after a write of its unused bits");
      spi_write(REG_SHAPE, 32'(i));
      expect_reg(REG_SHAPE, 32'(i), "SHAPE written at the earliest spi_cs_n rise");
    end
    spi_write(REG_SHAPE, 32'h0);
    wait_fed();
    wait_records(first, 150, 20.0, "records across spi_cs_n");
    compare_records("records across spi_cs_n", first);
    expect_reg(REG_RING, 32'h0, "RING after the cut frames");

    // RESETS TOGETHER
    // rst_n with soft reset held: rst_n clears CTRL, so the chip comes up free
    set_config(32'h0000_4080, 32'h0000_0000);
    write_ctrl(CTRL_SOFT);
    push_busy_traffic(2);
    wait_ns(700.0);
    soft_window = 1'b1;
    reset_then_access(50.0, "rst_n with soft reset");
    soft_window = 1'b0;
    gate_check_start();
    one_pulse_run("run after rst_n with soft reset", 8'hC7);

    // rst_n while a frame is cut: spi_cs_n and rst_n together
    fork
      begin
        logic [31:0] unused;
        spi_frame(1'b0, REG_THRESH, 32'h0000_1111, unused, 30);
      end
      begin
        wait_ns(29.0 * 2.0 * spi_half_ns + 5.0);
        receiver_on = 1'b0;
        pulse_rst_n(50.0);
        receiver_on = 1'b1;
      end
    join
    expect_reg(REG_THRESH, 32'h0000_4080, "THRESH after rst_n and spi_cs_n");
    set_rec_enable(1'b1);

    // soft reset while a frame is cut
    set_config(32'h0000_4080, 32'h0000_0000);
    write_ctrl(CTRL_SOFT);
    spi_frame(1'b0, REG_SHAPE, 32'h0000_0F55, value, 47);
    write_ctrl(32'h0);
    expect_reg(REG_SHAPE, 32'h0, "SHAPE after a cut frame in soft reset");

    // all three at once
    write_ctrl(CTRL_SOFT);
    fork
      begin
        logic [31:0] unused;
        spi_frame(1'b0, REG_SHAPE, 32'h0000_0F55, unused, 40);
      end
      begin
        wait_ns(39.0 * 2.0 * spi_half_ns + 10.0);
        reset_then_access(50.0, "all resets");
      end
    join
    gate_check_start();
    one_pulse_run("run after all resets", 8'hF1);

    // A reference case after all the resets
    run_case("basic");
  endtask

  // ==========================================================================
  // TEST: FINISH LATENCY
  // ==========================================================================
  // Pulses of 0, 1, 2, 3 and 64 edges at one corner of W, H and the bin width,
  // each W samples long or as long as its edges need, and far enough apart
  // that every one is isolated.
  task automatic finish_corner(input int width, input int pretrig, input int binw, input bit is_tagged,
                               input int seed);
    int edge_counts [0:4];
    int gap;
    edge_counts = '{0, 1, 2, 3, 64};
    set_config(32'h0000_4080, 32'(((binw - 1) << 8) | (pretrig << 4) | (width - 1)));
    $display("finish: W %0d H %0d bin width %0d, %s pulses", width, pretrig, binw, is_tagged ? "tagged" : "untagged");
    gap = 30;
    foreach (edge_counts[i]) begin
      int     length;
      longint start;
      length = (edge_counts[i] > width) ? edge_counts[i] : width;
      build_pulse(length, 8'hC0, 8'hC0 + 8'(9 * i), (edge_counts[i] == 0) ? 0 : length / edge_counts[i],
                  edge_counts[i], seed + i);
      send_pulse(is_tagged, gap, start);
      gap = edge_counts[i] + 60;
    end
    push_idle(gap);
    wait_fed();
  endtask

  // QUEUED PULSES
  // A tagged pulse of `length` samples with `edges` edges spread over it
  task automatic queued_pulse(input int length, input int edges, input int gap, input int lead, input int seed,
                              output longint start);
    build_pulse(length, 8'hC0, 8'hC8 + 8'(seed % 32), (edges == 0) ? 0 : length / edges, edges, seed);
    send_pulse(1'b1, gap, start, lead);
  endtask

  // A second pulse opens its candidate on the sample after the first one's
  // close, so its pre-trigger holds that one sample and it waits in the
  // finish queue behind the first
  task automatic queued_pair(input logic [31:0] shape, input int first_length, input int first_edges,
                             input int second_length, input int second_edges, input int seed);
    longint start;
    set_config(32'h0000_4080, shape);
    $display("finish: W %0d H %0d bin width %0d, %0d samples with %0d edges, then %0d samples with %0d edges",
             cfg_width, cfg_pretrig, cfg_binw, first_length, first_edges, second_length, second_edges);
    queued_pulse(first_length, first_edges, 20, -1, seed, start);
    queued_pulse(second_length, second_edges, 0, 1, seed + 1, start);
    push_idle(40);
    wait_fed();
  endtask

  task automatic test_finish();
    longint start;
    longint second_start;
    int     first;
    int     judged_before;
    int     queued_before;
    int     corners;
    logic [31:0] drops_before;
    logic [31:0] value;

    finish_verbose = 1'b1;
    judged_before  = finish_judged;
    corners        = 0;

    // TAGGED IN A RUN
    expect_clear();
    first = records.size();
    start_run(32'd41);
    for (int width = 1; width <= 16; width += 15)
      for (int pretrig = 0; pretrig <= 15; pretrig += 15)
        for (int binw = 1; binw <= 16; binw += 15) begin
          finish_corner(width, pretrig, binw, 1'b1, 10 * corners);
          corners++;
        end

    // One pulse of 512 edges, whose replay sets its finish
    set_config(32'h0000_4080, 32'h0000_0FFF);
    $display("finish: W 16 H 15 bin width 16, tagged pulse of 512 edges");
    build_pulse(512, 8'hB0, 8'hF0, 1, 512, 99);
    send_pulse(1'b1, 30, start);
    push_idle(700);
    wait_fed();
    wait_run_end(20.0, "finish run");
    wait_records(first, 41, 20.0, "finish run");
    expect_reg(REG_TAGGED, 32'h0029_0029, "finish run TAGGED");
    expect_compose();
    compare_records("finish run", first);
    compare_banks("finish run");

    // UNTAGGED
    // The banks keep what the run left
    exp_rec_count = 0;
    first = records.size();
    for (int width = 1; width <= 16; width += 15)
      for (int pretrig = 0; pretrig <= 15; pretrig += 15)
        for (int binw = 1; binw <= 16; binw += 15) begin
          finish_corner(width, pretrig, binw, 1'b0, 10 * corners);
          corners++;
        end
    wait_records(first, 40, 20.0, "untagged finish pulses");
    compare_records("untagged finish pulses", first);
    compare_banks("untagged finish pulses");
    gate_check_drain("finish");

    if (finish_judged - judged_before != 81)
      fail($sformatf("%0d of the 81 finish pulses judged against N + 40", finish_judged - judged_before));

    // QUEUED IN A RUN
    // Eight isolated pulses, each followed one sample after its close by a
    // queued pulse or a candidate
    expect_clear();
    first         = records.size();
    judged_before = finish_judged;
    queued_before = queued_judged;
    spi_read(REG_DROPS, drops_before);
    start_run(32'd15);
    queued_pair(32'h0000_00FF, 16, 0, 16, 2, 200);
    queued_pair(32'h0000_00FF, 16, 0, 16, 3, 210);
    queued_pair(32'h0000_00FF, 16, 3, 16, 3, 220);
    queued_pair(32'h0000_0000, 3, 3, 2, 2, 230);
    queued_pair(32'h0000_0FFF, 200, 64, 16, 0, 240);

    // The SHAPE write lands 80 to 100 ns after the first pulse's opening
    // sample is captured, so inside its candidate, and the bench's copy of
    // SHAPE follows before the one-sample second pulse is captured
    set_config(32'h0000_4080, 32'h0000_00FF);
    $display("finish: W 16 H 15 bin width 1, 16 samples with 0 edges, SHAPE set to W 1 while open, then 1 sample");
    push_idle(20);
    wait_fed();
    fork
      spi_write(REG_SHAPE, 32'h0000_00F0);
      begin
        #(95.0 * spi_half_ns - 80.0);
        @(posedge fe_clk);
        #1;
        queued_pulse(16, 0, 0, -1, 250, start);
        build_pulse(1, 8'hC0, 8'hD1, 0, 0, 251);
        second_start = next_sample_index();
        push_sample(pulse_edge[0], pulse_fine[0], pulse_env[0]);
        push_idle(1);
      end
    join
    cfg_width   = 1;
    cfg_pretrig = 15;
    cfg_binw    = 1;
    expect_pulse(1'b1, second_start, 1);
    push_idle(40);
    wait_fed();

    // A candidate on the sample after a 0-edge pulse's close, first one that
    // is discarded, then one that becomes a pulse. A third candidate after
    // that finds both sets busy, since the first pulse keeps its set until
    // its live stream has written the banks, and is dropped.
    set_config(32'h0000_4080, 32'h0000_00FF);
    $display("finish: W 16 H 15 bin width 1, 0-edge pulse and a discarded candidate on the next sample");
    queued_pulse(16, 0, 20, -1, 260, start);
    repeat (8)
      push_sample(1'b1, 100, 8'hC0);
    push_idle(40);
    wait_fed();
    set_config(32'h0000_4080, 32'h0000_00FF);
    $display("finish: W 16 H 15 bin width 1, 0-edge pulse, a 1-edge pulse on the next sample and a dropped third");
    queued_pulse(16, 0, 20, -1, 270, start);
    queued_pulse(16, 1, 0, 1, 271, start);
    build_pulse(16, 8'hC0, 8'hE0, 8, 2, 272);
    for (int k = 0; k < pulse_len; k++)
      push_sample(pulse_edge[k], pulse_fine[k], pulse_env[k]);
    push_idle(300);
    wait_fed();

    wait_run_end(20.0, "queued run");
    wait_records(first, 15, 20.0, "queued run");
    expect_reg(REG_TAGGED, 32'h000F_000F, "queued run TAGGED");
    spi_read(REG_DROPS, value);
    check_equal("queued run DROPS[15:0] increase", value[15:0] - drops_before[15:0], 1);
    check_error_flag(1'b1, "queued run");
    expect_compose();
    compare_records("queued run", first);
    compare_banks("queued run");
    gate_check_drain("queued run");
    track_check_done("queued run");

    if (finish_judged - judged_before != 8)
      fail($sformatf("%0d of the 8 isolated pulses of the queued run judged against N + 40",
                     finish_judged - judged_before));
    if (queued_judged - queued_before != 7)
      fail($sformatf("%0d of the 7 queued pulses judged against N + 40 from the sts_done rise ahead",
                     queued_judged - queued_before));
  endtask

  // ==========================================================================
  // TEST: MEMORY BIST
  // ==========================================================================
  // In test mode the front end runs on clk and fe_clk is parked, so samples
  // change once per clk cycle. A burst of `high` samples above thr_high
  // (reset thresholds, width 1) must raise gate_out for exactly `high` clk
  // cycles. Its edges keep the functional SRAM ports busy while the BIST runs.
  task automatic test_mode_gate(input int high);
    int rise_at;
    int fall_at;
    rise_at = -1;
    fall_at = -1;
    for (int cycle = 0; cycle < high + 40; cycle++) begin
      @(posedge clk);
      if (gate_out === 1'b1 && rise_at < 0)
        rise_at = cycle;
      if (gate_out !== 1'b1 && rise_at >= 0 && fall_at < 0)
        fall_at = cycle;
      test_mode_sample(cycle < high, cycle);
    end
    if (rise_at < 2 || rise_at > GATE_LIMIT_CYCLES + 1)
      fail($sformatf("test mode: gate_out rose %0d clk cycles after the first sample was driven", rise_at));
    else if (fall_at - rise_at != high)
      fail($sformatf("test mode: gate_out high for %0d cycles for %0d samples", fall_at - rise_at, high));
  endtask

  // One sample on the fe pads, driven after a clk edge in test mode
  task automatic test_mode_sample(input bit high, input int index);
    #(FE_DELAY_NS);
    fe_env  = high ? 8'hC0 : 8'h00;
    fe_edge = high && (index % 2 == 0);
    fe_time = 12'(index * 211);
  endtask

  // BIST mode, rst_n released at several phases against clk. The pass run
  // expects sts_err low throughout, the fault run expects it to rise. The
  // SRAM models check that MEN and BIST_MEN are low around every BIST_EN
  // change, which the bench makes in mid-pulse, in mid-BIST and on the way
  // back to func mode.
  task automatic test_bist(input bit planted);
    real phases [0:3];
    int  cut_cycles [0:3];
    int  stop_cycles [0:3];
    real stop_phases [0:3];
    phases      = '{0.4, 2.3, 4.6, 7.1};
    cut_cycles  = '{0, 5, 2000, 5133};
    stop_cycles = '{4, 1777, 5133, 7001};
    stop_phases = '{1.3, 6.2, 3.7, 0.9};
    receiver_on = 1'b0;
    gate_check_stop();

    // INTO BIST MODE IN MID-PULSE
    // The tester enters bist mode while a pulse is being stored. Its edge
    // writes go on, and the functional enables must already be held off when
    // BIST_EN rises a few cycles later.
    #(100.0);
    pulse_rst_n(100.0);
    wait_clk(4);
    build_pulse(400, 8'hB0, 8'hC8, 1, 512, 81);
    push_idle(10);
    for (int k = 0; k < pulse_len; k++)
      push_sample(pulse_edge[k], pulse_fine[k], pulse_env[k]);
    wait_clk(100);
    reset_seen    = 1'b0;
    fe_clk_parked = 1'b1;
    test_mode     = 1'b1;
    sample_queue.delete();
    for (int cycle = 0; cycle < 48; cycle++) begin
      @(posedge clk);
      test_mode_sample(cycle < 40, cycle);
    end

    // That BIST runs to its end before the first rst_n below
    repeat (20000) begin
      if (sts_done === 1'b1)
        break;
      @(posedge clk);
    end
    if (sts_done !== 1'b1)
      fail("BIST entered in mid-pulse never finished");

    // RST_N IN MID-BIST
    // rst_n falls between two clk edges in the start-up, in March C- of each group and in the
    // power-of-two pass of the first. The SRAM models check that every BIST port stops at
    // once, with no operation on the next edge, and the run after the last release must pass.
    foreach (stop_cycles[s]) begin
      rst_n = 1'b0;
      wait_clk(6);
      @(posedge clk);
      #(phases[s]);
      rst_n = 1'b1;
      wait_clk(stop_cycles[s]);
      #(stop_phases[s]);
      if (sts_done !== 1'b0)
        fail($sformatf("BIST done %0d cycles after the release", stop_cycles[s]));
      rst_n = 1'b0;
      #(1.0);
      if (sts_done !== 1'b0 || sts_err !== 1'b0)
        fail($sformatf("BIST: sts_done %b sts_err %b 1 ns after rst_n fell", sts_done, sts_err));
    end

    scan_en = 1'b0;
    for (int p = 0; p < (planted ? 1 : 4); p++) begin
      bit  err_seen;
      real deadline;
      real released;

      // A BIST cut short by a return to func mode, in its start-up, its
      // March C- and its power-of-two pass, must leave no trace in the one
      // after rst_n. Shift mode would scramble the netlist's flops instead.
      if (cut_cycles[p] != 0) begin
        rst_n = 1'b0;
        wait_clk(6);
        @(posedge clk);
        #(phases[p]);
        rst_n = 1'b1;
        wait_clk(cut_cycles[p]);
        reset_seen = 1'b0;
        test_mode  = 1'b0;
        wait_clk(8);
        test_mode  = 1'b1;
      end

      rst_n = 1'b0;
      wait_clk(6);
      reset_seen = 1'b1;
      if (sts_done !== 1'b0 || sts_err !== 1'b0)
        fail($sformatf("BIST: sts_done %b sts_err %b in reset", sts_done, sts_err));
      @(posedge clk);
      #(phases[p]);
      rst_n    = 1'b1;
      released = $realtime;
      err_seen = 1'b0;
      if (p == 0) begin
        wait_clk(200);
        test_mode_gate(37);
      end
      deadline    = $realtime + 4.0e6;
      while (sts_done !== 1'b1 && $realtime < deadline) begin
        @(posedge clk);
        if (sts_err !== 1'b0)
          err_seen = 1'b1;
        if (rec_valid !== 1'b0)
          fail("rec_valid high in test mode");
      end
      if (sts_done !== 1'b1)
        fail($sformatf("BIST never finished (release %0.1f ns after clk)", phases[p]));
      else
        $display("BIST length: %0d clk cycles from the rst_n release to sts_done (release %0.1f ns after clk)",
                 $rtoi(($realtime - released) / period_ns), phases[p]);
      wait_clk(20);
      if (sts_err !== 1'b0)
        err_seen = 1'b1;
      if (sts_done !== 1'b1)
        fail("BIST done did not stay high");
      if (planted && !err_seen)
        fail("BIST passed with a stuck-at cell planted");
      if (!planted && err_seen)
        fail($sformatf("BIST failed (release %0.1f ns after clk)", phases[p]));
    end

    // BACK TO FUNC MODE
    // Leaving test mode drops every BIST_EN while the functional enables are
    // open again. Outputs after a mode change without rst_n are not judged.
    reset_seen = 1'b0;
    wait_clk(20);
    test_mode = 1'b0;
    wait_clk(20);
  endtask

  // ==========================================================================
  // MAIN
  // ==========================================================================
  task automatic finish_bench();
    wait_clk(10);
    track_check_done("end of run");
    report_finish();
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("%0d errors", errors);
      $display("BENCH FAIL");
      $error("bench found %0d errors", errors);
    end
    $finish;
  endtask

  initial begin
    #1;
    case (test_name)
      "workload": begin
        chip_start();
        run_case("workload", 1'b1);
      end
      "detect": begin
        chip_start();
        run_case("basic");
        run_case("spikes");
        run_case("pretrig");
        if ($test$plusargs("finish"))
          test_finish();
      end
      "binw": begin
        chip_start();
        run_case("binw2");
        run_case("binw4");
        run_case("binw8");
        run_case("binw16");
      end
      "short": begin
        chip_start();
        run_case("short1");
        run_case("short2");
        run_case("short3");
        run_case("short4");
        run_case("edges");
      end
      "full": begin
        chip_start();
        run_case("full");
      end
      "resets": begin
        chip_start();
        test_resets();
      end
      "spi": test_spi();
      "runctl": begin
        chip_start();
        test_runctl();
      end
      "recport": begin
        chip_start();
        test_recport();
      end
      "status": begin
        chip_start();
        test_status();
      end
      "finish": begin
        chip_start();
        test_finish();
      end
      "bist":       test_bist(1'b0);
      "bist_fault": begin
        string memory;
        if (!$value$plusargs("fault=%s", memory))
          fail("bist_fault needs +fault=NAME of an SRAM instance");
        test_bist(1'b1);
      end
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    finish_bench();
  end

endmodule
