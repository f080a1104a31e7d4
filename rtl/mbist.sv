// At-speed March C- and power-of-two address test through the BIST ports of every SRAM.
module mbist (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,
  input  logic        scan_en,
  output logic        bist_done,
  output logic        bist_fail,

  output logic        edge0_bist_en,
  output logic        edge0_men,
  output logic        edge0_wen,
  output logic        edge0_ren,
  output logic [8:0]  edge0_addr,
  output logic [31:0] edge0_din,
  input  logic [31:0] edge0_dout,

  output logic        edge1_bist_en,
  output logic        edge1_men,
  output logic        edge1_wen,
  output logic        edge1_ren,
  output logic [8:0]  edge1_addr,
  output logic [31:0] edge1_din,
  input  logic [31:0] edge1_dout,

  output logic        ring_bist_en,
  output logic        ring_men,
  output logic        ring_wen,
  output logic        ring_ren,
  output logic [8:0]  ring_addr,
  output logic [63:0] ring_din,
  input  logic [63:0] ring_dout,

  output logic        env_sum_a_bist_en,
  output logic        env_sum_a_men,
  output logic        env_sum_a_wen,
  output logic        env_sum_a_ren,
  output logic [8:0]  env_sum_a_addr,
  output logic [31:0] env_sum_a_din,
  input  logic [31:0] env_sum_a_dout,

  output logic        env_sq_a_bist_en,
  output logic        env_sq_a_men,
  output logic        env_sq_a_wen,
  output logic        env_sq_a_ren,
  output logic [8:0]  env_sq_a_addr,
  output logic [31:0] env_sq_a_din,
  input  logic [31:0] env_sq_a_dout,

  output logic        count_a_bist_en,
  output logic        count_a_men,
  output logic        count_a_wen,
  output logic        count_a_ren,
  output logic [8:0]  count_a_addr,
  output logic [31:0] count_a_din,
  input  logic [31:0] count_a_dout,

  output logic        res_sum_a_bist_en,
  output logic        res_sum_a_men,
  output logic        res_sum_a_wen,
  output logic        res_sum_a_ren,
  output logic [8:0]  res_sum_a_addr,
  output logic [31:0] res_sum_a_din,
  input  logic [31:0] res_sum_a_dout,

  output logic        res_sq_a_bist_en,
  output logic        res_sq_a_men,
  output logic        res_sq_a_wen,
  output logic        res_sq_a_ren,
  output logic [8:0]  res_sq_a_addr,
  output logic [31:0] res_sq_a_din,
  input  logic [31:0] res_sq_a_dout,

  output logic        env_sum_b_bist_en,
  output logic        env_sum_b_men,
  output logic        env_sum_b_wen,
  output logic        env_sum_b_ren,
  output logic [8:0]  env_sum_b_addr,
  output logic [31:0] env_sum_b_din,
  input  logic [31:0] env_sum_b_dout,

  output logic        env_sq_b_bist_en,
  output logic        env_sq_b_men,
  output logic        env_sq_b_wen,
  output logic        env_sq_b_ren,
  output logic [8:0]  env_sq_b_addr,
  output logic [31:0] env_sq_b_din,
  input  logic [31:0] env_sq_b_dout,

  output logic        count_b_bist_en,
  output logic        count_b_men,
  output logic        count_b_wen,
  output logic        count_b_ren,
  output logic [8:0]  count_b_addr,
  output logic [31:0] count_b_din,
  input  logic [31:0] count_b_dout,

  output logic        res_sum_b_bist_en,
  output logic        res_sum_b_men,
  output logic        res_sum_b_wen,
  output logic        res_sum_b_ren,
  output logic [8:0]  res_sum_b_addr,
  output logic [31:0] res_sum_b_din,
  input  logic [31:0] res_sum_b_dout,

  output logic        res_sq_b_bist_en,
  output logic        res_sq_b_men,
  output logic        res_sq_b_wen,
  output logic        res_sq_b_ren,
  output logic [8:0]  res_sq_b_addr,
  output logic [31:0] res_sq_b_din,
  input  logic [31:0] res_sq_b_dout
);

  localparam int PortCount = 13;
  localparam int DataBits  = 448;           // twelve 32-bit ports and the 64-bit ring

  // Port order: edge0, edge1, ring, bank port A x5 (group 0), then bank port B x5 (group 1)
  localparam int FirstGroupB = 8;

  typedef enum logic [2:0] {
    StIdle,
    StEnable,
    StMarch,
    StPow2,
    StDrain,
    StDone,
    StExit
  } state_t;

  // OWN RESET SYNCHRONIZER
  // Bypassed only while shifting, not in bist mode, so every sequencer flop leaves reset on the same
  // clk edge at speed, and scan data passing through the synchronizer can not reset the sequencer
  logic bist_rst_n;

  rst_sync u_rst_sync (
    .clk       (clk),
    .rst_n_in  (rst_n),
    .test_mode (scan_en),
    .rst_n_out (bist_rst_n)
  );

  // SEQUENCER STATE
  state_t     state_q;
  logic [2:0] wait_count_q;
  logic       phase_q;                      // 0: single-port SRAMs and bank port A, 1: bank port B
  logic [2:0] element_q;                    // March C- element 0..5
  logic       second_q;                     // second operation of a two-operation element
  logic [8:0] march_addr_q;
  logic [3:0] pow2_step_q;
  logic       done_q;
  logic       run_ok;

  assign run_ok = test_mode & ~scan_en;

  // MARCH C- DECODE
  logic double_op;
  logic descending;
  logic last_addr;
  logic march_read;
  logic march_bit;

  assign double_op  = (element_q != 3'd0) & (element_q != 3'd5);
  assign descending = (element_q == 3'd3) | (element_q == 3'd4);
  assign last_addr  = descending ? (march_addr_q == 9'd0) : (march_addr_q == 9'd511);
  assign march_read = (element_q == 3'd5) | (double_op & ~second_q);

  // Elements 1 and 3 read 0 and write 1, elements 2 and 4 read 1 and write 0
  assign march_bit  = double_op & (second_q ? element_q[0] : ~element_q[0]);

  // POWER-OF-TWO PASS DECODE
  // Steps: 0 w X, 1 r X, 2 w ~X, 3 r ~X, 4 w X (all at 0), 5..13 w ~X at 1..256, 14 r X at 0
  logic       pow2_read;
  logic       pow2_bit;
  logic [8:0] pow2_addr;

  assign pow2_read = (pow2_step_q == 4'd1) | (pow2_step_q == 4'd3) | (pow2_step_q == 4'd14);
  assign pow2_bit  = (pow2_step_q == 4'd0) | (pow2_step_q == 4'd1) | (pow2_step_q == 4'd4) | (pow2_step_q == 4'd14);

  always_comb begin
    pow2_addr = '0;
    if (pow2_step_q >= 4'd5 && pow2_step_q <= 4'd13) begin
      pow2_addr = 9'd1 << (pow2_step_q - 4'd5);
    end
  end

  // SEQUENCER
  always_ff @(posedge clk or negedge bist_rst_n) begin
    if (!bist_rst_n) begin
      state_q      <= StIdle;
      wait_count_q <= '0;
      phase_q      <= 1'b0;
      element_q    <= '0;
      second_q     <= 1'b0;
      march_addr_q <= '0;
      pow2_step_q  <= '0;
      done_q       <= 1'b0;
    end else begin
      unique case (state_q)
        StIdle: begin
          if (run_ok && !done_q) begin
            state_q      <= StEnable;
            wait_count_q <= '0;
          end
        end

        StEnable: begin
          wait_count_q <= wait_count_q + 3'd1;
          if (!run_ok) begin
            state_q      <= StExit;
            wait_count_q <= '0;
          end else if (wait_count_q == 3'd3) begin
            state_q      <= StMarch;
            phase_q      <= 1'b0;
            element_q    <= '0;
            second_q     <= 1'b0;
            march_addr_q <= '0;
          end
        end

        StMarch: begin
          if (!run_ok) begin
            state_q      <= StExit;
            wait_count_q <= '0;
          end else if (double_op && !second_q) begin
            second_q <= 1'b1;
          end else begin
            second_q <= 1'b0;
            if (!last_addr) begin
              march_addr_q <= descending ? march_addr_q - 9'd1 : march_addr_q + 9'd1;
            end else if (element_q == 3'd5) begin
              state_q     <= StPow2;
              pow2_step_q <= '0;
            end else begin
              element_q    <= element_q + 3'd1;
              march_addr_q <= (element_q == 3'd2 || element_q == 3'd3) ? 9'd511 : 9'd0;
            end
          end
        end

        StPow2: begin
          pow2_step_q <= pow2_step_q + 4'd1;
          if (!run_ok) begin
            state_q      <= StExit;
            wait_count_q <= '0;
          end else if (pow2_step_q == 4'd14) begin
            if (!phase_q) begin
              state_q      <= StMarch;
              phase_q      <= 1'b1;
              element_q    <= '0;
              second_q     <= 1'b0;
              march_addr_q <= '0;
            end else begin
              state_q      <= StDrain;
              wait_count_q <= '0;
            end
          end
        end

        StDrain: begin
          wait_count_q <= wait_count_q + 3'd1;
          if (wait_count_q == 3'd7) begin
            state_q <= StDone;
            done_q  <= 1'b1;
          end
        end

        StDone: begin
          if (!run_ok) begin
            state_q      <= StExit;
            wait_count_q <= '0;
          end
        end

        StExit: begin
          wait_count_q <= wait_count_q + 3'd1;
          if (wait_count_q == 3'd2) begin
            state_q <= StIdle;
          end
        end

        default: begin
          state_q <= StIdle;
        end
      endcase
    end
  end

  // CENTRAL OPERATION REGISTER
  logic       seq_bist_en_q;
  logic       seq_men_q;
  logic       seq_read_q;
  logic [8:0] seq_addr_q;
  logic [1:0] seq_pattern_q;                // {alternate, bit}: word bit i = bit ^ (alternate & i[0])
  logic       seq_group_q;
  logic       op_active;

  assign op_active = (state_q == StMarch) | (state_q == StPow2);

  // In StExit the enable stays up one cycle after the last operation so BIST_MEN is low around its fall
  always_ff @(posedge clk or negedge bist_rst_n) begin
    if (!bist_rst_n) begin
      seq_bist_en_q <= 1'b0;
      seq_men_q     <= 1'b0;
      seq_read_q    <= 1'b0;
      seq_addr_q    <= '0;
      seq_pattern_q <= '0;
      seq_group_q   <= 1'b0;
    end else begin
      seq_bist_en_q <= (state_q != StIdle) & ~((state_q == StExit) & (wait_count_q != 3'd0));
      seq_men_q     <= op_active;
      seq_read_q    <= (state_q == StMarch) ? march_read : pow2_read;
      seq_addr_q    <= (state_q == StMarch) ? march_addr_q : pow2_addr;
      seq_pattern_q <= (state_q == StMarch) ? {1'b0, march_bit} : {1'b1, pow2_bit};
      seq_group_q   <= phase_q;
    end
  end

  // PORT STAGES AND COMPARATORS
  // Every port keeps its own copy of the operation register so the copy can sit beside its macro.
  // The copies are equal from reset on, so synthesis must be told to keep them.
  logic [PortCount-1:0]   port_bist_en;
  logic [PortCount-1:0]   port_men;
  logic [PortCount-1:0]   port_wen;
  logic [PortCount-1:0]   port_ren;
  logic [PortCount*9-1:0] port_addr;
  logic [DataBits-1:0]    port_din;
  logic [DataBits-1:0]    port_dout;
  logic [PortCount-1:0]   port_fail;

  assign port_dout = {res_sq_b_dout,
                     res_sum_b_dout,
                     count_b_dout,
                     env_sq_b_dout,
                     env_sum_b_dout,
                     res_sq_a_dout,
                     res_sum_a_dout,
                     count_a_dout,
                     env_sq_a_dout,
                     env_sum_a_dout,
                     ring_dout,
                     edge1_dout,
                     edge0_dout};

  for (genvar i = 0; i < PortCount; i++) begin : g_port
    localparam int Width  = (i == 2) ? 64 : 32;
    localparam int Offset = (i > 2) ? i * 32 + 32 : i * 32;
    localparam bit Group  = (i >= FirstGroupB);

    logic       bist_en_q;
    logic       men_q;
    logic       read_q;
    logic [8:0] addr_q;
    logic [1:0] pattern_q;
    logic       check_mem_q;                // read sampled by the SRAM
    logic [1:0] pattern_mem_q;
    logic       check_out_q;                // its data now in the wrapper's dout register
    logic [1:0] pattern_out_q;
    logic       fail_q;
    logic [Width-1:0] expected;

    always_ff @(posedge clk or negedge bist_rst_n) begin
      if (!bist_rst_n) begin
        bist_en_q     <= 1'b0;
        men_q         <= 1'b0;
        read_q        <= 1'b0;
        addr_q        <= '0;
        pattern_q     <= '0;
        check_mem_q   <= 1'b0;
        pattern_mem_q <= '0;
        check_out_q   <= 1'b0;
        pattern_out_q <= '0;
        fail_q        <= 1'b0;
      end else begin
        bist_en_q     <= seq_bist_en_q;
        men_q         <= seq_men_q & (seq_group_q == Group);
        read_q        <= seq_read_q;
        addr_q        <= seq_addr_q;
        pattern_q     <= seq_pattern_q;
        check_mem_q   <= men_q & read_q;
        pattern_mem_q <= pattern_q;
        check_out_q   <= check_mem_q;
        pattern_out_q <= pattern_mem_q;
        if (check_out_q && port_dout[Offset +: Width] != expected) begin
          fail_q <= 1'b1;
        end
      end
    end

    assign expected = {Width{pattern_out_q[0]}} ^ ({(Width / 2){2'b10}} & {Width{pattern_out_q[1]}});

    assign port_bist_en[i]           = bist_en_q;
    assign port_men[i]               = men_q;
    assign port_wen[i]               = ~read_q;
    assign port_ren[i]               = read_q;
    assign port_addr[i*9 +: 9]       = addr_q;
    assign port_din[Offset +: Width] = {Width{pattern_q[0]}} ^ ({(Width / 2){2'b10}} & {Width{pattern_q[1]}});
    assign port_fail[i]              = fail_q;
  end

  // RESULT
  logic done_out_q;
  logic fail_out_q;

  always_ff @(posedge clk or negedge bist_rst_n) begin
    if (!bist_rst_n) begin
      done_out_q <= 1'b0;
      fail_out_q <= 1'b0;
    end else begin
      done_out_q <= done_q;
      fail_out_q <= |port_fail;
    end
  end

  assign bist_done = done_out_q;
  assign bist_fail = fail_out_q;

  // PORT MAP
  assign edge0_bist_en = port_bist_en[0];
  assign edge0_men     = port_men[0];
  assign edge0_wen     = port_wen[0];
  assign edge0_ren     = port_ren[0];
  assign edge0_addr    = port_addr[8:0];
  assign edge0_din     = port_din[31:0];

  assign edge1_bist_en = port_bist_en[1];
  assign edge1_men     = port_men[1];
  assign edge1_wen     = port_wen[1];
  assign edge1_ren     = port_ren[1];
  assign edge1_addr    = port_addr[17:9];
  assign edge1_din     = port_din[63:32];

  assign ring_bist_en = port_bist_en[2];
  assign ring_men     = port_men[2];
  assign ring_wen     = port_wen[2];
  assign ring_ren     = port_ren[2];
  assign ring_addr    = port_addr[26:18];
  assign ring_din     = port_din[127:64];

  assign env_sum_a_bist_en = port_bist_en[3];
  assign env_sum_a_men     = port_men[3];
  assign env_sum_a_wen     = port_wen[3];
  assign env_sum_a_ren     = port_ren[3];
  assign env_sum_a_addr    = port_addr[35:27];
  assign env_sum_a_din     = port_din[159:128];

  assign env_sq_a_bist_en = port_bist_en[4];
  assign env_sq_a_men     = port_men[4];
  assign env_sq_a_wen     = port_wen[4];
  assign env_sq_a_ren     = port_ren[4];
  assign env_sq_a_addr    = port_addr[44:36];
  assign env_sq_a_din     = port_din[191:160];

  assign count_a_bist_en = port_bist_en[5];
  assign count_a_men     = port_men[5];
  assign count_a_wen     = port_wen[5];
  assign count_a_ren     = port_ren[5];
  assign count_a_addr    = port_addr[53:45];
  assign count_a_din     = port_din[223:192];

  assign res_sum_a_bist_en = port_bist_en[6];
  assign res_sum_a_men     = port_men[6];
  assign res_sum_a_wen     = port_wen[6];
  assign res_sum_a_ren     = port_ren[6];
  assign res_sum_a_addr    = port_addr[62:54];
  assign res_sum_a_din     = port_din[255:224];

  assign res_sq_a_bist_en = port_bist_en[7];
  assign res_sq_a_men     = port_men[7];
  assign res_sq_a_wen     = port_wen[7];
  assign res_sq_a_ren     = port_ren[7];
  assign res_sq_a_addr    = port_addr[71:63];
  assign res_sq_a_din     = port_din[287:256];

  assign env_sum_b_bist_en = port_bist_en[8];
  assign env_sum_b_men     = port_men[8];
  assign env_sum_b_wen     = port_wen[8];
  assign env_sum_b_ren     = port_ren[8];
  assign env_sum_b_addr    = port_addr[80:72];
  assign env_sum_b_din     = port_din[319:288];

  assign env_sq_b_bist_en = port_bist_en[9];
  assign env_sq_b_men     = port_men[9];
  assign env_sq_b_wen     = port_wen[9];
  assign env_sq_b_ren     = port_ren[9];
  assign env_sq_b_addr    = port_addr[89:81];
  assign env_sq_b_din     = port_din[351:320];

  assign count_b_bist_en = port_bist_en[10];
  assign count_b_men     = port_men[10];
  assign count_b_wen     = port_wen[10];
  assign count_b_ren     = port_ren[10];
  assign count_b_addr    = port_addr[98:90];
  assign count_b_din     = port_din[383:352];

  assign res_sum_b_bist_en = port_bist_en[11];
  assign res_sum_b_men     = port_men[11];
  assign res_sum_b_wen     = port_wen[11];
  assign res_sum_b_ren     = port_ren[11];
  assign res_sum_b_addr    = port_addr[107:99];
  assign res_sum_b_din     = port_din[415:384];

  assign res_sq_b_bist_en = port_bist_en[12];
  assign res_sq_b_men     = port_men[12];
  assign res_sq_b_wen     = port_wen[12];
  assign res_sq_b_ren     = port_ren[12];
  assign res_sq_b_addr    = port_addr[116:108];
  assign res_sq_b_din     = port_din[447:416];

endmodule
