// Edge replay forming each residual as a fraction of the fitted period.
module replay (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        fit_start,
  input  logic [9:0]  fit_n,
  input  logic [3:0]  fit_binw_m1,
  output logic        fit_busy,
  output logic        fit_done,

  input  logic        replay_start,
  input  logic [35:0] solve_period,
  input  logic [37:0] solve_intercept,
  input  logic [5:0]  solve_length,
  input  logic [24:0] solve_recip,

  output logic        edge_rd_en,
  output logic [8:0]  edge_rd_addr,
  input  logic [31:0] edge_rd_data,

  output logic        res_valid,
  output logic [8:0]  res_bin,
  output logic [8:0]  res_frac
);

  // PULSE STATE
  logic [9:0] n_q;
  logic [4:0] bin_width_q;
  logic       busy_q;

  // READ ISSUE
  logic issue_last;
  logic wait_valid_q;
  logic wait_last_q;

  assign issue_last = edge_rd_en && ({1'b0, edge_rd_addr} == (n_q - 10'd1));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      edge_rd_en   <= 1'b0;
      edge_rd_addr <= '0;
      wait_valid_q <= 1'b0;
      wait_last_q  <= 1'b0;
    end else begin
      if (replay_start) begin
        edge_rd_en   <= 1'b1;
        edge_rd_addr <= '0;
      end else if (issue_last) begin
        edge_rd_en <= 1'b0;
      end else if (edge_rd_en) begin
        edge_rd_addr <= edge_rd_addr + 9'd1;
      end
      wait_valid_q <= edge_rd_en;
      wait_last_q  <= issue_last;
    end
  end

  // BIN DIVISION
  // p / bin_width over the low nine position bits, two restoring steps a stage.
  // When p >> 9 is below the width it is the first remainder and the quotient fits nine bits.
  function automatic logic [5:0] divide_steps(
    input logic [3:0] remainder_in,
    input logic [1:0] dividend_bits,
    input logic [4:0] width
  );
    logic [4:0] remainder;
    logic [1:0] quotient_bits;
    remainder = {1'b0, remainder_in};
    for (int step = 1; step >= 0; step--) begin
      remainder = {remainder[3:0], dividend_bits[step]};
      quotient_bits[step] = remainder >= width;
      if (quotient_bits[step]) begin
        remainder = remainder - width;
      end
    end
    return {remainder[3:0], quotient_bits};
  endfunction

  // STAGE 1: RAW RESIDUAL AND BIN RANGE
  // The edge word arrives two cycles after its address, in the cycle after wait_valid_q.
  logic               data_valid_q;
  logic               data_last_q;
  logic signed [47:0] fit_line_q;
  logic [27:0]        edge_time;
  logic [15:0]        edge_pos;
  logic [5:0]         bin_step_1;

  assign edge_time  = edge_rd_data[27:0];
  assign edge_pos   = edge_time[27:12];
  assign bin_step_1 = divide_steps(edge_pos[12:9], edge_pos[8:7], bin_width_q);

  // The top four bits of an edge word are always zero.
  logic [3:0] unused_edge_bits;

  assign unused_edge_bits = edge_rd_data[31:28];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      data_valid_q <= 1'b0;
      data_last_q  <= 1'b0;
    end else begin
      data_valid_q <= wait_valid_q;
      data_last_q  <= wait_last_q;
    end
  end

  logic               s1_valid_q;
  logic               s1_last_q;
  logic signed [47:0] s1_resid_q;
  logic               s1_bin_over_q;
  logic [3:0]         s1_bin_rem_q;
  logic [6:0]         s1_pos_low_q;
  logic [1:0]         s1_bin_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fit_line_q    <= '0;
      s1_valid_q    <= 1'b0;
      s1_last_q     <= 1'b0;
      s1_resid_q    <= '0;
      s1_bin_over_q <= 1'b0;
      s1_bin_rem_q  <= '0;
      s1_pos_low_q  <= '0;
      s1_bin_q      <= '0;
    end else begin
      if (replay_start) begin
        fit_line_q <= 48'(signed'(solve_intercept));
      end else if (data_valid_q) begin
        fit_line_q <= fit_line_q + 48'(solve_period);
      end
      s1_valid_q    <= data_valid_q;
      s1_last_q     <= data_last_q;
      s1_resid_q    <= signed'({12'b0, edge_time, 8'b0}) - fit_line_q;
      s1_bin_over_q <= 7'(edge_pos[15:9]) >= 7'(bin_width_q);
      s1_bin_rem_q  <= bin_step_1[5:2];
      s1_pos_low_q  <= edge_pos[6:0];
      s1_bin_q      <= bin_step_1[1:0];
    end
  end

  // STAGE 2: RANGE CHECK AND NORMALIZATION
  // In range means -2^L <= Rr < 2^L, that is bits 47 down to L all equal.
  logic [47:0] high_mask;
  logic        high_zero;
  logic        high_ones;
  logic [24:0] resid_scaled;
  logic [5:0]  bin_step_2;

  assign high_mask     = ~((48'd1 << solve_length) - 48'd1);
  assign high_zero     = (s1_resid_q & high_mask) == '0;
  assign high_ones     = (s1_resid_q | ~high_mask) == '1;
  assign resid_scaled  = 25'((s1_resid_q[36:0] << (6'd36 - solve_length)) >> 12);
  assign bin_step_2    = divide_steps(s1_bin_rem_q, s1_pos_low_q[6:5], bin_width_q);

  logic               s2_valid_q;
  logic               s2_last_q;
  logic signed [24:0] s2_scaled_q;
  logic               s2_outside_q;
  logic               s2_negative_q;
  logic               s2_bin_over_q;
  logic [3:0]         s2_bin_rem_q;
  logic [4:0]         s2_pos_low_q;
  logic [3:0]         s2_bin_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s2_valid_q    <= 1'b0;
      s2_last_q     <= 1'b0;
      s2_scaled_q   <= '0;
      s2_outside_q  <= 1'b0;
      s2_negative_q <= 1'b0;
      s2_bin_over_q <= 1'b0;
      s2_bin_rem_q  <= '0;
      s2_pos_low_q  <= '0;
      s2_bin_q      <= '0;
    end else begin
      s2_valid_q    <= s1_valid_q;
      s2_last_q     <= s1_last_q;
      s2_scaled_q   <= signed'(resid_scaled);
      s2_outside_q  <= !(high_zero || high_ones);
      s2_negative_q <= s1_resid_q[47];
      s2_bin_over_q <= s1_bin_over_q;
      s2_bin_rem_q  <= bin_step_2[5:2];
      s2_pos_low_q  <= s1_pos_low_q[4:0];
      s2_bin_q      <= {s1_bin_q, bin_step_2[1:0]};
    end
  end

  // STAGE 3: RECIPROCAL PRODUCT
  // Rs * Rcp is split on Rcp into 13 and 12 bits to keep each multiplier near 25x13.
  logic [5:0] bin_step_3;

  assign bin_step_3 = divide_steps(s2_bin_rem_q, s2_pos_low_q[4:3], bin_width_q);

  logic               s3_valid_q;
  logic               s3_last_q;
  logic signed [38:0] s3_prod_lo_q;
  logic signed [37:0] s3_prod_hi_q;
  logic               s3_outside_q;
  logic               s3_negative_q;
  logic               s3_bin_over_q;
  logic [3:0]         s3_bin_rem_q;
  logic [2:0]         s3_pos_low_q;
  logic [5:0]         s3_bin_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s3_valid_q    <= 1'b0;
      s3_last_q     <= 1'b0;
      s3_prod_lo_q  <= '0;
      s3_prod_hi_q  <= '0;
      s3_outside_q  <= 1'b0;
      s3_negative_q <= 1'b0;
      s3_bin_over_q <= 1'b0;
      s3_bin_rem_q  <= '0;
      s3_pos_low_q  <= '0;
      s3_bin_q      <= '0;
    end else begin
      s3_valid_q    <= s2_valid_q;
      s3_last_q     <= s2_last_q;
      s3_prod_lo_q  <= 39'(s2_scaled_q) * 39'(signed'({1'b0, solve_recip[12:0]}));
      s3_prod_hi_q  <= 38'(s2_scaled_q) * 38'(signed'({1'b0, solve_recip[24:13]}));
      s3_outside_q  <= s2_outside_q;
      s3_negative_q <= s2_negative_q;
      s3_bin_over_q <= s2_bin_over_q;
      s3_bin_rem_q  <= bin_step_3[5:2];
      s3_pos_low_q  <= s2_pos_low_q[2:0];
      s3_bin_q      <= {s2_bin_q, bin_step_3[1:0]};
    end
  end

  // STAGE 4: ROUNDING
  logic signed [50:0] product;
  logic [5:0]         bin_step_4;

  assign product    = 51'(s3_prod_lo_q) + (51'(s3_prod_hi_q) <<< 13) + (51'sd1 <<< 37);
  assign bin_step_4 = divide_steps(s3_bin_rem_q, s3_pos_low_q[2:1], bin_width_q);

  logic               s4_valid_q;
  logic               s4_last_q;
  logic signed [12:0] s4_frac_q;
  logic               s4_outside_q;
  logic               s4_negative_q;
  logic               s4_bin_over_q;
  logic [3:0]         s4_bin_rem_q;
  logic               s4_pos_low_q;
  logic [7:0]         s4_bin_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s4_valid_q    <= 1'b0;
      s4_last_q     <= 1'b0;
      s4_frac_q     <= '0;
      s4_outside_q  <= 1'b0;
      s4_negative_q <= 1'b0;
      s4_bin_over_q <= 1'b0;
      s4_bin_rem_q  <= '0;
      s4_pos_low_q  <= 1'b0;
      s4_bin_q      <= '0;
    end else begin
      s4_valid_q    <= s3_valid_q;
      s4_last_q     <= s3_last_q;
      s4_frac_q     <= 13'(product >>> 38);
      s4_outside_q  <= s3_outside_q;
      s4_negative_q <= s3_negative_q;
      s4_bin_over_q <= s3_bin_over_q;
      s4_bin_rem_q  <= bin_step_4[5:2];
      s4_pos_low_q  <= s3_pos_low_q[0];
      s4_bin_q      <= {s3_bin_q, bin_step_4[1:0]};
    end
  end

  // STAGE 5: CLAMP AND OUTPUT
  logic signed [8:0] frac_clamped;
  logic              bin_last;

  assign bin_last = {s4_bin_rem_q, s4_pos_low_q} >= bin_width_q;

  always_comb begin
    if (s4_outside_q) begin
      frac_clamped = s4_negative_q ? -9'sd255 : 9'sd255;
    end else if (s4_frac_q > 13'sd255) begin
      frac_clamped = 9'sd255;
    end else if (s4_frac_q < -13'sd255) begin
      frac_clamped = -9'sd255;
    end else begin
      frac_clamped = s4_frac_q[8:0];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      res_valid <= 1'b0;
      res_bin   <= '0;
      res_frac  <= '0;
      fit_done  <= 1'b0;
    end else begin
      res_valid <= s4_valid_q && !s4_bin_over_q;
      res_bin   <= {s4_bin_q, bin_last};
      res_frac  <= frac_clamped;
      fit_done  <= s4_valid_q && s4_last_q;
    end
  end

  // BUSY
  // fit_busy falls with fit_done, so the next fit_start can come in that cycle.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy_q      <= 1'b0;
      n_q         <= '0;
      bin_width_q <= '0;
    end else begin
      if (fit_start) begin
        busy_q      <= 1'b1;
        n_q         <= fit_n;
        bin_width_q <= 5'(fit_binw_m1) + 5'd1;
      end else if (s4_valid_q && s4_last_q) begin
        busy_q <= 1'b0;
      end
    end
  end

  assign fit_busy = busy_q;

endmodule
