// Bank read sequencing against its mutant, with every input of the block left free.
module read_seq_miter (
  input logic        clk,
  input logic        rst_n,
  input logic        bank_start,
  input logic [14:0] op_addr_q,
  input logic        bank_rd_valid,
  input logic [31:0] bank_rd_data,
  input logic        op_valid_q,
  input logic        op_write_q,
  input logic        bank_space,
  input logic [31:0] reg_rdata
);

  logic init = 1'b1;

  read_seq        u_original (.*, .observed());
  read_seq_mutant u_mutant   (.*, .observed());

  always_ff @(posedge clk) init <= 1'b0;

  always_comb begin
    if (init) assume (!rst_n);
    if (!init) outputs_equal: assert (u_original.observed == u_mutant.observed);
  end

endmodule
