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

  // BIST SEQUENCE
  // Each BIST run applies March C- with all-zero and all-one words and then the power-of-two
  // address pass to every port, one operation a cycle in the plan's order. A port's count
  // starts again whenever its BIST_EN is low on a clock edge, so a run cut short by a mode
  // change or by rst_n is judged as far as it went. A netlist that starts from random states
  // is judged only once BIST_EN has been low, after its reset has acted.
  localparam int               BIST_OPS  = 10 * 512 + 15;
  localparam logic [WIDTH-1:0] ALTERNATE = {(WIDTH / 2){2'b01}};   // X of the power-of-two pass

  // {write, address, word} of operation `index`
  function automatic [WIDTH+9:0] bist_step(input int index);
    int element;
    int offset;
    int step;
    bist_step = '0;
    if (index < 512) begin
      bist_step = {1'b1, 9'(index), {WIDTH{1'b0}}};
    end else if (index < 4608) begin
      element = (index - 512) / 1024 + 1;
      offset  = (index - 512) % 1024;
      bist_step[WIDTH+9]       = offset % 2 == 1;
      bist_step[WIDTH+8:WIDTH] = 9'((element <= 2) ? offset / 2 : 511 - offset / 2);
      bist_step[WIDTH-1:0]     = {WIDTH{element % 2 == 1}};
    end else if (index < 5120) begin
      bist_step = {1'b0, 9'(index - 4608), {WIDTH{1'b0}}};
    end else begin
      step = index - 5120;
      case (step)
        0, 4:     bist_step = {1'b1, 9'd0, ALTERNATE};
        1, 3, 14: bist_step = {1'b0, 9'd0, {WIDTH{1'b0}}};
        2:        bist_step = {1'b1, 9'd0, ~ALTERNATE};
        default:  bist_step = {1'b1, 9'(1 << (step - 5)), ~ALTERNATE};
      endcase
    end
  endfunction

  function automatic string bist_text(input bit write, input [8:0] address, input [WIDTH-1:0] word);
    if (write)
      return $sformatf("a write of 0x%0h at %0d", word, address);
    return $sformatf("a read at %0d", address);
  endfunction

  int a_bist_index;
  // rst_n is low for 50 ns at least, six clk edges, and the BIST enables are low through it. BIST
  // activity before such a stretch comes from a netlist's random start state and is not judged.
  localparam int BIST_RESET_EDGES = 6;

  bit a_bist_armed;                       // BIST_EN low through a reset
  int a_bist_low;                         // edges in a row with BIST_EN low
  bit a_bist_wrong;                       // first wrong operation reported, rest of the run skipped

  initial begin
    a_bist_index = 0;
    a_bist_wrong = 1'b0;
    a_bist_armed = 1'b0;
    a_bist_low = 0;
  end

  always @(posedge A_BIST_CLK) begin
    if (A_BIST_EN === 1'b1)
      a_bist_low <= 0;
    if (A_BIST_EN !== 1'b1) begin
      a_bist_index <= 0;
      a_bist_wrong <= 1'b0;
      if (a_bist_low < BIST_RESET_EDGES)
        a_bist_low <= a_bist_low + 1;
      if (a_bist_low >= BIST_RESET_EDGES - 1)
        a_bist_armed <= 1'b1;
    end else if (a_bist_armed && A_BIST_MEN === 1'b1 && !a_bist_wrong) begin
      logic [WIDTH+9:0] expected;
      expected = bist_step(a_bist_index);
      if (a_bist_index >= BIST_OPS) begin
        $error("%m: port A takes BIST operation %0d, beyond the %0d of a run", a_bist_index + 1, BIST_OPS);
        a_bist_wrong <= 1'b1;
      end else if (A_BIST_WEN !== expected[WIDTH+9] || A_BIST_REN !== !expected[WIDTH+9] ||
                   A_BIST_ADDR !== expected[WIDTH+8:WIDTH] ||
                   (expected[WIDTH+9] && A_BIST_DIN !== expected[WIDTH-1:0])) begin
        $error("%m: BIST operation %0d of port A has WEN %b, REN %b, address %0d, DIN 0x%0h, expected %s",
               a_bist_index, A_BIST_WEN, A_BIST_REN, A_BIST_ADDR, A_BIST_DIN,
               bist_text(expected[WIDTH+9], expected[WIDTH+8:WIDTH], expected[WIDTH-1:0]));
        a_bist_wrong <= 1'b1;
      end
      a_bist_index <= a_bist_index + 1;
    end
  end

  // BIST HAND-OVER
  // A_MEN and A_BIST_MEN must be low on the clock edge before and the edge
  // after each A_BIST_EN change. The check arms once A_BIST_EN has been low
  // for eight edges, so a netlist that starts from random states is judged
  // only after its reset has acted.
  // rst_n is the exception. It stops the BIST at once, so A_BIST_EN and
  // A_BIST_MEN fall together between two edges and no operation follows.
  // A fall on an edge after an operation means the macro took one more.
  reg       a_handover_armed;
  reg [3:0] a_handover_quiet;
  reg       a_bist_en_last;
  reg       a_men_last;
  real      a_edge_at;
  real      a_bist_en_fell_at;

  initial begin
    a_handover_armed  = 1'b0;
    a_handover_quiet  = 4'd0;
    a_edge_at         = 0.0;
    a_bist_en_fell_at = 0.0;
  end

  always @(negedge A_BIST_EN) a_bist_en_fell_at = $realtime;

  always @(posedge A_CLK) begin
    if ($isunknown({A_BIST_EN, A_MEN, A_BIST_MEN})) begin
      a_handover_armed <= 1'b0;
      a_handover_quiet <= 4'd0;
    end else begin
      if (a_handover_armed && A_BIST_EN != a_bist_en_last && (a_men_last || A_MEN || A_BIST_MEN)) begin
        if (A_BIST_EN || A_MEN || A_BIST_MEN)
          $error("%m: A_MEN or A_BIST_MEN high next to an A_BIST_EN change (MEN or BIST_MEN before %b, MEN %b, BIST_MEN %b after)",
                 a_men_last, A_MEN, A_BIST_MEN);
        else if (a_bist_en_fell_at <= a_edge_at)
          $error("%m: A_BIST_EN fell on the clock edge at %0.3f ns, after an operation on the edge before, so the BIST did not stop at once",
                 a_bist_en_fell_at);
      end
      if (A_BIST_EN)
        a_handover_quiet <= 4'd0;
      else if (a_handover_quiet != 4'd8)
        a_handover_quiet <= a_handover_quiet + 4'd1;
      else
        a_handover_armed <= 1'b1;
    end
    a_bist_en_last <= A_BIST_EN;
    a_men_last     <= A_MEN | A_BIST_MEN;
    a_edge_at = $realtime;
  end

endmodule
