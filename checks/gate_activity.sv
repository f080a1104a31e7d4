// Open cycles of every clock gate in a window of the run, bound into each clk_gate instance.
module gate_activity (
  input logic clk,
  input logic enable,
  input logic scan_en
);

  real from_ns;
  real to_ns;
  int  open_cycles;
  int  cycles;

  initial begin
    from_ns     = 30000.0;
    to_ns       = 55000.0;
    open_cycles = 0;
    cycles      = 0;
    void'($value$plusargs("activity_from_ns=%f", from_ns));
    void'($value$plusargs("activity_to_ns=%f", to_ns));
  end

  always @(posedge clk) begin
    if ($realtime >= from_ns && $realtime < to_ns) begin
      cycles++;
      if (enable === 1'b1 || scan_en === 1'b1)
        open_cycles++;
    end
  end

  final begin
    $display("GATE %m %0d %0d", open_cycles, cycles);
  end

endmodule

bind clk_gate gate_activity u_gate_activity (
  .clk     (clk),
  .enable  (enable),
  .scan_en (scan_en)
);
