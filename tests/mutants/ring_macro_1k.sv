// Read behaviour of the ring's 1024x64 SRAM: DOUT takes the given data on an edge that reads and holds otherwise.
module RM_IHPSG13_1P_1024x64_c2_bm_bist (
  input  logic        A_CLK,
  input  logic        A_MEN,
  input  logic        A_WEN,
  input  logic        A_REN,
  input  logic [9:0]  A_ADDR,
  input  logic [63:0] A_DIN,
  input  logic        A_DLY,
  output logic [63:0] A_DOUT,
  input  logic [63:0] A_BM,
  input  logic        A_BIST_CLK,
  input  logic        A_BIST_EN,
  input  logic        A_BIST_MEN,
  input  logic        A_BIST_WEN,
  input  logic        A_BIST_REN,
  input  logic [9:0]  A_BIST_ADDR,
  input  logic [63:0] A_BIST_DIN,
  input  logic [63:0] A_BIST_BM,
  input  logic [63:0] READ_DATA
);

  logic clock;
  logic read;

  assign clock = A_BIST_EN ? A_BIST_CLK : A_CLK;
  assign read  = A_BIST_EN ? (A_BIST_MEN & A_BIST_REN) : (A_MEN & A_REN);

  always_ff @(posedge clock) begin
    if (read) begin
      A_DOUT <= READ_DATA;
    end
  end

endmodule
