// Least-squares period, intercept and period reciprocal of one pulse.
module lsq_solver #(
  parameter int QUOTIENT_BITS = 4
) (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        fit_start,
  input  logic [9:0]  fit_n,
  input  logic [36:0] sum_s0,
  input  logic [45:0] sum_s1,

  output logic [35:0] solve_period,
  output logic [37:0] solve_intercept,
  output logic [5:0]  solve_length,
  output logic [24:0] solve_recip,
  output logic        replay_start
);

  // SCHEDULE
  // Cycle numbers count from fit_start (cycle 0). The sums are read from cycle 2 on.
  localparam int DIV_CYCLES   = (36 + QUOTIENT_BITS - 1) / QUOTIENT_BITS;
  localparam int RCP_CYCLES   = (25 + QUOTIENT_BITS - 1) / QUOTIENT_BITS;
  localparam int DIV_STEPS    = DIV_CYCLES * QUOTIENT_BITS;
  localparam int RCP_STEPS    = RCP_CYCLES * QUOTIENT_BITS;
  localparam int DIVIDEND_W   = DIV_STEPS + 36;
  localparam int NA_DIGITS    = 3;
  localparam int NB_DIGITS    = 4;

  localparam int C_COEF       = 1;
  localparam int C_HALF_U     = 2;
  localparam int C_DENOM      = 3;
  localparam int C_NA_FIRST   = 2;
  localparam int C_NB_FIRST   = C_NA_FIRST + NA_DIGITS;
  localparam int C_P_LOAD     = C_NB_FIRST;
  localparam int C_B_LOAD     = C_NB_FIRST + NB_DIGITS;
  localparam int C_P_DONE     = C_P_LOAD + DIV_CYCLES + 1;
  localparam int C_B_DONE     = C_B_LOAD + DIV_CYCLES + 1;
  localparam int C_R_LOAD     = C_P_DONE + 1;
  localparam int C_R_DONE     = C_R_LOAD + RCP_CYCLES + 1;
  localparam int C_LAST       = C_R_DONE;

  // The replay reads the reciprocal five cycles after replay_start, at its multiply stage,
  // so the start is raised before the reciprocal is ready. It also loads B at the start.
  localparam int REPLAY_LEAD  = 5;
  localparam int C_START      = (C_R_DONE + 1 - REPLAY_LEAD > C_B_DONE + 1) ? C_R_DONE + 1 - REPLAY_LEAD : C_B_DONE + 1;

  localparam logic [35:0] RCP_REMAINDER = 36'(64'd1 << (56 - RCP_STEPS));

  function automatic logic [5:0] msb_index(input logic [35:0] value);
    logic [5:0] index;
    index = '0;
    for (int bit_pos = 0; bit_pos < 36; bit_pos++) begin
      if (value[bit_pos]) begin
        index = 6'(bit_pos);
      end
    end
    return index;
  endfunction

  // COEFFICIENTS OF N
  // One of n-1, n, n+1 is a multiple of three. That factor is divided exactly
  // (floor(n/3) is n*683 >> 11 for n below 2048), so u = (n-1)n(n+1)/3 needs no divider.
  // n mod 3 is the sum of the base-4 digits of n, mod 3. These are taken from fit_n in cycle 0.
  logic [3:0]  digit_sum;
  logic        active_q;
  logic [5:0]  cycle_q;
  logic [9:0]  n_q;
  logic [19:0] n_square_q;
  logic [7:0]  third_floor_q;
  logic [1:0]  n_mod_3_q;

  assign digit_sum = 4'(fit_n[1:0]) + 4'(fit_n[3:2]) + 4'(fit_n[5:4]) + 4'(fit_n[7:6]) + 4'(fit_n[9:8]);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      active_q      <= 1'b0;
      cycle_q       <= '0;
      n_q           <= '0;
      n_square_q    <= '0;
      third_floor_q <= '0;
      n_mod_3_q     <= '0;
    end else if (fit_start) begin
      active_q      <= 1'b1;
      cycle_q       <= 6'd1;
      n_q           <= fit_n;
      n_square_q    <= 20'(fit_n) * 20'(fit_n);
      third_floor_q <= 8'((20'(fit_n) * 20'd683) >> 11);
      n_mod_3_q     <= 2'(digit_sum % 4'd3);
    end else if (active_q) begin
      cycle_q <= cycle_q + 6'd1;
      if (cycle_q == 6'(C_LAST)) begin
        active_q <= 1'b0;
      end
    end
  end

  logic [17:0] a1_value;
  logic [16:0] sx_q;        // n(n-1)/2
  logic [18:0] pair_q;      // the two factors of u not divided by three
  logic [7:0]  third_q;     // the factor divided by three
  logic [24:0] half_u_q;    // (n-1)n(n+1)/6

  assign a1_value = 18'((n_square_q + 20'(n_q)) >> 1);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sx_q     <= '0;
      pair_q   <= '0;
      third_q  <= '0;
      half_u_q <= '0;
    end else begin
      if (cycle_q == 6'(C_COEF)) begin
        sx_q <= 17'((n_square_q - 20'(n_q)) >> 1);
        case (n_mod_3_q)
          2'd0: begin
            pair_q  <= 19'(n_square_q - 20'd1);
            third_q <= third_floor_q;
          end
          2'd1: begin
            pair_q  <= 19'(n_square_q + 20'(n_q));
            third_q <= third_floor_q;
          end
          default: begin
            pair_q  <= 19'(n_square_q - 20'(n_q));
            third_q <= third_floor_q + 8'd1;
          end
        endcase
      end
      if (cycle_q == 6'(C_HALF_U)) begin
        half_u_q <= 25'((27'(pair_q) * 27'(third_q)) >> 1);
      end
    end
  end

  // NUMERATORS
  // Na = n*Sxy - Sx*S0 and Nb = Sxx*S0 - Sx*Sxy (Sxy = n*S0 - S1) are formed as
  // Na = n(n+1)/2 * S0 - n * S1 and Nb = n(n-1)/2 * S1 - (n-1)n(n+1)/6 * S0.
  // One engine takes a byte of both coefficients per cycle, most significant first,
  // three cycles for Na and then four for Nb. Both are exact modulo 2^63 because
  // |Nb| stays below 2^61 and Na below 2^52.
  logic [31:0] coef_s0_q;   // multiplies S0, next byte on top
  logic [31:0] coef_s1_q;   // multiplies S1, next byte on top
  logic        negate_q;    // Nb: subtract the S0 term
  logic        first_q;     // first byte of a numerator
  logic [62:0] numerator_q;
  logic [44:0] term_s0;
  logic [53:0] term_s1;
  logic [62:0] numerator_base;
  logic [62:0] numerator_next;
  logic        load_na;
  logic        load_nb;
  logic        numerator_step;

  assign load_na        = active_q && (cycle_q == 6'(C_NA_FIRST - 1));
  assign load_nb        = active_q && (cycle_q == 6'(C_NB_FIRST - 1));
  assign numerator_step = active_q && (cycle_q >= 6'(C_NA_FIRST)) && (cycle_q < 6'(C_B_LOAD));

  assign term_s0        = 45'(coef_s0_q[31:24]) * 45'(sum_s0);
  assign term_s1        = 54'(coef_s1_q[31:24]) * 54'(sum_s1);
  assign numerator_base = first_q ? '0 : (numerator_q << 8);

  always_comb begin
    if (negate_q) begin
      numerator_next = numerator_base + 63'(term_s1) - 63'(term_s0);
    end else begin
      numerator_next = numerator_base + 63'(term_s0) - 63'(term_s1);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      coef_s0_q   <= '0;
      coef_s1_q   <= '0;
      negate_q    <= 1'b0;
      first_q     <= 1'b0;
      numerator_q <= '0;
    end else begin
      if (numerator_step) begin
        numerator_q <= numerator_next;
      end
      if (load_na) begin
        coef_s0_q <= 32'(a1_value) << (8 * (4 - NA_DIGITS));
        coef_s1_q <= 32'(n_q) << (8 * (4 - NA_DIGITS));
        negate_q  <= 1'b0;
        first_q   <= 1'b1;
      end else if (load_nb) begin
        coef_s0_q <= 32'(half_u_q) << (8 * (4 - NB_DIGITS));
        coef_s1_q <= 32'(sx_q) << (8 * (4 - NB_DIGITS));
        negate_q  <= 1'b1;
        first_q   <= 1'b1;
      end else begin
        coef_s0_q <= coef_s0_q << 8;
        coef_s1_q <= coef_s1_q << 8;
        first_q   <= 1'b0;
      end
    end
  end

  // DENOMINATOR
  // D = n^2 (n^2 - 1) / 12 = (u / 2) n / 2, normalized for the dividers by its leading zeros.
  logic [32:0] denominator;
  logic [32:0] d_q;
  logic [5:0]  shift_q;

  assign denominator = 33'((35'(half_u_q) * 35'(n_q)) >> 1);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      d_q     <= '0;
      shift_q <= '0;
    end else if (cycle_q == 6'(C_DENOM)) begin
      d_q     <= denominator;
      shift_q <= 6'd32 - msb_index(36'(denominator));
    end
  end

  // DIVIDER OPERANDS
  // The quotient of both divisions is below 2^36 in magnitude, so the shifted
  // dividend Y = numerator * 256 * 2^shift stays below D * 2^shift * 2^DIV_STEPS.
  logic signed [DIVIDEND_W-1:0] dividend;
  logic [32:0]                  divisor_norm;

  assign dividend     = (DIVIDEND_W'(signed'(numerator_q)) <<< 8) <<< shift_q;
  assign divisor_norm = d_q << shift_q;

  // The reciprocal divides 2^56 by m * 2^9, so its first remainder is a constant.
  logic [5:0]  period_msb;
  logic [23:0] mantissa;

  assign period_msb = msb_index(solve_period);
  assign mantissa   = 24'((solve_period << (6'd35 - period_msb)) >> 12);

  logic                 load_period;
  logic                 load_recip;
  logic                 iterate_period;
  logic                 iterate_intercept;
  logic [35:0]          period_remainder;
  logic [DIV_STEPS-1:0] period_low;
  logic [32:0]          period_divisor;
  logic [35:0]          quotient_period;
  logic [37:0]          quotient_intercept;

  assign load_period       = active_q && (cycle_q == 6'(C_P_LOAD));
  assign load_recip        = active_q && (cycle_q == 6'(C_R_LOAD));
  assign iterate_period    = active_q && (((cycle_q > 6'(C_P_LOAD)) && (cycle_q < 6'(C_P_DONE))) || ((cycle_q > 6'(C_R_LOAD)) && (cycle_q < 6'(C_R_DONE))));
  assign iterate_intercept = active_q && (cycle_q > 6'(C_B_LOAD)) && (cycle_q < 6'(C_B_DONE));

  assign period_remainder = load_recip ? RCP_REMAINDER : dividend[DIVIDEND_W-1:DIV_STEPS];
  assign period_low       = load_recip ? '0 : dividend[DIV_STEPS-1:0];
  assign period_divisor   = load_recip ? {mantissa, 9'b0} : divisor_norm;

  div_radix #(
    .QUOTIENT_BITS (QUOTIENT_BITS),
    .STEPS         (DIV_STEPS),
    .RESULT_W      (36)
  ) u_div_period (
    .clk               (clk),
    .rst_n             (rst_n),
    .load              (load_period || load_recip),
    .iterate           (iterate_period),
    .load_remainder    (period_remainder),
    .load_dividend_low (period_low),
    .load_divisor      (period_divisor),
    .quotient          (quotient_period)
  );

  div_radix #(
    .QUOTIENT_BITS (QUOTIENT_BITS),
    .STEPS         (DIV_STEPS),
    .RESULT_W      (38)
  ) u_div_intercept (
    .clk               (clk),
    .rst_n             (rst_n),
    .load              (active_q && (cycle_q == 6'(C_B_LOAD))),
    .iterate           (iterate_intercept),
    .load_remainder    (dividend[DIVIDEND_W-1:DIV_STEPS]),
    .load_dividend_low (dividend[DIV_STEPS-1:0]),
    .load_divisor      (divisor_norm),
    .quotient          (quotient_intercept)
  );

  // RESULTS
  // Results hold until the next solve writes them, which is after the next fit_start.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      solve_period    <= '0;
      solve_intercept <= '0;
      solve_length    <= '0;
      solve_recip     <= '0;
      replay_start    <= 1'b0;
    end else begin
      if (active_q && (cycle_q == 6'(C_P_DONE))) begin
        solve_period <= quotient_period;
      end
      if (active_q && (cycle_q == 6'(C_B_DONE))) begin
        solve_intercept <= quotient_intercept;
      end
      if (load_recip) begin
        solve_length <= period_msb + 6'd1;
      end
      if (active_q && (cycle_q == 6'(C_R_DONE))) begin
        solve_recip <= 25'(quotient_period);
      end
      replay_start <= active_q && (cycle_q == 6'(C_START - 1));
    end
  end

endmodule
