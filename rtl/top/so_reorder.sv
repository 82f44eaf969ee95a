// =============================================================================
// so_reorder.sv : restores draw order of the four partitions' words
// =============================================================================

module so_reorder
  import so_pkg::*;
(
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,

  input  logic [3:0]        out_valid,
  input  logic [3:0][511:0] out_data,
  input  logic [3:0][15:0]  out_strb,
  input  logic [3:0][19:0]  out_count,
  input  logic [3:0][15:0]  out_seq,
  input  logic [3:0][1:0]   out_nvert,
  input  logic [3:0]        out_last,
  output logic [3:0]        out_credit,

  input  logic              dq_valid,
  output logic              dq_ready,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [15:0]       dq_draw,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic              dq_set,
  input  logic [15:0]       dq_first_seq,
  input  logic [31:0]       dq_count,

  output logic [1:0][15:0]  win_start,
  output logic [1:0][15:0]  win_end,
  output logic [1:0]        win_wrap,
  output logic [1:0]        win_all,

  output logic              desc_valid,
  input  logic              desc_ready,
  output logic [15:0]       desc_seq,
  output logic [1:0]        desc_nvert,
  output logic              desc_set,
  output logic              desc_first,
  output logic              desc_last,

  output logic              word_valid,
  input  logic              word_ready,
  output logic [511:0]      word_data,
  output logic [15:0]       word_strb,
  output logic [19:0]       word_count,
  output logic              word_last,

  output logic              drained
);

  // A popped word reaches the output queue three edges later, so four
  // entries keep one word a cycle.
  localparam int WORD_SLOTS = 4;
  localparam int DESC_SLOTS = 4;

  logic rst_q;

  always_ff @(posedge clk)
    rst_q <= rst_n;

  // ---------------------------------------------------------------------------
  // Queues, read data merged along the spine from west to east
  // ---------------------------------------------------------------------------
  logic [15:0]      expect_seq;
  logic [15:0]      expect_plus;
  logic             expect_ones;
  logic             stale_q;
  logic             draw_load;
  logic [3:0]       head_match;
  logic [3:0][1:0]  head_nvert;
  logic [3:0]       head_ready;
  logic [3:0]       head_busy;
  logic [3:0]       pop;
  logic             start;
  logic             open;
  logic             word_room;
  logic             draw_valid;
  logic             draw_left_one;
  logic             next_valid;
  logic [3:0][548:0] chain_in;
  logic [3:0][548:0] chain_out;

  // The chain carries each word with its metadata and is cut at the middle
  // of the spine. The west pair's word is registered there and the east
  // pair's word at the chain's end, both in the cycle after the read, and the
  // two registers are ORed into the word queue in the next cycle.
  assign chain_in[0] = '0;
  assign chain_in[1] = chain_out[0];
  assign chain_in[2] = '0;
  assign chain_in[3] = chain_out[2];

  // clusters 0 and 2 sit under the west partitions, 1 and 3 under the east
  for (genvar n = 0; n < 4; n++) begin : g_queue
    localparam int POS = 2 * (n % 2) + n / 2;

    so_reorder_queue u_queue (
      .clk        (clk),
      .rst_q      (rst_q),
      .scan_en    (scan_en),
      .part_valid (out_valid[n]),
      .part_data  (out_data[n]),
      .part_strb  (out_strb[n]),
      .part_count (out_count[n]),
      .part_seq   (out_seq[n]),
      .part_nvert (out_nvert[n]),
      .part_last  (out_last[n]),
      .credit     (out_credit[n]),
      .expect_seq    (expect_seq),
      .expect_plus   (expect_plus),
      .recheck       (stale_q),
      .open          (open),
      .word_room     (word_room),
      .draw_valid    (draw_valid),
      .draw_left_one (draw_left_one),
      .next_valid    (next_valid),
      .peer_match    (head_match),
      .peer_ready    (head_ready),
      .peer_busy     (head_busy),
      .head_match (head_match[n]),
      .head_nvert (head_nvert[n]),
      .head_ready (head_ready[n]),
      .head_busy  (head_busy[n]),
      .chain_in   (chain_in[POS]),
      .chain_out  (chain_out[POS])
    );
  end

  // ---------------------------------------------------------------------------
  // Draw queue: current draw and one waiting
  // ---------------------------------------------------------------------------
  logic        draw_set;
  logic [31:0] draw_left;
  logic        draw_first;
  logic        next_set;
  logic [15:0] next_first_seq;
  logic [31:0] next_count;
  logic        dq_push;

  assign dq_ready  = !next_valid & rst_q;
  assign dq_push   = dq_valid & dq_ready;
  assign draw_load = next_valid & (!draw_valid | (start & draw_left_one));

  // The head match flags are rebuilt in the cycle after a draw is loaded,
  // and no primitive starts in it.
  always_ff @(posedge clk) begin
    if (!rst_q) begin
      draw_valid <= 1'b0;
      next_valid <= 1'b0;
      stale_q    <= 1'b0;
    end else begin
      stale_q <= draw_load;

      if (draw_load)
        draw_valid <= 1'b1;
      else if (start && draw_left_one)
        draw_valid <= 1'b0;

      // an empty draw is taken and dropped
      if (dq_push)
        next_valid <= dq_count != '0;
      else if (draw_load)
        next_valid <= 1'b0;
    end
  end

  // expect_plus is the next sequence number, stepped with a registered carry
  // out of its low byte (expect_ones), because the late start selects it.
  always_ff @(posedge clk) begin
    if (dq_push) begin
      next_set       <= dq_set;
      next_first_seq <= dq_first_seq;
      next_count     <= dq_count;
    end

    if (draw_load) begin
      draw_set      <= next_set;
      expect_seq    <= next_first_seq;
      expect_plus   <= next_first_seq + 16'd1;
      expect_ones   <= next_first_seq[7:0] == 8'hfe;
      draw_left     <= next_count;
      draw_left_one <= next_count == 32'd1;
      draw_first    <= 1'b1;
    end else if (start) begin
      expect_seq    <= expect_plus;
      expect_plus   <= {expect_plus[15:8] + {7'd0, expect_ones}, expect_plus[7:0] + 8'd1};
      expect_ones   <= expect_plus[7:0] == 8'hfe;
      draw_left     <= draw_left - 32'd1;
      draw_left_one <= draw_left == 32'd2;
      draw_first    <= 1'b0;
    end
  end

  // ---------------------------------------------------------------------------
  // Sequence window of each set's draw, from its next primitive to its end
  // ---------------------------------------------------------------------------

  for (genvar s = 0; s < 2; s++) begin : g_window
    logic        current;
    logic        waiting;
    logic [15:0] first;
    logic [31:0] left;
    logic [16:0] stop;

    assign current = draw_valid & (draw_set == 1'(s));
    assign waiting = next_valid & (next_set == 1'(s));
    assign first   = current ? expect_seq : next_first_seq;
    assign left    = current ? draw_left : next_count;
    assign stop    = {1'b0, first} + {1'b0, left[15:0]};

    assign win_start[s] = {16{current | waiting}} & first;
    assign win_end[s]   = {16{current | waiting}} & stop[15:0];
    assign win_wrap[s]  = (current | waiting) & stop[16];
    assign win_all[s]   = (current | waiting) & (left[31:16] != '0);
  end

  // ---------------------------------------------------------------------------
  // Selection: start the expected primitive, then read its words in order
  // ---------------------------------------------------------------------------
  logic                 in_prim;
  logic                 prim_draw_last;
  logic                 pop_d1;
  logic                 pop_d2;
  logic                 last_draw_d1;
  logic                 last_draw_d2;
  logic [$clog2(WORD_SLOTS+1)-1:0] word_count_q;
  logic [$clog2(WORD_SLOTS+1)-1:0] word_used_q;
  logic [$clog2(DESC_SLOTS+1)-1:0] desc_count_q;
  logic                 desc_room;
  logic [3:0]           startable;
  logic [3:0]           start_pick;
  logic                 any_pop;
  logic [1:0]           pop_nvert;

  // word_used_q counts the stored words and the two in flight, a cycle
  // ahead of the old sum. Nothing pops without room, so it never passes
  // WORD_SLOTS (a power of two), and its top bit is the full flag.
  assign word_room = !word_used_q[$clog2(WORD_SLOTS+1)-1];
  assign desc_room = 32'(desc_count_q) < DESC_SLOTS;

  // the queues take the same decision from the same flags
  assign open      = draw_valid & !stale_q & word_room & desc_room;
  assign in_prim   = head_busy != '0;
  assign startable = head_match & head_ready;
  assign start     = open & !in_prim & (startable != '0);

  always_comb begin
    if (start)
      start_pick = startable;
    else
      start_pick = '0;
  end

  assign pop = start_pick | (head_busy & head_ready & {4{word_room}});

  assign any_pop = pop != '0;

  always_comb begin
    pop_nvert = '0;
    for (int n = 0; n < 4; n++)
      pop_nvert = pop_nvert | ({2{start_pick[n]}} & head_nvert[n]);
  end

  always_ff @(posedge clk) begin
    if (start)
      prim_draw_last <= draw_left_one;
  end

  // ---------------------------------------------------------------------------
  // Merge registers, at the middle and at the end of the chain
  // ---------------------------------------------------------------------------
  logic [548:0] west_word;
  logic [548:0] east_word;

  for (genvar g = 0; g < 4; g++) begin : g_merge
    logic         merge_clk;
    logic [127:0] west_part;
    logic [127:0] east_part;

    so_clock_gate u_merge_gate (
      .clk     (clk),
      .enable  (pop_d1),
      .scan_en (scan_en),
      .gclk    (merge_clk)
    );

    always_ff @(posedge merge_clk) begin
      west_part <= chain_out[1][37 + 128*g +: 128];
      east_part <= chain_out[3][37 + 128*g +: 128];
    end

    assign west_word[37 + 128*g +: 128] = west_part;
    assign east_word[37 + 128*g +: 128] = east_part;

    if (g == 0) begin : g_meta
      logic [36:0] west_meta;
      logic [36:0] east_meta;

      always_ff @(posedge merge_clk) begin
        west_meta <= chain_out[1][36:0];
        east_meta <= chain_out[3][36:0];
      end

      assign west_word[36:0] = west_meta;
      assign east_word[36:0] = east_meta;
    end
  end

  // A draw is drained when its last word reaches the merge registers, two
  // cycles after its pop, because the word's last flag travels with it.
  always_ff @(posedge clk) begin
    if (!rst_q) begin
      pop_d1       <= 1'b0;
      pop_d2       <= 1'b0;
      last_draw_d1 <= 1'b0;
      last_draw_d2 <= 1'b0;
      drained      <= 1'b0;
    end else begin
      pop_d1       <= any_pop;
      pop_d2       <= pop_d1;
      last_draw_d1 <= any_pop & (start ? draw_left_one : prim_draw_last);
      last_draw_d2 <= last_draw_d1;
      drained      <= pop_d2 & last_draw_d2 & (west_word[0] | east_word[0]);
    end
  end

  // ---------------------------------------------------------------------------
  // Descriptor queue to the commit loop
  // ---------------------------------------------------------------------------
  logic [20:0] desc_mem [DESC_SLOTS];
  logic [1:0]  desc_wr;
  logic [1:0]  desc_rd;
  logic        desc_take;

  assign desc_valid = desc_count_q != '0;
  assign desc_take  = desc_valid & desc_ready;

  always_ff @(posedge clk) begin
    if (!rst_q) begin
      desc_wr      <= '0;
      desc_rd      <= '0;
      desc_count_q <= '0;
    end else begin
      if (start)
        desc_wr <= desc_wr + 2'd1;
      if (desc_take)
        desc_rd <= desc_rd + 2'd1;
      desc_count_q <= desc_count_q + 3'(start) - 3'(desc_take);
    end
  end

  always_ff @(posedge clk)
    if (start)
      desc_mem[desc_wr] <= {expect_seq, pop_nvert, draw_set, draw_first, draw_left_one};

  assign {desc_seq, desc_nvert, desc_set, desc_first, desc_last} = desc_mem[desc_rd];

  // ---------------------------------------------------------------------------
  // Word queue to the combiner, written from the merge registers
  // ---------------------------------------------------------------------------
  logic [548:0]            word_mem [WORD_SLOTS];
  logic [548:0]            word_head;
  logic [WORD_SLOTS-1:0]   word_wr;
  logic [WORD_SLOTS-1:0]   word_rd;
  logic                    word_take;

  assign word_valid = word_count_q != '0;
  assign word_take  = word_valid & word_ready;

  for (genvar i = 0; i < WORD_SLOTS; i++) begin : g_word
    logic         word_clk;
    logic [548:0] entry;

    so_clock_gate u_word_gate (
      .clk     (clk),
      .enable  (pop_d2 & word_wr[i]),
      .scan_en (scan_en),
      .gclk    (word_clk)
    );

    always_ff @(posedge word_clk)
      entry <= west_word | east_word;

    assign word_mem[i] = entry;
  end

  always_ff @(posedge clk) begin
    if (!rst_q) begin
      word_wr      <= WORD_SLOTS'(1);
      word_rd      <= WORD_SLOTS'(1);
      word_count_q <= '0;
      word_used_q  <= '0;
    end else begin
      if (pop_d2)
        word_wr <= {word_wr[WORD_SLOTS-2:0], word_wr[WORD_SLOTS-1]};
      if (word_take)
        word_rd <= {word_rd[WORD_SLOTS-2:0], word_rd[WORD_SLOTS-1]};
      word_count_q <= word_count_q + 3'(pop_d2) - 3'(word_take);
      word_used_q  <= word_used_q + 3'(any_pop) - 3'(word_take);
    end
  end

  always_comb begin
    word_head = '0;
    for (int i = 0; i < WORD_SLOTS; i++)
      word_head = word_head | ({549{word_rd[i]}} & word_mem[i]);
  end

  assign {word_data, word_strb, word_count, word_last} = word_head;

endmodule
