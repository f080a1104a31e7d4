// Record FIFO on the single-port ring SRAM, with one record read ahead for the port.
module record_ring (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        rec_write,
  input  logic [63:0] rec_word,
  input  logic        rec_enable,

  output logic        out_valid,
  output logic [63:0] out_word,
  input  logic        out_take,

  output logic [9:0]  ring_level,
  output logic        ring_drop,

  output logic        mem_men,
  output logic        mem_wen,
  output logic        mem_ren,
  output logic [8:0]  mem_addr,
  output logic [63:0] mem_din,
  input  logic [63:0] mem_dout_q
);

  logic [8:0] write_pointer;
  logic [8:0] read_pointer;
  logic [1:0] read_pipe;
  logic       write_ok;
  logic       read_issue;

  // A finish write has the port to itself in its cycle, and the read waits
  assign write_ok = rec_write & !ring_level[9];
  assign read_issue = !rec_write & rec_enable & (ring_level != 10'd0) & !out_valid & (read_pipe == 2'b00);

  assign mem_wen = write_ok;
  assign mem_ren = read_issue;
  assign mem_men = write_ok | read_issue;
  assign mem_addr = write_ok ? write_pointer : read_pointer;
  assign mem_din = rec_word;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pointer <= 9'd0;
      read_pointer <= 9'd0;
      ring_level <= 10'd0;
      read_pipe <= 2'b00;
      out_valid <= 1'b0;
      ring_drop <= 1'b0;
    end else begin
      ring_drop <= rec_write & ring_level[9];
      read_pipe <= {read_pipe[0], read_issue};
      if (write_ok) begin
        write_pointer <= write_pointer + 9'd1;
      end
      if (read_issue) begin
        read_pointer <= read_pointer + 9'd1;
      end
      ring_level <= ring_level + {9'd0, write_ok} - {9'd0, read_issue};
      if (read_pipe[1]) begin
        out_valid <= 1'b1;
      end else if (out_take) begin
        out_valid <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (read_pipe[1]) begin
      out_word <= mem_dout_q;
    end
  end

endmodule
