// Byte streamer of the record port with its forwarded clock and test-mode output select.
module record_port (
  input  logic        clk,
  input  logic        rst_core_n,
  input  logic        rst_n,

  input  logic        rec_enable,
  input  logic        out_valid,
  input  logic [63:0] out_word,
  output logic        out_take,

  input  logic        test_mode,
  input  logic        scan_en,
  input  logic [7:0]  scan_out,

  output logic        rec_clk,
  output logic        rec_valid,
  output logic [7:0]  rec_data
);

  logic        rec_clk_q;
  logic        scan_view;
  logic        rec_valid_q;
  logic [7:0]  rec_data_q;
  logic        sending;
  logic [2:0]  byte_count;
  logic [63:0] word;
  logic        rec_clk_rising;

  // CLOCK DIVIDER
  // Runs from chip reset, so rec_clk keeps going through a soft reset
  always_ff @(posedge clk or negedge rst_core_n) begin
    if (!rst_core_n) begin
      rec_clk_q <= 1'b0;
    end else begin
      rec_clk_q <= !rec_clk_q;
    end
  end

  assign rec_clk_rising = !rec_clk_q;

  // BYTE SEQUENCE
  assign out_take = rec_clk_rising & (!sending | (byte_count == 3'd7)) & out_valid & rec_enable;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sending <= 1'b0;
      byte_count <= 3'd0;
      word <= 64'd0;
    end else if (rec_clk_rising) begin
      if (sending && byte_count != 3'd7) begin
        byte_count <= byte_count + 3'd1;
      end else begin
        sending <= out_take;
        byte_count <= 3'd0;
      end
      if (out_take) begin
        word <= out_word;
      end else begin
        word <= {word[55:0], 8'd0};
      end
    end
  end

  // OUTPUT FLOPS
  // Launched on the falling clk edge a quarter rec_clk period after rec_clk rises, which
  // centres the data between the receiver's sampling edges
  always_ff @(negedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rec_valid_q <= 1'b0;
      rec_data_q <= 8'd0;
    end else if (rec_clk_q) begin
      rec_valid_q <= sending;
      rec_data_q <= word[63:56];
    end
  end

  assign rec_clk = rec_clk_q;
  assign rec_valid = rec_valid_q & !test_mode;
  // Scan outputs only while shifting, so that in bist mode the port keeps its record timing
  assign scan_view = test_mode & scan_en;
  assign rec_data = scan_view ? scan_out : rec_data_q;

endmodule
