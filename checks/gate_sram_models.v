// Read behaviour of the SRAM macros, written for the clock gate proofs.

// Yosys can not read the locked SRAM models of the testbench, which hold simulation-only code,
// so these models are the project's own and stand in for them in the proofs only. They keep the
// read timing alone: DOUT changes only on a clock edge with MEN and REN high, BIST_EN selecting
// the BIST pins, and then takes a free value. The proofs therefore hold for every memory content.

// ONE PORT
module gate_sram_port #(
  parameter WIDTH = 32
) (
  input                  clk,
  input                  men,
  input                  ren,
  input                  bist_clk,
  input                  bist_en,
  input                  bist_men,
  input                  bist_ren,
  output reg [WIDTH-1:0] dout
);
  wire             clock = bist_en ? bist_clk : clk;
  wire             read  = bist_en ? (bist_men & bist_ren) : (men & ren);
  wire [WIDTH-1:0] data  = $anyseq;

  always @(posedge clock) begin
    if (read) begin
      dout <= data;
    end
  end
endmodule

// SINGLE-PORT MACROS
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
  gate_sram_port #(.WIDTH(32)) u_port_a (
    .clk      (A_CLK),
    .men      (A_MEN),
    .ren      (A_REN),
    .bist_clk (A_BIST_CLK),
    .bist_en  (A_BIST_EN),
    .bist_men (A_BIST_MEN),
    .bist_ren (A_BIST_REN),
    .dout     (A_DOUT)
  );
endmodule

module RM_IHPSG13_1P_512x64_c2_bm_bist (
  input         A_CLK,
  input         A_MEN,
  input         A_WEN,
  input         A_REN,
  input  [8:0]  A_ADDR,
  input  [63:0] A_DIN,
  input         A_DLY,
  output [63:0] A_DOUT,
  input  [63:0] A_BM,
  input         A_BIST_CLK,
  input         A_BIST_EN,
  input         A_BIST_MEN,
  input         A_BIST_WEN,
  input         A_BIST_REN,
  input  [8:0]  A_BIST_ADDR,
  input  [63:0] A_BIST_DIN,
  input  [63:0] A_BIST_BM
);
  gate_sram_port #(.WIDTH(64)) u_port_a (
    .clk      (A_CLK),
    .men      (A_MEN),
    .ren      (A_REN),
    .bist_clk (A_BIST_CLK),
    .bist_en  (A_BIST_EN),
    .bist_men (A_BIST_MEN),
    .bist_ren (A_BIST_REN),
    .dout     (A_DOUT)
  );
endmodule

// TWO-PORT MACRO
module RM_IHPSG13_2P_512x32_c2_bm_bist (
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
  input  [31:0] A_BIST_BM,
  input         B_CLK,
  input         B_MEN,
  input         B_WEN,
  input         B_REN,
  input  [8:0]  B_ADDR,
  input  [31:0] B_DIN,
  input         B_DLY,
  output [31:0] B_DOUT,
  input  [31:0] B_BM,
  input         B_BIST_CLK,
  input         B_BIST_EN,
  input         B_BIST_MEN,
  input         B_BIST_WEN,
  input         B_BIST_REN,
  input  [8:0]  B_BIST_ADDR,
  input  [31:0] B_BIST_DIN,
  input  [31:0] B_BIST_BM
);
  gate_sram_port #(.WIDTH(32)) u_port_a (
    .clk      (A_CLK),
    .men      (A_MEN),
    .ren      (A_REN),
    .bist_clk (A_BIST_CLK),
    .bist_en  (A_BIST_EN),
    .bist_men (A_BIST_MEN),
    .bist_ren (A_BIST_REN),
    .dout     (A_DOUT)
  );

  gate_sram_port #(.WIDTH(32)) u_port_b (
    .clk      (B_CLK),
    .men      (B_MEN),
    .ren      (B_REN),
    .bist_clk (B_BIST_CLK),
    .bist_en  (B_BIST_EN),
    .bist_men (B_BIST_MEN),
    .bist_ren (B_BIST_REN),
    .dout     (B_DOUT)
  );
endmodule

// 1,024-WORD MACROS OF THE LONG-BURST DERIVATIVE
module RM_IHPSG13_1P_1024x32_c2_bm_bist (
  input         A_CLK,
  input         A_MEN,
  input         A_WEN,
  input         A_REN,
  input  [9:0]  A_ADDR,
  input  [31:0] A_DIN,
  input         A_DLY,
  output [31:0] A_DOUT,
  input  [31:0] A_BM,
  input         A_BIST_CLK,
  input         A_BIST_EN,
  input         A_BIST_MEN,
  input         A_BIST_WEN,
  input         A_BIST_REN,
  input  [9:0]  A_BIST_ADDR,
  input  [31:0] A_BIST_DIN,
  input  [31:0] A_BIST_BM
);
  gate_sram_port #(.WIDTH(32)) u_port_a (
    .clk      (A_CLK),
    .men      (A_MEN),
    .ren      (A_REN),
    .bist_clk (A_BIST_CLK),
    .bist_en  (A_BIST_EN),
    .bist_men (A_BIST_MEN),
    .bist_ren (A_BIST_REN),
    .dout     (A_DOUT)
  );
endmodule

module RM_IHPSG13_1P_1024x64_c2_bm_bist (
  input         A_CLK,
  input         A_MEN,
  input         A_WEN,
  input         A_REN,
  input  [9:0]  A_ADDR,
  input  [63:0] A_DIN,
  input         A_DLY,
  output [63:0] A_DOUT,
  input  [63:0] A_BM,
  input         A_BIST_CLK,
  input         A_BIST_EN,
  input         A_BIST_MEN,
  input         A_BIST_WEN,
  input         A_BIST_REN,
  input  [9:0]  A_BIST_ADDR,
  input  [63:0] A_BIST_DIN,
  input  [63:0] A_BIST_BM
);
  gate_sram_port #(.WIDTH(64)) u_port_a (
    .clk      (A_CLK),
    .men      (A_MEN),
    .ren      (A_REN),
    .bist_clk (A_BIST_CLK),
    .bist_en  (A_BIST_EN),
    .bist_men (A_BIST_MEN),
    .bist_ren (A_BIST_REN),
    .dout     (A_DOUT)
  );
endmodule

module RM_IHPSG13_2P_1024x32_c2_bm_bist (
  input         A_CLK,
  input         A_MEN,
  input         A_WEN,
  input         A_REN,
  input  [9:0]  A_ADDR,
  input  [31:0] A_DIN,
  input         A_DLY,
  output [31:0] A_DOUT,
  input  [31:0] A_BM,
  input         A_BIST_CLK,
  input         A_BIST_EN,
  input         A_BIST_MEN,
  input         A_BIST_WEN,
  input         A_BIST_REN,
  input  [9:0]  A_BIST_ADDR,
  input  [31:0] A_BIST_DIN,
  input  [31:0] A_BIST_BM,
  input         B_CLK,
  input         B_MEN,
  input         B_WEN,
  input         B_REN,
  input  [9:0]  B_ADDR,
  input  [31:0] B_DIN,
  input         B_DLY,
  output [31:0] B_DOUT,
  input  [31:0] B_BM,
  input         B_BIST_CLK,
  input         B_BIST_EN,
  input         B_BIST_MEN,
  input         B_BIST_WEN,
  input         B_BIST_REN,
  input  [9:0]  B_BIST_ADDR,
  input  [31:0] B_BIST_DIN,
  input  [31:0] B_BIST_BM
);
  gate_sram_port #(.WIDTH(32)) u_port_a (
    .clk      (A_CLK),
    .men      (A_MEN),
    .ren      (A_REN),
    .bist_clk (A_BIST_CLK),
    .bist_en  (A_BIST_EN),
    .bist_men (A_BIST_MEN),
    .bist_ren (A_BIST_REN),
    .dout     (A_DOUT)
  );

  gate_sram_port #(.WIDTH(32)) u_port_b (
    .clk      (B_CLK),
    .men      (B_MEN),
    .ren      (B_REN),
    .bist_clk (B_BIST_CLK),
    .bist_en  (B_BIST_EN),
    .bist_men (B_BIST_MEN),
    .bist_ren (B_BIST_REN),
    .dout     (B_DOUT)
  );
endmodule
