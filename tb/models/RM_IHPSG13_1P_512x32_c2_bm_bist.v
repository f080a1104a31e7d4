// Behavioural model of the 512x32 single-port SRAM with a plusarg-planted stuck-at bit.
module RM_IHPSG13_1P_512x32_c2_bm_bist (
  input         A_CLK,
  input         A_MEN,
  input         A_WEN,
  input         A_REN,
  input  [8:0]  A_ADDR,
  input  [31:0] A_DIN,
  input         A_DLY,
  output [31:0] A_DOUT,
  input  [31:0] A_BM,
  input         A_BIST_CLK,
  input         A_BIST_EN,
  input         A_BIST_MEN,
  input         A_BIST_WEN,
  input         A_BIST_REN,
  input  [8:0]  A_BIST_ADDR,
  input  [31:0] A_BIST_DIN,
  input  [31:0] A_BIST_BM
);

  localparam int WIDTH = 32;

  reg  [WIDTH-1:0] memory [0:511];
  reg  [WIDTH-1:0] dout_q;

  // BIST MUX
  wire             clock = A_BIST_EN ? A_BIST_CLK  : A_CLK;
  wire             men   = A_BIST_EN ? A_BIST_MEN  : A_MEN;
  wire             wen   = A_BIST_EN ? A_BIST_WEN  : A_WEN;
  wire             ren   = A_BIST_EN ? A_BIST_REN  : A_REN;
  wire [8:0]       addr  = A_BIST_EN ? A_BIST_ADDR : A_ADDR;
  wire [WIDTH-1:0] din   = A_BIST_EN ? A_BIST_DIN  : A_DIN;
  wire [WIDTH-1:0] bm    = A_BIST_EN ? A_BIST_BM   : A_BM;

  // FAULT SELECTION
  // +fault=NAME picks the macro whose instance path holds NAME as one level
  // (u_edge0, u_ring, u_bank_count, ...). +fault_addr, +fault_bit and
  // +fault_value place the stuck cell, by default bit 3 of word 0xA5 stuck at 1.
  bit              fault_on;
  int              fault_addr;
  int              fault_bit;
  bit              fault_value;

  function automatic bit path_has_level(string path, string name);
    int n = name.len();
    for (int i = 1; i + n <= path.len(); i++) begin
      if (path.substr(i, i + n - 1) == name) begin
        byte left = path.getc(i - 1);
        byte right  = (i + n < path.len()) ? path.getc(i + n) : 8'h2e;
        if ((left == "." || left == "/" || left == "\\") &&
            (right == "." || right == "/" || right == " "))
          return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  initial begin
    string name;
    string path;
    int    value;
    fault_on    = 1'b0;
    fault_addr  = 'hA5;
    fault_bit   = 3;
    fault_value = 1'b1;
    path = $sformatf("%m");
    if ($value$plusargs("fault=%s", name))
      fault_on = path_has_level(path, name);
    if ($value$plusargs("fault_addr=%d", value))
      fault_addr = value;
    if ($value$plusargs("fault_bit=%d", value))
      fault_bit = value % WIDTH;
    if ($value$plusargs("fault_value=%d", value))
      fault_value = value[0];
    if (fault_on)
      $display("SRAM FAULT %s word %0d bit %0d stuck at %0d", path, fault_addr, fault_bit, fault_value);
  end

  function automatic [WIDTH-1:0] stuck(input [8:0] where, input [WIDTH-1:0] word);
    stuck = word;
    if (fault_on && where == fault_addr[8:0])
      stuck[fault_bit] = fault_value;
  endfunction

  // ACCESS
  // A write with REN set also drives the written word to DOUT.
  always @(posedge clock) begin
    if (men && wen) begin
      memory[addr] <= stuck(addr, (memory[addr] & ~bm) | (din & bm));
      if (ren)
        dout_q <= stuck(addr, (memory[addr] & ~bm) | (din & bm));
    end else if (men && ren) begin
      dout_q <= stuck(addr, memory[addr]);
    end
  end

  assign A_DOUT = dout_q;

  // BIST HAND-OVER
  // A_MEN and A_BIST_MEN must be low on the clock edge before and the edge
  // after each A_BIST_EN change. The check arms once A_BIST_EN has been low
  // for eight edges, so a netlist that starts from random states is judged
  // only after its reset has acted.
  reg       a_handover_armed;
  reg [3:0] a_handover_quiet;
  reg       a_bist_en_last;
  reg       a_men_last;

  initial begin
    a_handover_armed = 1'b0;
    a_handover_quiet = 4'd0;
  end

  always @(posedge A_CLK) begin
    if ($isunknown({A_BIST_EN, A_MEN, A_BIST_MEN})) begin
      a_handover_armed <= 1'b0;
      a_handover_quiet <= 4'd0;
    end else begin
      if (a_handover_armed && A_BIST_EN != a_bist_en_last && (a_men_last || A_MEN || A_BIST_MEN))
        $error("%m: A_MEN or A_BIST_MEN high next to an A_BIST_EN change (MEN or BIST_MEN before %b, MEN %b, BIST_MEN %b after)",
               a_men_last, A_MEN, A_BIST_MEN);
      if (A_BIST_EN)
        a_handover_quiet <= 4'd0;
      else if (a_handover_quiet != 4'd8)
        a_handover_quiet <= a_handover_quiet + 4'd1;
      else
        a_handover_armed <= 1'b1;
    end
    a_bist_en_last <= A_BIST_EN;
    a_men_last     <= A_MEN | A_BIST_MEN;
  end

endmodule
