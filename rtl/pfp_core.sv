// Measurement core: front end, detector, fit, profile banks, records, SPI registers and BIST.
module pfp_core (
  input  logic        clk,
  input  logic        fe_clk,
  input  logic        spi_sck,
  input  logic        rst_n,
  input  logic        test_mode,
  input  logic        scan_en,
  input  logic        fe_edge,
  input  logic [7:0]  fe_env,
  input  logic [11:0] fe_time,
  input  logic        spi_cs_n,
  input  logic        spi_mosi,
  output logic        spi_miso,
  output logic        gate_out,
  output logic        sts_done,
  output logic        sts_err,
  output logic        rec_clk,
  output logic        rec_valid,
  output logic [7:0]  rec_data
);

  // CLOCKS AND RESETS
  logic fe_clk_core;
  logic spi_sck_core;
  logic rst_core_n;
  logic rst_dp_n;
  logic rst_fe_n;
  logic rst_spi_n;
  logic soft_reset;

  clock_reset u_clock_reset (
    .clk         (clk),
    .fe_clk_in   (fe_clk),
    .spi_sck_in  (spi_sck),
    .rst_n       (rst_n),
    .test_mode   (test_mode),
    .soft_reset  (soft_reset),
    .fe_clk_out  (fe_clk_core),
    .spi_sck_out (spi_sck_core),
    .rst_core_n  (rst_core_n),
    .rst_dp_n    (rst_dp_n),
    .rst_fe_n    (rst_fe_n),
    .rst_spi_n   (rst_spi_n)
  );

  // SPI AND REGISTERS
  logic        cmd_req;
  logic        cmd_write;
  logic [14:0] cmd_addr;
  logic [15:0] cmd_wdata;
  logic        cmd_ack;
  logic [31:0] cmd_rdata;
  logic [7:0]  cfg_thr_high;
  logic [7:0]  cfg_thr_low;
  logic [3:0]  cfg_width_m1;
  logic [3:0]  cfg_pretrig;
  logic [3:0]  cfg_binw_m1;
  logic        cfg_rec_enable;
  logic        tag_enable;
  logic        clear_active;
  logic [8:0]  clear_addr;
  logic        bank_rd_req;
  logic [2:0]  bank_rd_sel;
  logic [8:0]  bank_rd_addr;
  logic [31:0] bank_rd_data;
  logic        bank_rd_valid;
  logic        err_flag;
  logic        tag_take;
  logic        tagged_finish;
  logic        pulse_finish;
  logic        pulse_drop;
  logic        ring_drop;
  logic [9:0]  ring_level;

  spi_target u_spi_target (
    .spi_sck   (spi_sck_core),
    .rst_n     (rst_spi_n),
    .test_mode (test_mode),
    .spi_cs_n  (spi_cs_n),
    .spi_mosi  (spi_mosi),
    .spi_miso  (spi_miso),
    .cmd_req   (cmd_req),
    .cmd_write (cmd_write),
    .cmd_addr  (cmd_addr),
    .cmd_wdata (cmd_wdata),
    .cmd_ack   (cmd_ack),
    .cmd_rdata (cmd_rdata)
  );

  reg_file u_reg_file (
    .clk            (clk),
    .rst_n          (rst_core_n),
    .cmd_req        (cmd_req),
    .cmd_write      (cmd_write),
    .cmd_addr       (cmd_addr),
    .cmd_wdata      (cmd_wdata),
    .cmd_ack        (cmd_ack),
    .cmd_rdata      (cmd_rdata),
    .cfg_thr_high   (cfg_thr_high),
    .cfg_thr_low    (cfg_thr_low),
    .cfg_width_m1   (cfg_width_m1),
    .cfg_pretrig    (cfg_pretrig),
    .cfg_binw_m1    (cfg_binw_m1),
    .cfg_rec_enable (cfg_rec_enable),
    .soft_reset     (soft_reset),
    .tag_enable     (tag_enable),
    .clear_active   (clear_active),
    .clear_addr     (clear_addr),
    .bank_rd_req    (bank_rd_req),
    .bank_rd_sel    (bank_rd_sel),
    .bank_rd_addr   (bank_rd_addr),
    .err_flag       (err_flag),
    .tag_take       (tag_take),
    .tagged_finish  (tagged_finish),
    .pulse_finish   (pulse_finish),
    .pulse_drop     (pulse_drop),
    .ring_drop      (ring_drop),
    .ring_level     (ring_level),
    .bank_rd_data   (bank_rd_data),
    .bank_rd_valid  (bank_rd_valid)
  );

  // STATUS AND BIST
  logic bist_done;
  logic bist_fail;

  status_out u_status_out (
    .clk          (clk),
    .rst_n        (rst_core_n),
    .test_mode    (test_mode),
    .pulse_finish (pulse_finish),
    .err_flag     (err_flag),
    .bist_done    (bist_done),
    .bist_fail    (bist_fail),
    .sts_done     (sts_done),
    .sts_err      (sts_err)
  );

  logic        edge0_bist_en;
  logic        edge0_bist_men;
  logic        edge0_bist_wen;
  logic        edge0_bist_ren;
  logic [8:0]  edge0_bist_addr;
  logic [31:0] edge0_bist_din;
  logic [31:0] edge0_dout_q;
  logic        edge1_bist_en;
  logic        edge1_bist_men;
  logic        edge1_bist_wen;
  logic        edge1_bist_ren;
  logic [8:0]  edge1_bist_addr;
  logic [31:0] edge1_bist_din;
  logic [31:0] edge1_dout_q;
  logic        ring_bist_en;
  logic        ring_bist_men;
  logic        ring_bist_wen;
  logic        ring_bist_ren;
  logic [8:0]  ring_bist_addr;
  logic [63:0] ring_bist_din;
  logic [63:0] ring_dout_q;
  logic        env_sum_a_bist_en;
  logic        env_sum_a_bist_men;
  logic        env_sum_a_bist_wen;
  logic        env_sum_a_bist_ren;
  logic [8:0]  env_sum_a_bist_addr;
  logic [31:0] env_sum_a_bist_din;
  logic [31:0] env_sum_a_dout_q;
  logic        env_sq_a_bist_en;
  logic        env_sq_a_bist_men;
  logic        env_sq_a_bist_wen;
  logic        env_sq_a_bist_ren;
  logic [8:0]  env_sq_a_bist_addr;
  logic [31:0] env_sq_a_bist_din;
  logic [31:0] env_sq_a_dout_q;
  logic        count_a_bist_en;
  logic        count_a_bist_men;
  logic        count_a_bist_wen;
  logic        count_a_bist_ren;
  logic [8:0]  count_a_bist_addr;
  logic [31:0] count_a_bist_din;
  logic [31:0] count_a_dout_q;
  logic        res_sum_a_bist_en;
  logic        res_sum_a_bist_men;
  logic        res_sum_a_bist_wen;
  logic        res_sum_a_bist_ren;
  logic [8:0]  res_sum_a_bist_addr;
  logic [31:0] res_sum_a_bist_din;
  logic [31:0] res_sum_a_dout_q;
  logic        res_sq_a_bist_en;
  logic        res_sq_a_bist_men;
  logic        res_sq_a_bist_wen;
  logic        res_sq_a_bist_ren;
  logic [8:0]  res_sq_a_bist_addr;
  logic [31:0] res_sq_a_bist_din;
  logic [31:0] res_sq_a_dout_q;
  logic        env_sum_b_bist_en;
  logic        env_sum_b_bist_men;
  logic        env_sum_b_bist_wen;
  logic        env_sum_b_bist_ren;
  logic [8:0]  env_sum_b_bist_addr;
  logic [31:0] env_sum_b_bist_din;
  logic [31:0] env_sum_b_dout_q;
  logic        env_sq_b_bist_en;
  logic        env_sq_b_bist_men;
  logic        env_sq_b_bist_wen;
  logic        env_sq_b_bist_ren;
  logic [8:0]  env_sq_b_bist_addr;
  logic [31:0] env_sq_b_bist_din;
  logic [31:0] env_sq_b_dout_q;
  logic        count_b_bist_en;
  logic        count_b_bist_men;
  logic        count_b_bist_wen;
  logic        count_b_bist_ren;
  logic [8:0]  count_b_bist_addr;
  logic [31:0] count_b_bist_din;
  logic [31:0] count_b_dout_q;
  logic        res_sum_b_bist_en;
  logic        res_sum_b_bist_men;
  logic        res_sum_b_bist_wen;
  logic        res_sum_b_bist_ren;
  logic [8:0]  res_sum_b_bist_addr;
  logic [31:0] res_sum_b_bist_din;
  logic [31:0] res_sum_b_dout_q;
  logic        res_sq_b_bist_en;
  logic        res_sq_b_bist_men;
  logic        res_sq_b_bist_wen;
  logic        res_sq_b_bist_ren;
  logic [8:0]  res_sq_b_bist_addr;
  logic [31:0] res_sq_b_bist_din;
  logic [31:0] res_sq_b_dout_q;

  mbist u_mbist (
    .clk               (clk),
    .rst_n             (rst_n),
    .test_mode         (test_mode),
    .scan_en           (scan_en),
    .bist_done         (bist_done),
    .bist_fail         (bist_fail),
    .edge0_bist_en     (edge0_bist_en),
    .edge0_men         (edge0_bist_men),
    .edge0_wen         (edge0_bist_wen),
    .edge0_ren         (edge0_bist_ren),
    .edge0_addr        (edge0_bist_addr),
    .edge0_din         (edge0_bist_din),
    .edge0_dout        (edge0_dout_q),
    .edge1_bist_en     (edge1_bist_en),
    .edge1_men         (edge1_bist_men),
    .edge1_wen         (edge1_bist_wen),
    .edge1_ren         (edge1_bist_ren),
    .edge1_addr        (edge1_bist_addr),
    .edge1_din         (edge1_bist_din),
    .edge1_dout        (edge1_dout_q),
    .ring_bist_en      (ring_bist_en),
    .ring_men          (ring_bist_men),
    .ring_wen          (ring_bist_wen),
    .ring_ren          (ring_bist_ren),
    .ring_addr         (ring_bist_addr),
    .ring_din          (ring_bist_din),
    .ring_dout         (ring_dout_q),
    .env_sum_a_bist_en (env_sum_a_bist_en),
    .env_sum_a_men     (env_sum_a_bist_men),
    .env_sum_a_wen     (env_sum_a_bist_wen),
    .env_sum_a_ren     (env_sum_a_bist_ren),
    .env_sum_a_addr    (env_sum_a_bist_addr),
    .env_sum_a_din     (env_sum_a_bist_din),
    .env_sum_a_dout    (env_sum_a_dout_q),
    .env_sq_a_bist_en  (env_sq_a_bist_en),
    .env_sq_a_men      (env_sq_a_bist_men),
    .env_sq_a_wen      (env_sq_a_bist_wen),
    .env_sq_a_ren      (env_sq_a_bist_ren),
    .env_sq_a_addr     (env_sq_a_bist_addr),
    .env_sq_a_din      (env_sq_a_bist_din),
    .env_sq_a_dout     (env_sq_a_dout_q),
    .count_a_bist_en   (count_a_bist_en),
    .count_a_men       (count_a_bist_men),
    .count_a_wen       (count_a_bist_wen),
    .count_a_ren       (count_a_bist_ren),
    .count_a_addr      (count_a_bist_addr),
    .count_a_din       (count_a_bist_din),
    .count_a_dout      (count_a_dout_q),
    .res_sum_a_bist_en (res_sum_a_bist_en),
    .res_sum_a_men     (res_sum_a_bist_men),
    .res_sum_a_wen     (res_sum_a_bist_wen),
    .res_sum_a_ren     (res_sum_a_bist_ren),
    .res_sum_a_addr    (res_sum_a_bist_addr),
    .res_sum_a_din     (res_sum_a_bist_din),
    .res_sum_a_dout    (res_sum_a_dout_q),
    .res_sq_a_bist_en  (res_sq_a_bist_en),
    .res_sq_a_men      (res_sq_a_bist_men),
    .res_sq_a_wen      (res_sq_a_bist_wen),
    .res_sq_a_ren      (res_sq_a_bist_ren),
    .res_sq_a_addr     (res_sq_a_bist_addr),
    .res_sq_a_din      (res_sq_a_bist_din),
    .res_sq_a_dout     (res_sq_a_dout_q),
    .env_sum_b_bist_en (env_sum_b_bist_en),
    .env_sum_b_men     (env_sum_b_bist_men),
    .env_sum_b_wen     (env_sum_b_bist_wen),
    .env_sum_b_ren     (env_sum_b_bist_ren),
    .env_sum_b_addr    (env_sum_b_bist_addr),
    .env_sum_b_din     (env_sum_b_bist_din),
    .env_sum_b_dout    (env_sum_b_dout_q),
    .env_sq_b_bist_en  (env_sq_b_bist_en),
    .env_sq_b_men      (env_sq_b_bist_men),
    .env_sq_b_wen      (env_sq_b_bist_wen),
    .env_sq_b_ren      (env_sq_b_bist_ren),
    .env_sq_b_addr     (env_sq_b_bist_addr),
    .env_sq_b_din      (env_sq_b_bist_din),
    .env_sq_b_dout     (env_sq_b_dout_q),
    .count_b_bist_en   (count_b_bist_en),
    .count_b_men       (count_b_bist_men),
    .count_b_wen       (count_b_bist_wen),
    .count_b_ren       (count_b_bist_ren),
    .count_b_addr      (count_b_bist_addr),
    .count_b_din       (count_b_bist_din),
    .count_b_dout      (count_b_dout_q),
    .res_sum_b_bist_en (res_sum_b_bist_en),
    .res_sum_b_men     (res_sum_b_bist_men),
    .res_sum_b_wen     (res_sum_b_bist_wen),
    .res_sum_b_ren     (res_sum_b_bist_ren),
    .res_sum_b_addr    (res_sum_b_bist_addr),
    .res_sum_b_din     (res_sum_b_bist_din),
    .res_sum_b_dout    (res_sum_b_dout_q),
    .res_sq_b_bist_en  (res_sq_b_bist_en),
    .res_sq_b_men      (res_sq_b_bist_men),
    .res_sq_b_wen      (res_sq_b_bist_wen),
    .res_sq_b_ren      (res_sq_b_bist_ren),
    .res_sq_b_addr     (res_sq_b_bist_addr),
    .res_sq_b_din      (res_sq_b_bist_din),
    .res_sq_b_dout     (res_sq_b_dout_q)
  );

  // FRONT END
  logic [7:0][20:0] fifo_data;
  logic [3:0]       wr_ptr_gray;
  logic             sample_valid;
  logic             sample_edge;
  logic [11:0]      sample_time;
  logic [7:0]       sample_env;

  fe_capture u_fe_capture (
    .fe_clk      (fe_clk_core),
    .rst_fe_n    (rst_fe_n),
    .fe_edge     (fe_edge),
    .fe_time     (fe_time),
    .fe_env      (fe_env),
    .fifo_data   (fifo_data),
    .wr_ptr_gray (wr_ptr_gray)
  );

  sample_fifo_rd u_sample_fifo_rd (
    .clk          (clk),
    .rst_n        (rst_dp_n),
    .fifo_data    (fifo_data),
    .wr_ptr_gray  (wr_ptr_gray),
    .sample_valid (sample_valid),
    .sample_edge  (sample_edge),
    .sample_time  (sample_time),
    .sample_env   (sample_env)
  );

  // DETECTOR
  logic        set_free;
  logic        set_alloc;
  logic        set_take;
  logic [1:0]  set_release;
  logic [1:0]  clear_set;
  logic        edge_valid;
  logic        edge_set;
  logic [8:0]  edge_index;
  logic [27:0] edge_time;
  logic        close_valid;
  logic        close_set;
  logic        close_tag;
  logic [9:0]  close_edges;
  logic [19:0] close_start;
  logic [11:0] close_width;
  logic [7:0]  close_peak;
  logic [3:0]  close_binw_m1;
  logic        stream_done;
  logic        stream_done_set;
  logic        live_valid;
  logic [8:0]  live_bin;
  logic [7:0]  live_env;
  logic        live_edge;

  env_detect u_env_detect (
    .clk             (clk),
    .rst_n           (rst_dp_n),
    .sample_valid    (sample_valid),
    .sample_edge     (sample_edge),
    .sample_time     (sample_time),
    .sample_env      (sample_env),
    .cfg_thr_high    (cfg_thr_high),
    .cfg_thr_low     (cfg_thr_low),
    .cfg_width_m1    (cfg_width_m1),
    .cfg_pretrig     (cfg_pretrig),
    .cfg_binw_m1     (cfg_binw_m1),
    .tag_enable      (tag_enable),
    .set_free        (set_free),
    .set_alloc       (set_alloc),
    .set_take        (set_take),
    .set_release     (set_release),
    .clear_set       (clear_set),
    .gate_out_q      (gate_out),
    .tag_take        (tag_take),
    .pulse_drop      (pulse_drop),
    .edge_valid      (edge_valid),
    .edge_set        (edge_set),
    .edge_index      (edge_index),
    .edge_time       (edge_time),
    .close_valid     (close_valid),
    .close_set       (close_set),
    .close_tag       (close_tag),
    .close_edges     (close_edges),
    .close_start     (close_start),
    .close_width     (close_width),
    .close_peak      (close_peak),
    .close_binw_m1   (close_binw_m1),
    .stream_done     (stream_done),
    .stream_done_set (stream_done_set),
    .live_valid      (live_valid),
    .live_bin        (live_bin),
    .live_env        (live_env),
    .live_edge       (live_edge)
  );

  // PULSE ORDER
  logic        fit_start;
  logic        fit_set;
  logic [9:0]  fit_n;
  logic [3:0]  fit_binw_m1;
  logic        fit_busy;
  logic        fit_done;
  logic [35:0] solve_period;
  logic        res_tag;
  logic        rec_write;
  logic [63:0] rec_word;

  pulse_queue u_pulse_queue (
    .clk             (clk),
    .rst_n           (rst_dp_n),
    .set_free        (set_free),
    .set_alloc       (set_alloc),
    .set_take        (set_take),
    .set_release     (set_release),
    .close_valid     (close_valid),
    .close_set       (close_set),
    .close_tag       (close_tag),
    .close_edges     (close_edges),
    .close_start     (close_start),
    .close_width     (close_width),
    .close_peak      (close_peak),
    .close_binw_m1   (close_binw_m1),
    .stream_done     (stream_done),
    .stream_done_set (stream_done_set),
    .fit_start       (fit_start),
    .fit_set         (fit_set),
    .fit_n           (fit_n),
    .fit_binw_m1     (fit_binw_m1),
    .fit_busy        (fit_busy),
    .fit_done        (fit_done),
    .fit_period      (solve_period),
    .res_tag         (res_tag),
    .rec_write       (rec_write),
    .rec_word        (rec_word),
    .pulse_finish    (pulse_finish),
    .tagged_finish   (tagged_finish)
  );

  // FIT AND REPLAY
  logic [36:0] sum_s0;
  logic [45:0] sum_s1;
  logic [37:0] solve_intercept;
  logic [5:0]  solve_length;
  logic [24:0] solve_recip;
  logic        replay_start;
  logic        edge_rd_en;
  logic [8:0]  edge_rd_addr;
  logic [31:0] edge_rd_data;
  logic        res_valid;
  logic [8:0]  res_bin;
  logic [8:0]  res_frac;

  regress_acc u_regress_acc (
    .clk        (clk),
    .rst_n      (rst_dp_n),
    .clear_set  (clear_set),
    .edge_valid (edge_valid),
    .edge_set   (edge_set),
    .edge_time  (edge_time),
    .fit_start  (fit_start),
    .fit_set    (fit_set),
    .sum_s0     (sum_s0),
    .sum_s1     (sum_s1)
  );

  lsq_solver u_lsq_solver (
    .clk             (clk),
    .rst_n           (rst_dp_n),
    .fit_start       (fit_start),
    .fit_n           (fit_n),
    .sum_s0          (sum_s0),
    .sum_s1          (sum_s1),
    .solve_period    (solve_period),
    .solve_intercept (solve_intercept),
    .solve_length    (solve_length),
    .solve_recip     (solve_recip),
    .replay_start    (replay_start)
  );

  replay u_replay (
    .clk             (clk),
    .rst_n           (rst_dp_n),
    .fit_start       (fit_start),
    .fit_n           (fit_n),
    .fit_binw_m1     (fit_binw_m1),
    .fit_busy        (fit_busy),
    .fit_done        (fit_done),
    .replay_start    (replay_start),
    .solve_period    (solve_period),
    .solve_intercept (solve_intercept),
    .solve_length    (solve_length),
    .solve_recip     (solve_recip),
    .edge_rd_en      (edge_rd_en),
    .edge_rd_addr    (edge_rd_addr),
    .edge_rd_data    (edge_rd_data),
    .res_valid       (res_valid),
    .res_bin         (res_bin),
    .res_frac        (res_frac)
  );

  // EDGE SRAMS
  logic [1:0]        edge_men;
  logic [1:0]        edge_wen;
  logic [1:0]        edge_ren;
  logic [1:0][8:0]   edge_addr;
  logic [1:0][31:0]  edge_din;

  edge_store u_edge_store (
    .clk          (clk),
    .rst_n        (rst_dp_n),
    .edge_valid   (edge_valid),
    .edge_set     (edge_set),
    .edge_index   (edge_index),
    .edge_time    (edge_time),
    .read_set     (fit_set),
    .edge_rd_en   (edge_rd_en),
    .edge_rd_addr (edge_rd_addr),
    .edge_rd_data (edge_rd_data),
    .mem_men      (edge_men),
    .mem_wen      (edge_wen),
    .mem_ren      (edge_ren),
    .mem_addr     (edge_addr),
    .mem_din      (edge_din),
    .mem_dout_q   ({edge1_dout_q, edge0_dout_q})
  );

  sram_sp_512x32 u_edge0 (
    .clk       (clk),
    .test_mode (test_mode),
    .men       (edge_men[0]),
    .wen       (edge_wen[0]),
    .ren       (edge_ren[0]),
    .addr      (edge_addr[0]),
    .din       (edge_din[0]),
    .dout_q    (edge0_dout_q),
    .bist_en   (edge0_bist_en),
    .bist_men  (edge0_bist_men),
    .bist_wen  (edge0_bist_wen),
    .bist_ren  (edge0_bist_ren),
    .bist_addr (edge0_bist_addr),
    .bist_din  (edge0_bist_din)
  );

  sram_sp_512x32 u_edge1 (
    .clk       (clk),
    .test_mode (test_mode),
    .men       (edge_men[1]),
    .wen       (edge_wen[1]),
    .ren       (edge_ren[1]),
    .addr      (edge_addr[1]),
    .din       (edge_din[1]),
    .dout_q    (edge1_dout_q),
    .bist_en   (edge1_bist_en),
    .bist_men  (edge1_bist_men),
    .bist_wen  (edge1_bist_wen),
    .bist_ren  (edge1_bist_ren),
    .bist_addr (edge1_bist_addr),
    .bist_din  (edge1_bist_din)
  );

  // PROFILE BANKS
  // Live samples update env_sum, env_sq and count in step, so the count halves that wrap
  // in a cycle set their top bits in the env_sum word of the same bin in that cycle.
  logic [15:0] live_square;
  logic [17:0] res_square;
  logic        res_update;
  logic [1:0]  count_carry;
  logic [1:0]  unused_carry_env_sum;
  logic [1:0]  unused_carry_env_sq;
  logic [1:0]  unused_carry_res_sum;
  logic [1:0]  unused_carry_res_sq;

  assign live_square = live_env * live_env;
  assign res_square = $signed(res_frac) * $signed(res_frac);
  assign res_update = res_valid & res_tag;

  logic        env_sum_a_men;
  logic        env_sum_a_wen;
  logic [8:0]  env_sum_a_addr;
  logic [31:0] env_sum_a_din;
  logic        env_sum_b_men;
  logic        env_sum_b_ren;
  logic [8:0]  env_sum_b_addr;

  profile_bank #(
    .SPLIT (1'b0)
  ) u_profile_env_sum (
    .clk          (clk),
    .rst_n        (rst_dp_n),
    .upd_valid    (live_valid),
    .upd_bin      (live_bin),
    .upd_inc      ({24'd0, live_env}),
    .carry_in     (count_carry),
    .carry_out    (unused_carry_env_sum),
    .clear_active (clear_active),
    .clear_addr   (clear_addr),
    .rd_req       (bank_rd_req & (bank_rd_sel == 3'd0)),
    .rd_addr      (bank_rd_addr),
    .a_men        (env_sum_a_men),
    .a_wen        (env_sum_a_wen),
    .a_addr       (env_sum_a_addr),
    .a_din        (env_sum_a_din),
    .b_men        (env_sum_b_men),
    .b_ren        (env_sum_b_ren),
    .b_addr       (env_sum_b_addr),
    .b_dout_q     (env_sum_b_dout_q)
  );

  sram_tp_512x32 u_bank_env_sum (
    .clk         (clk),
    .test_mode   (test_mode),
    .a_men       (env_sum_a_men),
    .a_wen       (env_sum_a_wen),
    .a_ren       (1'b0),
    .a_addr      (env_sum_a_addr),
    .a_din       (env_sum_a_din),
    .a_dout_q    (env_sum_a_dout_q),
    .b_men       (env_sum_b_men),
    .b_wen       (1'b0),
    .b_ren       (env_sum_b_ren),
    .b_addr      (env_sum_b_addr),
    .b_din       (32'd0),
    .b_dout_q    (env_sum_b_dout_q),
    .a_bist_en   (env_sum_a_bist_en),
    .a_bist_men  (env_sum_a_bist_men),
    .a_bist_wen  (env_sum_a_bist_wen),
    .a_bist_ren  (env_sum_a_bist_ren),
    .a_bist_addr (env_sum_a_bist_addr),
    .a_bist_din  (env_sum_a_bist_din),
    .b_bist_en   (env_sum_b_bist_en),
    .b_bist_men  (env_sum_b_bist_men),
    .b_bist_wen  (env_sum_b_bist_wen),
    .b_bist_ren  (env_sum_b_bist_ren),
    .b_bist_addr (env_sum_b_bist_addr),
    .b_bist_din  (env_sum_b_bist_din)
  );

  logic        env_sq_a_men;
  logic        env_sq_a_wen;
  logic [8:0]  env_sq_a_addr;
  logic [31:0] env_sq_a_din;
  logic        env_sq_b_men;
  logic        env_sq_b_ren;
  logic [8:0]  env_sq_b_addr;

  profile_bank #(
    .SPLIT (1'b0)
  ) u_profile_env_sq (
    .clk          (clk),
    .rst_n        (rst_dp_n),
    .upd_valid    (live_valid),
    .upd_bin      (live_bin),
    .upd_inc      ({16'd0, live_square}),
    .carry_in     (2'b00),
    .carry_out    (unused_carry_env_sq),
    .clear_active (clear_active),
    .clear_addr   (clear_addr),
    .rd_req       (bank_rd_req & (bank_rd_sel == 3'd1)),
    .rd_addr      (bank_rd_addr),
    .a_men        (env_sq_a_men),
    .a_wen        (env_sq_a_wen),
    .a_addr       (env_sq_a_addr),
    .a_din        (env_sq_a_din),
    .b_men        (env_sq_b_men),
    .b_ren        (env_sq_b_ren),
    .b_addr       (env_sq_b_addr),
    .b_dout_q     (env_sq_b_dout_q)
  );

  sram_tp_512x32 u_bank_env_sq (
    .clk         (clk),
    .test_mode   (test_mode),
    .a_men       (env_sq_a_men),
    .a_wen       (env_sq_a_wen),
    .a_ren       (1'b0),
    .a_addr      (env_sq_a_addr),
    .a_din       (env_sq_a_din),
    .a_dout_q    (env_sq_a_dout_q),
    .b_men       (env_sq_b_men),
    .b_wen       (1'b0),
    .b_ren       (env_sq_b_ren),
    .b_addr      (env_sq_b_addr),
    .b_din       (32'd0),
    .b_dout_q    (env_sq_b_dout_q),
    .a_bist_en   (env_sq_a_bist_en),
    .a_bist_men  (env_sq_a_bist_men),
    .a_bist_wen  (env_sq_a_bist_wen),
    .a_bist_ren  (env_sq_a_bist_ren),
    .a_bist_addr (env_sq_a_bist_addr),
    .a_bist_din  (env_sq_a_bist_din),
    .b_bist_en   (env_sq_b_bist_en),
    .b_bist_men  (env_sq_b_bist_men),
    .b_bist_wen  (env_sq_b_bist_wen),
    .b_bist_ren  (env_sq_b_bist_ren),
    .b_bist_addr (env_sq_b_bist_addr),
    .b_bist_din  (env_sq_b_bist_din)
  );

  logic        count_a_men;
  logic        count_a_wen;
  logic [8:0]  count_a_addr;
  logic [31:0] count_a_din;
  logic        count_b_men;
  logic        count_b_ren;
  logic [8:0]  count_b_addr;

  profile_bank #(
    .SPLIT (1'b1)
  ) u_profile_count (
    .clk          (clk),
    .rst_n        (rst_dp_n),
    .upd_valid    (live_valid),
    .upd_bin      (live_bin),
    .upd_inc      ({15'd0, live_edge, 16'd1}),
    .carry_in     (2'b00),
    .carry_out    (count_carry),
    .clear_active (clear_active),
    .clear_addr   (clear_addr),
    .rd_req       (bank_rd_req & (bank_rd_sel == 3'd2)),
    .rd_addr      (bank_rd_addr),
    .a_men        (count_a_men),
    .a_wen        (count_a_wen),
    .a_addr       (count_a_addr),
    .a_din        (count_a_din),
    .b_men        (count_b_men),
    .b_ren        (count_b_ren),
    .b_addr       (count_b_addr),
    .b_dout_q     (count_b_dout_q)
  );

  sram_tp_512x32 u_bank_count (
    .clk         (clk),
    .test_mode   (test_mode),
    .a_men       (count_a_men),
    .a_wen       (count_a_wen),
    .a_ren       (1'b0),
    .a_addr      (count_a_addr),
    .a_din       (count_a_din),
    .a_dout_q    (count_a_dout_q),
    .b_men       (count_b_men),
    .b_wen       (1'b0),
    .b_ren       (count_b_ren),
    .b_addr      (count_b_addr),
    .b_din       (32'd0),
    .b_dout_q    (count_b_dout_q),
    .a_bist_en   (count_a_bist_en),
    .a_bist_men  (count_a_bist_men),
    .a_bist_wen  (count_a_bist_wen),
    .a_bist_ren  (count_a_bist_ren),
    .a_bist_addr (count_a_bist_addr),
    .a_bist_din  (count_a_bist_din),
    .b_bist_en   (count_b_bist_en),
    .b_bist_men  (count_b_bist_men),
    .b_bist_wen  (count_b_bist_wen),
    .b_bist_ren  (count_b_bist_ren),
    .b_bist_addr (count_b_bist_addr),
    .b_bist_din  (count_b_bist_din)
  );

  logic        res_sum_a_men;
  logic        res_sum_a_wen;
  logic [8:0]  res_sum_a_addr;
  logic [31:0] res_sum_a_din;
  logic        res_sum_b_men;
  logic        res_sum_b_ren;
  logic [8:0]  res_sum_b_addr;

  profile_bank #(
    .SPLIT (1'b0)
  ) u_profile_res_sum (
    .clk          (clk),
    .rst_n        (rst_dp_n),
    .upd_valid    (res_update),
    .upd_bin      (res_bin),
    .upd_inc      ({{23{res_frac[8]}}, res_frac}),
    .carry_in     (2'b00),
    .carry_out    (unused_carry_res_sum),
    .clear_active (clear_active),
    .clear_addr   (clear_addr),
    .rd_req       (bank_rd_req & (bank_rd_sel == 3'd3)),
    .rd_addr      (bank_rd_addr),
    .a_men        (res_sum_a_men),
    .a_wen        (res_sum_a_wen),
    .a_addr       (res_sum_a_addr),
    .a_din        (res_sum_a_din),
    .b_men        (res_sum_b_men),
    .b_ren        (res_sum_b_ren),
    .b_addr       (res_sum_b_addr),
    .b_dout_q     (res_sum_b_dout_q)
  );

  sram_tp_512x32 u_bank_res_sum (
    .clk         (clk),
    .test_mode   (test_mode),
    .a_men       (res_sum_a_men),
    .a_wen       (res_sum_a_wen),
    .a_ren       (1'b0),
    .a_addr      (res_sum_a_addr),
    .a_din       (res_sum_a_din),
    .a_dout_q    (res_sum_a_dout_q),
    .b_men       (res_sum_b_men),
    .b_wen       (1'b0),
    .b_ren       (res_sum_b_ren),
    .b_addr      (res_sum_b_addr),
    .b_din       (32'd0),
    .b_dout_q    (res_sum_b_dout_q),
    .a_bist_en   (res_sum_a_bist_en),
    .a_bist_men  (res_sum_a_bist_men),
    .a_bist_wen  (res_sum_a_bist_wen),
    .a_bist_ren  (res_sum_a_bist_ren),
    .a_bist_addr (res_sum_a_bist_addr),
    .a_bist_din  (res_sum_a_bist_din),
    .b_bist_en   (res_sum_b_bist_en),
    .b_bist_men  (res_sum_b_bist_men),
    .b_bist_wen  (res_sum_b_bist_wen),
    .b_bist_ren  (res_sum_b_bist_ren),
    .b_bist_addr (res_sum_b_bist_addr),
    .b_bist_din  (res_sum_b_bist_din)
  );

  logic        res_sq_a_men;
  logic        res_sq_a_wen;
  logic [8:0]  res_sq_a_addr;
  logic [31:0] res_sq_a_din;
  logic        res_sq_b_men;
  logic        res_sq_b_ren;
  logic [8:0]  res_sq_b_addr;

  profile_bank #(
    .SPLIT (1'b0)
  ) u_profile_res_sq (
    .clk          (clk),
    .rst_n        (rst_dp_n),
    .upd_valid    (res_update),
    .upd_bin      (res_bin),
    .upd_inc      ({14'd0, res_square}),
    .carry_in     (2'b00),
    .carry_out    (unused_carry_res_sq),
    .clear_active (clear_active),
    .clear_addr   (clear_addr),
    .rd_req       (bank_rd_req & (bank_rd_sel == 3'd4)),
    .rd_addr      (bank_rd_addr),
    .a_men        (res_sq_a_men),
    .a_wen        (res_sq_a_wen),
    .a_addr       (res_sq_a_addr),
    .a_din        (res_sq_a_din),
    .b_men        (res_sq_b_men),
    .b_ren        (res_sq_b_ren),
    .b_addr       (res_sq_b_addr),
    .b_dout_q     (res_sq_b_dout_q)
  );

  sram_tp_512x32 u_bank_res_sq (
    .clk         (clk),
    .test_mode   (test_mode),
    .a_men       (res_sq_a_men),
    .a_wen       (res_sq_a_wen),
    .a_ren       (1'b0),
    .a_addr      (res_sq_a_addr),
    .a_din       (res_sq_a_din),
    .a_dout_q    (res_sq_a_dout_q),
    .b_men       (res_sq_b_men),
    .b_wen       (1'b0),
    .b_ren       (res_sq_b_ren),
    .b_addr      (res_sq_b_addr),
    .b_din       (32'd0),
    .b_dout_q    (res_sq_b_dout_q),
    .a_bist_en   (res_sq_a_bist_en),
    .a_bist_men  (res_sq_a_bist_men),
    .a_bist_wen  (res_sq_a_bist_wen),
    .a_bist_ren  (res_sq_a_bist_ren),
    .a_bist_addr (res_sq_a_bist_addr),
    .a_bist_din  (res_sq_a_bist_din),
    .b_bist_en   (res_sq_b_bist_en),
    .b_bist_men  (res_sq_b_bist_men),
    .b_bist_wen  (res_sq_b_bist_wen),
    .b_bist_ren  (res_sq_b_bist_ren),
    .b_bist_addr (res_sq_b_bist_addr),
    .b_bist_din  (res_sq_b_bist_din)
  );

  // BANK READ-OUT
  logic [1:0] bank_read_pipe;

  always_ff @(posedge clk or negedge rst_core_n) begin
    if (!rst_core_n) begin
      bank_read_pipe <= 2'b00;
      bank_rd_valid <= 1'b0;
    end else begin
      bank_read_pipe <= {bank_read_pipe[0], bank_rd_req};
      bank_rd_valid <= bank_read_pipe[1];
    end
  end

  always_ff @(posedge clk) begin
    if (bank_read_pipe[1]) begin
      case (bank_rd_sel)
        3'd0: bank_rd_data <= env_sum_b_dout_q;
        3'd1: bank_rd_data <= env_sq_b_dout_q;
        3'd2: bank_rd_data <= count_b_dout_q;
        3'd3: bank_rd_data <= res_sum_b_dout_q;
        3'd4: bank_rd_data <= res_sq_b_dout_q;
        default: bank_rd_data <= 32'd0;
      endcase
    end
  end

  // RECORDS
  logic        ring_men;
  logic        ring_wen;
  logic        ring_ren;
  logic [8:0]  ring_addr;
  logic [63:0] ring_din;
  logic        out_valid;
  logic [63:0] out_word;
  logic        out_take;
  logic [7:0]  scan_out;

  record_ring u_record_ring (
    .clk        (clk),
    .rst_n      (rst_dp_n),
    .rec_write  (rec_write),
    .rec_word   (rec_word),
    .rec_enable (cfg_rec_enable),
    .out_valid  (out_valid),
    .out_word   (out_word),
    .out_take   (out_take),
    .ring_level (ring_level),
    .ring_drop  (ring_drop),
    .mem_men    (ring_men),
    .mem_wen    (ring_wen),
    .mem_ren    (ring_ren),
    .mem_addr   (ring_addr),
    .mem_din    (ring_din),
    .mem_dout_q (ring_dout_q)
  );

  sram_sp_512x64 u_ring (
    .clk       (clk),
    .test_mode (test_mode),
    .men       (ring_men),
    .wen       (ring_wen),
    .ren       (ring_ren),
    .addr      (ring_addr),
    .din       (ring_din),
    .dout_q    (ring_dout_q),
    .bist_en   (ring_bist_en),
    .bist_men  (ring_bist_men),
    .bist_wen  (ring_bist_wen),
    .bist_ren  (ring_bist_ren),
    .bist_addr (ring_bist_addr),
    .bist_din  (ring_bist_din)
  );

  record_port u_record_port (
    .clk        (clk),
    .rst_core_n (rst_core_n),
    .rst_n      (rst_dp_n),
    .rec_enable (cfg_rec_enable),
    .out_valid  (out_valid),
    .out_word   (out_word),
    .out_take   (out_take),
    .test_mode  (test_mode),
    .scan_en    (scan_en),
    .scan_out   (scan_out),
    .rec_clk    (rec_clk),
    .rec_valid  (rec_valid),
    .rec_data   (rec_data)
  );

  // SCAN OUTPUTS
  // The stitch step moves each buffer input to the last flop of its chain

  scan_tap u_scan_tap0 (
    .scan_out (scan_out[0])
  );

  scan_tap u_scan_tap1 (
    .scan_out (scan_out[1])
  );

  scan_tap u_scan_tap2 (
    .scan_out (scan_out[2])
  );

  scan_tap u_scan_tap3 (
    .scan_out (scan_out[3])
  );

  scan_tap u_scan_tap4 (
    .scan_out (scan_out[4])
  );

  scan_tap u_scan_tap5 (
    .scan_out (scan_out[5])
  );

  scan_tap u_scan_tap6 (
    .scan_out (scan_out[6])
  );

  scan_tap u_scan_tap7 (
    .scan_out (scan_out[7])
  );

endmodule
