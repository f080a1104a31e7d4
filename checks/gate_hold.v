// Property of one clock gate: its registers hold across each clock edge with the gate closed.
module gate_hold #(
  parameter             WIDTH    = 1,
  parameter [WIDTH-1:0] RESET_ON = {WIDTH{1'b1}}
) (
  input             clk,
  input             rst_n,
  input             enable,
  input             scan_en,
  input [WIDTH-1:0] q,
  input [WIDTH-1:0] reset
);
  reg             started = 1'b0;
  reg             open_past;
  reg [WIDTH-1:0] q_past;
  reg [WIDTH-1:0] idle_past;

  // RESET_ON holds the active level of each register's asynchronous reset
  wire [WIDTH-1:0] idle = reset ^ RESET_ON;

  always @(posedge clk) begin
    started     <= 1'b1;
    open_past   <= enable | scan_en;
    q_past      <= q;
    idle_past   <= idle;
  end

  // START FROM RESET
  always @* begin
    if (!started) begin
      assume (!rst_n);
    end
  end

  // HOLD WITH THE GATE CLOSED
  always @* begin
    if (started && !open_past) begin
      assert (((q ^ q_past) & idle & idle_past) == {WIDTH{1'b0}});
    end
  end
endmodule
