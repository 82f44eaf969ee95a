// =============================================================================
// so_cmd_dec.sv : command packet decoder with draw set barriers
// =============================================================================

module so_cmd_dec (
  input  logic         clk,
  input  logic         rst_n,

  // command stream
  input  logic         cmd_valid,
  output logic         cmd_ready,
  input  logic [63:0]  cmd_data,

  // draw set broadcast
  output logic         cfg_valid,
  output logic         cfg_set,
  output logic [5:0]   cfg_addr,
  output logic [15:0]  cfg_data,

  // draw queue
  output logic         dq_valid,
  input  logic         dq_ready,
  output logic [15:0]  dq_draw,
  output logic         dq_set,
  output logic [15:0]  dq_first_seq,
  output logic [31:0]  dq_count,

  // retire events
  input  logic         decided,
  input  logic         drained,

  // stride write
  output logic         sw_valid,
  output logic         sw_set,
  output logic [1:0]   sw_buffer,
  output logic [11:0]  sw_stride,

  // buffer set-up
  output logic         bs_valid,
  output logic [1:0]   bs_buffer,
  output logic         bs_enable,
  output logic [39:2]  bs_addr,
  output logic [31:0]  bs_limit,
  output logic [31:0]  bs_remain,

  // mode and counter reset
  output logic         mode_valid,
  output logic         mode_independent,
  output logic         cr_valid,

  // flush and counter write
  output logic         br_valid,
  input  logic         br_ready,
  output logic         br_kind,
  output logic [39:6]  br_addr,
  input  logic         cw_done,
  output logic         br_taken
);

  localparam logic [3:0] OP_DRAW   = 4'h1;
  localparam logic [3:0] OP_DECL   = 4'h2;
  localparam logic [3:0] OP_STRIDE = 4'h3;
  localparam logic [3:0] OP_BUFFER = 4'h4;
  localparam logic [3:0] OP_MODE   = 4'h5;
  localparam logic [3:0] OP_FLUSH  = 4'h6;
  localparam logic [3:0] OP_CWRITE = 4'h7;
  localparam logic [3:0] OP_CRESET = 4'h8;

  localparam logic [5:0] CFG_STRIDE = 6'd32;
  localparam logic [5:0] CFG_DRAW   = 6'd36;

  logic        rst_q;

  logic [1:0]  word_q;
  logic        held_q;
  logic        free_q;
  logic [1:0]  settle_q;
  logic [8:0]  op_q;
  logic [15:0] number_q;
  logic [15:0] field_q;
  logic [12:0] entry_q;
  logic [39:0] word1_q;
  logic        count_zero_q;
  logic [31:2] size_q;
  logic [31:2] offset_q;

  logic        take;
  logic        go;
  logic        setup_low;
  logic        setup_high;
  logic        addr_carry_q;
  logic        diff_borrow_q;
  logic [14:0] diff_low_q;
  logic [15:0] addr_low;
  logic [15:0] diff_low;
  logic [15:0] diff_high;
  logic        setup_over;
  logic        first_multi;

  logic        is_draw;
  logic        is_decl;
  logic        is_stride;
  logic        is_buffer;
  logic        is_mode;
  logic        is_flush;
  logic        is_cwrite;
  logic        is_creset;
  logic        is_unknown;

  logic [1:0]  draws_q;
  logic        oldest_set_q;
  logic [1:0]  decided_pending_q;
  logic [1:0]  drained_pending_q;
  logic        set_busy;
  logic        no_draws;
  logic        no_draws_q;
  logic        start;
  logic        retire;

  logic        decl_go;
  logic        flush_go;
  logic        barrier_hold;
  logic        cw_wait_q;
  logic        cw_seen_q;

  always_ff @(posedge clk) begin
    rst_q <= rst_n;
  end

  // ---------------------------------------------------------------------------
  // Packet assembly
  // ---------------------------------------------------------------------------

  // A complete packet is held until it can be applied, and no further word is
  // taken meanwhile. cmd_ready is the register free_q, so the port loses one
  // cycle after each packet but the apply decision stays off its output path.
  // The word registers load whenever the port is ready, so cmd_valid reaches
  // only the few state flops.
  assign cmd_ready   = free_q & rst_q;
  assign held_q      = !free_q;
  assign take        = cmd_valid & cmd_ready;
  assign first_multi = (cmd_data[63:60] == OP_DRAW) |
                       (cmd_data[63:60] == OP_CWRITE) |
                       (cmd_data[63:60] == OP_BUFFER);

  always_ff @(posedge clk) begin
    if (!rst_q) begin
      word_q    <= 2'd0;
      free_q    <= 1'b1;
      settle_q  <= 2'd0;
    end else begin
      if (take) begin
        case (word_q)
          2'd0: begin
            word_q <= first_multi ? 2'd1 : 2'd0;
            free_q <= first_multi;
          end
          2'd1: begin
            word_q <= is_buffer ? 2'd2 : 2'd0;
            free_q <= is_buffer;
          end
          default: begin
            word_q <= 2'd0;
            free_q <= 1'b0;
          end
        endcase
      end else if (go) begin
        free_q <= 1'b1;
      end
      if (!held_q || go)
        settle_q <= 2'd0;
      else if (settle_q != 2'd2)
        settle_q <= settle_q + 2'd1;
    end
  end

  // last word of a flush or counter write, for axi_idle
  assign br_taken = take & (word_q == 2'd0 ? cmd_data[63:60] == OP_FLUSH
                                           : word_q == 2'd1 & is_cwrite);

  // The opcode is stored one-hot, because it steers every apply decision.
  always_ff @(posedge clk) begin
    if (cmd_ready && word_q == 2'd0) begin
      op_q     <= 9'd1 << (cmd_data[63:60] > OP_CRESET ? 4'd0 : cmd_data[63:60]);
      number_q <= cmd_data[47:32];
      field_q  <= cmd_data[31:16];
      entry_q  <= cmd_data[12:0];
    end
    if (cmd_ready && word_q == 2'd1) begin
      word1_q      <= cmd_data[39:0];
      count_zero_q <= (cmd_data[31:0] == 32'd0);
    end
    if (cmd_ready && word_q == 2'd2) begin
      size_q   <= cmd_data[63:34];
      offset_q <= cmd_data[31:2];
    end else if (setup_high) begin
      size_q   <= setup_over ? offset_q : size_q;
      offset_q <= setup_over ? 30'd0 : {diff_high[14:0], diff_low_q};
    end
    if (setup_low) begin
      word1_q[16:2] <= addr_low[14:0];
      addr_carry_q  <= addr_low[15];
      diff_low_q    <= diff_low[14:0];
      diff_borrow_q <= diff_low[15];
    end
    if (setup_high) begin
      word1_q[39:17] <= word1_q[39:17] + {8'd0, offset_q[31:17]} + {22'd0, addr_carry_q};
    end
  end

  // Buffer set-up spends two held cycles turning size and offset into the
  // limit and remaining space, and base and offset into the position
  // address, one half at a time, so that the commit loop loads them without
  // arithmetic.
  assign setup_low  = held_q & is_buffer & (settle_q == 2'd0);
  assign setup_high = held_q & is_buffer & (settle_q == 2'd1);
  assign addr_low   = {1'b0, word1_q[16:6], 4'b0000} + {1'b0, offset_q[16:2]};
  assign diff_low   = {1'b0, size_q[16:2]} - {1'b0, offset_q[16:2]};
  assign diff_high  = {1'b0, size_q[31:17]} - {1'b0, offset_q[31:17]} - {15'd0, diff_borrow_q};
  assign setup_over = diff_high[15];

  // opcode of the held packet
  assign is_unknown = op_q[0];
  assign is_draw    = op_q[OP_DRAW];
  assign is_decl    = op_q[OP_DECL];
  assign is_stride  = op_q[OP_STRIDE];
  assign is_buffer  = op_q[OP_BUFFER];
  assign is_mode    = op_q[OP_MODE];
  assign is_flush   = op_q[OP_FLUSH];
  assign is_cwrite  = op_q[OP_CWRITE];
  assign is_creset  = op_q[OP_CRESET];

  // ---------------------------------------------------------------------------
  // Started draws
  // ---------------------------------------------------------------------------

  // At most two draws are unretired, and then they hold different sets, so
  // the oldest set and a count describe the queue of started draws. The
  // empty flag has a register of its own, because it gates the buffer
  // set-up that selects most of the commit loop's state.
  assign set_busy = (draws_q == 2'd2) | ((draws_q == 2'd1) & (oldest_set_q == number_q[0]));
  assign no_draws = no_draws_q;
  assign start    = dq_valid & dq_ready;
  assign retire   = (decided_pending_q != 2'd0) & (drained_pending_q != 2'd0);

  always_ff @(posedge clk) begin
    if (!rst_q) begin
      draws_q           <= 2'd0;
      no_draws_q        <= 1'b1;
      oldest_set_q      <= 1'b0;
      decided_pending_q <= 2'd0;
      drained_pending_q <= 2'd0;
    end else begin
      draws_q           <= draws_q + {1'b0, start} - {1'b0, retire};
      no_draws_q        <= (draws_q + {1'b0, start} - {1'b0, retire}) == 2'd0;
      decided_pending_q <= decided_pending_q + {1'b0, decided} - {1'b0, retire};
      drained_pending_q <= drained_pending_q + {1'b0, drained} - {1'b0, retire};
      if (start && (no_draws || retire)) begin
        oldest_set_q <= number_q[0];
      end else if (retire) begin
        oldest_set_q <= !oldest_set_q;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Packet application
  // ---------------------------------------------------------------------------

  // Set writes wait for their set, barriers for every started draw. A buffer
  // set-up is offered to the commit loop, which takes it when its record
  // queue has room, so the queue count stays inside the commit loop.
  assign barrier_hold = cw_wait_q | cw_seen_q;

  assign dq_valid   = rst_q & held_q & is_draw & !count_zero_q & !set_busy;
  assign decl_go    = held_q & is_decl & !set_busy;
  assign sw_valid   = held_q & is_stride & !set_busy;
  assign bs_valid   = held_q & (settle_q == 2'd2) & is_buffer & no_draws;
  assign mode_valid = held_q & is_mode & no_draws;
  assign cr_valid   = held_q & is_creset & no_draws;
  assign br_valid   = rst_q & held_q & (is_flush | is_cwrite) & no_draws & !barrier_hold;
  assign flush_go   = br_valid & br_ready & is_flush;

  assign go = held_q & (is_unknown |
                        (is_draw & count_zero_q) |
                        start |
                        decl_go |
                        sw_valid |
                        (bs_valid & br_ready) |
                        mode_valid |
                        cr_valid |
                        flush_go |
                        (is_cwrite & cw_seen_q));

  // counter write waits for its line
  always_ff @(posedge clk) begin
    if (!rst_q) begin
      cw_wait_q <= 1'b0;
      cw_seen_q <= 1'b0;
    end else begin
      if (br_valid && br_ready && is_cwrite) begin
        cw_wait_q <= 1'b1;
      end else if (cw_done) begin
        cw_wait_q <= 1'b0;
      end
      if (cw_wait_q && cw_done) begin
        cw_seen_q <= 1'b1;
      end else if (go) begin
        cw_seen_q <= 1'b0;
      end
    end
  end

  // packet fields
  assign dq_draw          = number_q;
  assign dq_set           = number_q[0];
  assign dq_first_seq     = field_q;
  assign dq_count         = word1_q[31:0];

  assign sw_set           = number_q[0];
  assign sw_buffer        = field_q[1:0];
  assign sw_stride        = {entry_q[11:2], 2'b00};

  assign bs_buffer        = field_q[1:0];
  assign bs_enable        = entry_q[0];
  assign bs_addr          = word1_q[39:2];
  assign bs_limit         = {size_q, 2'b00};
  assign bs_remain        = {offset_q, 2'b00};

  assign mode_independent = entry_q[0];

  assign br_kind          = is_cwrite;
  assign br_addr          = word1_q[39:6];

  // ---------------------------------------------------------------------------
  // Draw set broadcast
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!rst_q) begin
      cfg_valid <= 1'b0;
    end else begin
      cfg_valid <= decl_go | sw_valid | start;
    end
  end

  always_ff @(posedge clk) begin
    cfg_set <= number_q[0];
    if (is_decl) begin
      cfg_addr <= {1'b0, field_q[4:0]};
      cfg_data <= {3'b000, entry_q};
    end else if (is_stride) begin
      cfg_addr <= CFG_STRIDE | {4'b0000, field_q[1:0]};
      cfg_data <= {4'b0000, entry_q[11:2], 2'b00};
    end else begin
      cfg_addr <= CFG_DRAW;
      cfg_data <= number_q;
    end
  end

endmodule
