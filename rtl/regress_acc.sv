// Edge-time regression sums for the two pulse sets.
module regress_acc (
  input  logic        clk,
  input  logic        rst_n,

  input  logic [1:0]  clear_set,
  input  logic        edge_valid,
  input  logic        edge_set,
  input  logic [27:0] edge_time,

  input  logic        fit_start,
  input  logic        fit_set,
  output logic [36:0] sum_s0,
  output logic [45:0] sum_s1
);

  logic [1:0][36:0] prefix_q;   // running sum of t, S0 once the pulse ends
  logic [1:0][45:0] total_q;    // sum of the running sums, S1
  logic [1:0]       pending_q;  // prefix changed last cycle, add it to S1
  logic             fit_set_q;

  // ACCUMULATE
  // S1 adds the prefix one cycle after the edge, so the sums settle two cycles after the last edge.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      prefix_q  <= '0;
      total_q   <= '0;
      pending_q <= '0;
    end else begin
      for (int set = 0; set < 2; set++) begin
        if (clear_set[set]) begin
          total_q[set] <= '0;
        end else if (pending_q[set]) begin
          total_q[set] <= total_q[set] + 46'(prefix_q[set]);
        end

        if (clear_set[set]) begin
          prefix_q[set] <= '0;
        end

        if (edge_valid && (edge_set == 1'(set))) begin
          if (clear_set[set]) begin
            prefix_q[set] <= 37'(edge_time);
          end else begin
            prefix_q[set] <= prefix_q[set] + 37'(edge_time);
          end
        end

        pending_q[set] <= edge_valid && (edge_set == 1'(set));
      end
    end
  end

  // SELECTED SET
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fit_set_q <= 1'b0;
      sum_s0    <= '0;
      sum_s1    <= '0;
    end else begin
      if (fit_start) begin
        fit_set_q <= fit_set;
      end
      sum_s0 <= prefix_q[fit_set_q];
      sum_s1 <= total_q[fit_set_q];
    end
  end

endmodule
