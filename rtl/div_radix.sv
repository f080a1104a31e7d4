// Radix 2^QUOTIENT_BITS SRT divider with a carry-save partial remainder and floor result.
module div_radix #(
  parameter int QUOTIENT_BITS = 4,
  parameter int STEPS         = 36,
  parameter int RESULT_W      = 36
) (
  input  logic                clk,
  input  logic                rst_n,
  input  logic                load,
  input  logic                iterate,
  input  logic [35:0]         load_remainder,    // signed, magnitude below the divisor
  input  logic [STEPS-1:0]    load_dividend_low, // brought down MSB first
  input  logic [32:0]         load_divisor,      // bit 32 set
  output logic [RESULT_W-1:0] quotient           // signed
);

  logic [35:0]      sum_q;
  logic [35:0]      carry_q;
  logic [STEPS-1:0] low_q;
  logic [STEPS:0]   quot_q;
  logic [STEPS:0]   quot_minus_q;
  logic [32:0]      divisor_q;

  logic [35:0]      sum_next;
  logic [35:0]      carry_next;
  logic [STEPS-1:0] low_next;
  logic [STEPS:0]   quot_next;
  logic [STEPS:0]   quot_minus_next;

  // QUOTIENT STEPS
  // Each step selects a digit in {-1, 0, 1} from a 4-bit estimate of the doubled remainder
  // and keeps Q and Q-1 so that no carry runs through the quotient.
  always_comb begin
    logic [35:0] sum_shift;
    logic [35:0] carry_shift;
    logic [35:0] operand;
    logic [34:0] majority;
    logic [3:0]  estimate;
    logic        digit_pos;
    logic        digit_neg;

    sum_next        = sum_q;
    carry_next      = carry_q;
    low_next        = low_q;
    quot_next       = quot_q;
    quot_minus_next = quot_minus_q;

    for (int step = 0; step < QUOTIENT_BITS; step++) begin
      sum_shift   = {sum_next[34:0], low_next[STEPS-1]};
      carry_shift = {carry_next[34:0], 1'b0};
      low_next    = low_next << 1;

      estimate  = sum_shift[35:32] + carry_shift[35:32];
      digit_pos = !estimate[3];
      digit_neg = estimate[3] && (estimate != 4'b1111);

      if (digit_pos) begin
        operand = ~{3'b000, divisor_q};
      end else if (digit_neg) begin
        operand = {3'b000, divisor_q};
      end else begin
        operand = '0;
      end

      majority   = 35'((sum_shift & carry_shift) | (sum_shift & operand) | (carry_shift & operand));
      sum_next   = sum_shift ^ carry_shift ^ operand;
      carry_next = {majority, digit_pos};

      if (digit_pos) begin
        quot_minus_next = {quot_next[STEPS-1:0], 1'b0};
        quot_next       = {quot_next[STEPS-1:0], 1'b1};
      end else if (digit_neg) begin
        quot_next       = {quot_minus_next[STEPS-1:0], 1'b1};
        quot_minus_next = {quot_minus_next[STEPS-1:0], 1'b0};
      end else begin
        quot_minus_next = {quot_minus_next[STEPS-1:0], 1'b1};
        quot_next       = {quot_next[STEPS-1:0], 1'b0};
      end
    end
  end

  // STATE
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sum_q        <= '0;
      carry_q      <= '0;
      low_q        <= '0;
      quot_q       <= '0;
      quot_minus_q <= '0;
      divisor_q    <= '0;
    end else if (load) begin
      sum_q        <= load_remainder;
      carry_q      <= '0;
      low_q        <= load_dividend_low;
      quot_q       <= '0;
      quot_minus_q <= '1;
      divisor_q    <= load_divisor;
    end else if (iterate) begin
      sum_q        <= sum_next;
      carry_q      <= carry_next;
      low_q        <= low_next;
      quot_q       <= quot_next;
      quot_minus_q <= quot_minus_next;
    end
  end

  // FLOOR CORRECTION
  logic remainder_negative;

  assign remainder_negative = 1'((sum_q + carry_q) >> 35);
  assign quotient           = RESULT_W'(signed'(remainder_negative ? quot_minus_q : quot_q));

endmodule
