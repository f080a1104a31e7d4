// Read-modify-write pipeline of one profile bank, with same-bin forwarding.
module profile_bank #(
  parameter bit SPLIT = 1'b0          // two independent 16-bit counters in one word
) (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        upd_valid,
  input  logic [8:0]  upd_bin,
  input  logic [31:0] upd_inc,
  input  logic [1:0]  carry_in,       // ORed into bits 25:24 of the new word
  output logic [1:0]  carry_out,      // 16-bit halves that wrap in this update

  input  logic        clear_active,
  input  logic [8:0]  clear_addr,

  input  logic        rd_req,
  input  logic [8:0]  rd_addr,

  output logic        a_men,
  output logic        a_wen,
  output logic [8:0]  a_addr,
  output logic [31:0] a_din,
  output logic        b_men,
  output logic        b_ren,
  output logic [8:0]  b_addr,
  input  logic [31:0] b_dout_q
);

  // REQUEST STAGE
  logic        req_valid;
  logic [8:0]  req_bin;
  logic [31:0] req_inc;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      req_valid <= 1'b0;
    end else begin
      req_valid <= upd_valid;
    end
  end

  always_ff @(posedge clk) begin
    req_bin <= upd_bin;
    req_inc <= upd_inc;
  end

  // Stream reads win over read-out, which only runs while no run is active
  assign b_ren = req_valid | rd_req;
  assign b_men = b_ren;
  assign b_addr = req_valid ? req_bin : rd_addr;

  // READ STAGES
  logic        read_valid;
  logic [8:0]  read_bin;
  logic [31:0] read_inc;
  logic        update_valid;
  logic [8:0]  update_bin;
  logic [31:0] update_inc;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_valid <= 1'b0;
      update_valid <= 1'b0;
    end else begin
      read_valid <= req_valid;
      update_valid <= read_valid;
    end
  end

  always_ff @(posedge clk) begin
    read_bin <= req_bin;
    read_inc <= req_inc;
    update_bin <= read_bin;
    update_inc <= read_inc;
  end

  // FORWARDING
  // The read of an update in the update stage was sampled one edge before the write of
  // the previous cycle and on the same edge as the write two cycles back, where the macro
  // returns undefined data. Both writes are kept per cycle, idle cycles included, and
  // override the read data when the bin matches. Hit flags are compared a cycle early.
  logic        write1_valid;
  logic [8:0]  write1_bin;
  logic [31:0] write1_data;
  logic [31:0] write2_data;
  logic        hit1;
  logic        hit2;
  logic [31:0] old_value;
  logic [31:0] new_value;
  logic [31:0] sum;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      hit1 <= 1'b0;
      hit2 <= 1'b0;
      write1_valid <= 1'b0;
    end else begin
      hit1 <= read_valid & update_valid & (read_bin == update_bin);
      hit2 <= read_valid & write1_valid & (read_bin == write1_bin);
      write1_valid <= update_valid;
    end
  end

  always_ff @(posedge clk) begin
    write1_bin <= update_bin;
    write1_data <= new_value;
    write2_data <= write1_data;
  end

  // UPDATE STAGE
  always_comb begin
    if (hit1) begin
      old_value = write1_data;
    end else if (hit2) begin
      old_value = write2_data;
    end else begin
      old_value = b_dout_q;
    end
  end

  if (SPLIT) begin : g_split
    assign sum[31:16] = old_value[31:16] + update_inc[31:16];
    assign sum[15:0] = old_value[15:0] + update_inc[15:0];
  end else begin : g_full
    assign sum = old_value + update_inc;
  end

  assign new_value = {sum[31:26], sum[25:24] | carry_in, sum[23:0]};

  assign carry_out[1] = update_inc[16] & (&old_value[31:16]);
  assign carry_out[0] = update_inc[0] & (&old_value[15:0]);

  // The start-of-run clear has sole use of port A
  assign a_wen = clear_active | update_valid;
  assign a_men = a_wen;
  assign a_addr = clear_active ? clear_addr : update_bin;
  assign a_din = clear_active ? 32'd0 : new_value;

endmodule
