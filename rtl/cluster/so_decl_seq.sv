// =============================================================================
// so_decl_seq.sv : declaration walk, bank reads and word plan
// =============================================================================

// The four buffers work on one output word at a time.  Each word has a plan
// (slots per buffer and their place in the word), and each buffer issues one
// chunk a cycle until its slots are filled.  A chunk is up to LANES dwords of
// one entry, gap or padding, and may run on into the buffer's next slot of the
// same word, so chunks land in the output word without further packing.
module so_decl_seq
  import so_pkg::*;
(
  input  logic                             clk,
  input  logic                             rst_n,

  // draw sets
  input  logic [1:0][3:0][8:0]             set_stride,
  input  logic [1:0][3:0][31:0]            set_mask,
  input  logic [1:0][31:0][10:0]           set_entry,
  input  logic [1:0]                       set_write,

  // primitive descriptors
  input  logic                             desc_valid,
  output logic                             desc_pop,
  input  logic [15:0]                      desc_seq,
  input  logic                             desc_set,
  input  logic [1:0]                       desc_nvert,
  input  logic [2:0][4:0]                  desc_slots,
  output logic [31:0]                      free_slots,

  // bank reads
  input  logic [3:0]                       bank_busy,
  output logic [3:0]                       read_enable,
  output logic [3:0][7:0]                  read_address,

  // credits
  input  logic                             credit_ok,
  output logic                             word_reserve,

  // crossbar and packer controls, aligned with the bank read registers
  output logic [3:0][1:0]                  xbar_bank,
  output logic [3:0][1:0]                  xbar_rotate,
  output logic [3:0][LANES-1:0]            pack_strobe,
  output logic [3:0][$clog2(SLOTS)-1:0]    pack_slot,
  output logic [3:0][$clog2(LANES)-1:0]    pack_fill,
  output logic [3:0]                       bank_load,

  // word description, one cycle later
  output logic                             word_end,
  output logic [3:0][4:0]                  word_count,
  output logic [15:0]                      word_seq,
  output logic [1:0]                       word_nvert,
  output logic                             word_last
);

  localparam int TAKE_BITS = $clog2(SLOTS + 1);
  localparam int SLOT_BITS = $clog2(SLOTS);
  localparam int FILL_BITS = $clog2(LANES);

  // entry fields
  localparam int ATTR_LSB = 0;
  localparam int COMP_LSB = 5;
  localparam int SIZE_LSB = 7;
  localparam int GAP_BIT  = 10;

  logic rst_q;

  always_ff @(posedge clk) begin
    rst_q <= rst_n;
  end

  // ===========================================================================
  // Primitive fetch
  // ===========================================================================

  // stage A: descriptor and the strides of its set
  logic            a_valid_q;
  logic [15:0]     a_seq_q;
  logic            a_set_q;
  logic [1:0]      a_nvert_q;
  logic [2:0][4:0] a_slots_q;
  logic [3:0][8:0] a_stride_q;
  logic            a_move;
  logic [1:0]      np_count_q;

  assign a_move   = a_valid_q && np_count_q != 2'd2;
  assign desc_pop = desc_valid && (!a_valid_q || a_move);

  always_ff @(posedge clk) begin
    if (!rst_q) begin
      a_valid_q <= 1'b0;
    end else if (desc_pop) begin
      a_valid_q <= 1'b1;
    end else if (a_move) begin
      a_valid_q <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (desc_pop) begin
      a_seq_q    <= desc_seq;
      a_set_q    <= desc_set;
      a_nvert_q  <= desc_nvert;
      a_slots_q  <= desc_slots;
      a_stride_q <= desc_set ? set_stride[1] : set_stride[0];
    end
  end

  // slots and last-slot fill per buffer
  logic [3:0][10:0]            a_dwords;
  logic [3:0][9:0]             a_remain;
  logic [3:0][FILL_BITS-1:0]   a_tail;
  logic [3:0]                  a_active;

  always_comb begin
    for (int b = 0; b < 4; b++) begin
      a_dwords[b] = (a_nvert_q[0] ? 11'(a_stride_q[b]) : 11'd0)
                  + (a_nvert_q[1] ? {1'b0, a_stride_q[b], 1'b0} : 11'd0);
      a_remain[b] = 10'((a_dwords[b] + 11'(LANES - 1)) / 11'(LANES));
      a_tail[b]   = FILL_BITS'((a_dwords[b] - 11'd1) % 11'(LANES));
      a_active[b] = a_stride_q[b] != 0;
    end
  end

  // two-entry queue of fetched primitives
  logic [1:0][15:0]                 np_seq_q;
  logic [1:0]                       np_set_q;
  logic [1:0][1:0]                  np_nvert_q;
  logic [1:0][2:0][4:0]             np_slots_q;
  logic [1:0][3:0][9:0]             np_remain_q;
  logic [1:0][3:0][FILL_BITS-1:0]   np_tail_q;
  logic [1:0][3:0]                  np_active_q;
  logic                             np_wptr_q;
  logic                             np_rptr_q;
  logic                             np_valid;
  logic                             load_prim;

  assign np_valid = np_count_q != 2'd0;

  always_ff @(posedge clk) begin
    if (!rst_q) begin
      np_wptr_q  <= 1'b0;
      np_rptr_q  <= 1'b0;
      np_count_q <= '0;
    end else begin
      np_wptr_q  <= np_wptr_q ^ a_move;
      np_rptr_q  <= np_rptr_q ^ load_prim;
      np_count_q <= np_count_q + 2'(a_move) - 2'(load_prim);
    end
  end

  always_ff @(posedge clk) begin
    if (a_move) begin
      np_seq_q[np_wptr_q]    <= a_seq_q;
      np_set_q[np_wptr_q]    <= a_set_q;
      np_nvert_q[np_wptr_q]  <= a_nvert_q;
      np_slots_q[np_wptr_q]  <= a_slots_q;
      np_remain_q[np_wptr_q] <= a_remain;
      np_tail_q[np_wptr_q]   <= a_tail;
      np_active_q[np_wptr_q] <= a_active;
    end
  end

  logic                           head_set;
  logic [2:0][4:0]                head_slots;
  logic [3:0][9:0]                head_remain;
  logic [3:0][FILL_BITS-1:0]      head_tail;
  logic [3:0]                     head_active;

  assign head_set    = np_set_q[np_rptr_q];
  assign head_slots  = np_slots_q[np_rptr_q];
  assign head_remain = np_remain_q[np_rptr_q];
  assign head_tail   = np_tail_q[np_rptr_q];
  assign head_active = np_active_q[np_rptr_q];

  // ===========================================================================
  // Word plan
  // ===========================================================================

  logic                           plan_valid_q;
  logic [3:0][TAKE_BITS-1:0]      plan_take_q;
  logic [3:0]                     plan_finish_q;
  logic [3:0][9:0]                plan_remain_q;
  logic                           plan_last_q;
  logic                           reserved_q;

  logic [15:0]                    cur_seq_q;
  logic                           cur_set_q;
  logic [1:0]                     cur_nvert_q;
  logic [2:0][4:0]                cur_slots_q;
  logic [3:0][FILL_BITS-1:0]      cur_tail_q;
  logic                           stale_q;

  // plan of a new primitive's first word, and of a following word
  logic [3:0][TAKE_BITS-1:0]      first_take;
  logic [3:0]                     first_finish;
  logic [3:0][9:0]                first_remain;
  logic                           first_last;
  logic [3:0][TAKE_BITS-1:0]      next_take;
  logic [3:0]                     next_finish;
  logic [3:0][9:0]                next_remain;
  logic                           next_last;

  so_word_plan u_first_plan (
    .remain       (head_remain),
    .active       (head_active),
    .take         (first_take),
    .finish       (first_finish),
    .remain_after (first_remain),
    .last         (first_last)
  );

  // a buffer not finished by the current word is active in the next
  so_word_plan u_next_plan (
    .remain       (plan_remain_q),
    .active       (~plan_finish_q),
    .take         (next_take),
    .finish       (next_finish),
    .remain_after (next_remain),
    .last         (next_last)
  );

  // A word takes its credit in its first cycle and may issue in that cycle.
  logic       word_go;
  logic [3:0] done_next;
  logic       word_done;
  logic       prim_done;
  logic       load_word;

  assign word_go      = plan_valid_q && (reserved_q || credit_ok);
  assign word_reserve = plan_valid_q && !reserved_q && credit_ok;
  assign word_done    = word_go && (&done_next);
  assign prim_done    = word_done && plan_last_q;
  assign load_prim    = (!plan_valid_q || prim_done) && np_valid;
  assign load_word    = word_done && !plan_last_q;

  always_ff @(posedge clk) begin
    if (!rst_q) begin
      plan_valid_q <= 1'b0;
      reserved_q   <= 1'b0;
      plan_take_q   <= '0;
      plan_finish_q <= '1;
      plan_last_q   <= 1'b0;
      stale_q      <= 1'b1;
    end else begin
      plan_valid_q <= load_prim || load_word || (plan_valid_q && !word_done);
      reserved_q   <= !(load_prim || load_word || word_done) && (reserved_q || word_reserve);
      if (load_prim) begin
        plan_take_q   <= first_take;
        plan_finish_q <= first_finish;
        plan_last_q   <= first_last;
      end else if (load_word) begin
        plan_take_q   <= next_take;
        plan_finish_q <= next_finish;
        plan_last_q   <= next_last;
      end
      if (load_prim) begin
        stale_q <= 1'b0;
      end else if (cur_set_q ? set_write[1] : set_write[0]) begin
        stale_q <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (load_prim) begin
      plan_remain_q <= first_remain;
      cur_seq_q     <= np_seq_q[np_rptr_q];
      cur_nvert_q   <= np_nvert_q[np_rptr_q];
      cur_slots_q   <= head_slots;
      cur_tail_q    <= head_tail;
    end else if (load_word) begin
      plan_remain_q <= next_remain;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_q) begin
      cur_set_q <= 1'b0;
    end else if (load_prim) begin
      cur_set_q <= head_set;
    end
  end

  // views of the current set and of the next primitive's set
  logic [31:0][10:0] cur_entries;
  logic [3:0][8:0]   cur_stride;
  logic [3:0][31:0]  head_mask;
  logic [3:0][31:0]  cur_mask;
  logic [3:0][8:0]   head_stride;

  assign cur_entries = cur_set_q ? set_entry[1] : set_entry[0];
  assign cur_stride  = cur_set_q ? set_stride[1] : set_stride[0];
  assign head_mask   = head_set ? set_mask[1] : set_mask[0];
  assign cur_mask    = cur_set_q ? set_mask[1] : set_mask[0];
  assign head_stride = head_set ? set_stride[1] : set_stride[0];

  // place of each buffer in the word, and its dword count
  logic [3:0][TAKE_BITS-1:0]      plan_first;
  logic [3:0][4:0]                plan_count;

  assign plan_first[0] = '0;
  assign plan_first[1] = plan_take_q[0];
  assign plan_first[2] = plan_first[1] + plan_take_q[1];
  assign plan_first[3] = plan_first[2] + plan_take_q[2];

  for (genvar b = 0; b < 4; b++) begin : g_count
    always_comb begin
      if (plan_take_q[b] == 0) begin
        plan_count[b] = '0;
      end else if (plan_finish_q[b]) begin
        plan_count[b] = 5'(LANES * (32'(plan_take_q[b]) - 1)) + 5'(cur_tail_q[b]) + 5'd1;
      end else begin
        plan_count[b] = 5'(LANES * 32'(plan_take_q[b]));
      end
    end
  end

  // The walkers carry on from one primitive to the next of the same set.
  // They restart when the set changes or has been written since.
  // The restart waits a cycle, so that it takes the list of the new current
  // set and not of the queue head.  Only a set change costs that cycle.
  logic set_switch;
  logic switch_q;

  assign set_switch = load_prim && (head_set != cur_set_q || stale_q);

  always_ff @(posedge clk) begin
    if (!rst_q) begin
      switch_q <= 1'b0;
    end else begin
      switch_q <= set_switch;
    end
  end

  // ===========================================================================
  // Buffers
  // ===========================================================================

  logic [3:0]                        eligible;
  logic [3:0]                        read;
  logic [3:0][1:0]                   bank;
  logic [3:0][7:0]                   address;
  logic [3:0]                        go;
  logic [3:0][LANES-1:0]             strobe;
  logic [3:0][1:0]                   rotate;
  logic [3:0][SLOT_BITS-1:0]         slot_position;
  logic [3:0][FILL_BITS-1:0]         slot_fill;

  for (genvar b = 0; b < 4; b++) begin : g_buffer
    logic [1:0]            vertex_q;
    logic [8:0]            vertex_left_q;
    logic [FILL_BITS-1:0]  fill_q;
    logic [1:0]            part_q;
    logic                  pad_q;
    logic                  empty_q;
    logic [4:0]            slot_q;
    logic [TAKE_BITS-1:0]  taken_q;
    logic [TAKE_BITS-1:0]  left_q;
    logic                  left_zero;

    logic                  entry_valid;
    logic [10:0]           entry;
    logic                  entry_last;
    logic                  pop;
    logic                  restart;

    so_entry_walker u_walker (
      .clk          (clk),
      .rst_q        (rst_q),
      .restart      (restart),
      .reload       (switch_q),
      .mask         (cur_mask[b]),
      .entries      (cur_entries),
      .pop          (pop),
      .entry_valid  (entry_valid),
      .entry        (entry),
      .entry_last   (entry_last)
    );

    // slots still owed to the current word
    assign left_zero = left_q == 0;

    // chunk size
    logic                  entry_mode;
    logic [2:0]            entry_size;
    logic [2:0]            entry_left;
    logic [2:0]            entry_room;
    logic                  wide;
    logic [3:0]            slot_left;
    logic [3:0]            space;
    logic                  vertex_small;
    logic [3:0]            vertex_low;
    logic                  vertex_fits;
    logic [3:0]            span;
    logic                  entry_fits;
    logic [2:0]            size;
    logic                  entry_done;
    logic                  take_span;
    logic [3:0]            advance;
    logic [3:0]            total;
    logic [1:0]            part_sum;
    logic                  vertex_end;
    logic                  last_vertex;
    logic                  last_vertex_q;
    logic                  stream_end;
    logic                  span_full;
    logic                  span_beyond;
    logic                  full;
    logic                  beyond;
    logic                  done_if_go;
    logic [1:0]            steps;
    logic [FILL_BITS-1:0]  lane_offset;

    // A chunk may run on into the next slot when the word still owes it one,
    // and the padding after a vertex's last entry is skipped in the same
    // cycle, so a vertex of one entry and padding takes one cycle.  The word
    // end test is built from flat compares on the registered state, because
    // it closes the issue loop.
    always_comb begin
      entry_mode   = !pad_q && !empty_q;
      entry_size   = entry[SIZE_LSB +: 3];
      entry_left   = entry_size - {1'b0, part_q};
      entry_room   = (entry_left > 3'(LANES)) ? 3'(LANES) : entry_left;
      wide         = left_q > TAKE_BITS'(1);
      slot_left    = 4'(LANES) - 4'(fill_q);
      space        = wide ? slot_left + 4'(LANES) : slot_left;
      vertex_small = vertex_left_q[8:4] == 0;
      vertex_low   = vertex_left_q[3:0];
      vertex_fits  = vertex_small && vertex_low <= space;
      span         = vertex_fits ? vertex_low : space;
      entry_fits   = vertex_fits ? 4'(entry_room) <= vertex_low : 4'(entry_room) <= space;
      size         = entry_fits ? entry_room : 3'(span);
      entry_done   = entry_fits && entry_room == entry_left;
      take_span    = !entry_mode || (entry_done && entry_last && vertex_fits);
      advance      = take_span ? span : 4'(size);
      last_vertex  = last_vertex_q;
      vertex_end   = vertex_fits && (take_span || 4'(entry_room) >= vertex_low);
      stream_end   = vertex_end && last_vertex;

      // chunk reaches the end of its space, or passes the first slot
      span_full    = !vertex_fits || vertex_low == space;
      span_beyond  = !vertex_fits || vertex_low > slot_left;
      full         = span_full && (take_span || !entry_fits || 4'(entry_room) == space);
      beyond       = span_beyond && (take_span || !entry_fits || 4'(entry_room) > slot_left);

      done_if_go   = (left_q == TAKE_BITS'(1) && (full || stream_end))
                  || (left_q == TAKE_BITS'(2) && (full || (stream_end && beyond)));

      eligible[b] = word_go && !left_zero && !switch_q && (!entry_mode || entry_valid);
      read[b]     = entry_mode && !entry[GAP_BIT];
      bank[b]     = entry[ATTR_LSB +: 2] + slot_q[1:0];
      address[b]  = {slot_q, entry[ATTR_LSB + 2 +: 3]};
      rotate[b]   = entry[COMP_LSB +: 2] + part_q - 2'(fill_q);

      for (int l = 0; l < LANES; l++) begin
        lane_offset  = FILL_BITS'(l) - fill_q + ((FILL_BITS'(l) < fill_q) ? FILL_BITS'(LANES) : '0);
        strobe[b][l] = read[b] && {1'b0, lane_offset} < size;
      end
      slot_position[b] = SLOT_BITS'(plan_first[b] + taken_q);
      slot_fill[b]     = fill_q;

      part_sum   = part_q + size[1:0];
      total      = 4'(fill_q) + advance;
      steps      = 2'((total + (stream_end ? 4'(LANES - 1) : 4'd0)) / 4'(LANES));

      done_next[b] = left_zero || (go[b] && done_if_go);
      pop          = go[b] && entry_mode && entry_done;
      restart      = switch_q || (go[b] && vertex_end && entry_mode && !(entry_done && entry_last));
    end

    always_ff @(posedge clk) begin
      if (!rst_q) begin
        vertex_q      <= '0;
        vertex_left_q <= '0;
        fill_q        <= '0;
        part_q        <= '0;
        pad_q         <= 1'b0;
        empty_q       <= 1'b1;
        taken_q       <= '0;
        left_q        <= '0;
      end else begin
        if (load_prim) begin
          vertex_q      <= '0;
          vertex_left_q <= head_stride[b];
          fill_q        <= '0;
          part_q        <= '0;
          pad_q         <= 1'b0;
          empty_q       <= head_mask[b] == 0;
        end else if (go[b]) begin
          fill_q <= FILL_BITS'(total % 4'(LANES));
          if (vertex_end) begin
            vertex_q      <= vertex_q + 2'd1;
            vertex_left_q <= cur_stride[b];
            part_q        <= '0;
            pad_q         <= 1'b0;
          end else begin
            vertex_left_q <= vertex_left_q - 9'(advance);
            if (entry_mode) begin
              part_q <= entry_done ? 2'd0 : part_sum;
              pad_q  <= entry_done && entry_last;
            end
          end
        end
        if (load_prim) begin
          taken_q <= '0;
          left_q  <= first_take[b];
        end else if (load_word) begin
          taken_q <= '0;
          left_q  <= next_take[b];
        end else if (go[b]) begin
          taken_q <= taken_q + TAKE_BITS'(steps);
          left_q  <= left_q - TAKE_BITS'(steps);
        end
      end
    end

    // The compare of the vertex count with the primitive's length is kept
    // ready in a register, because it heads the issue loop's longest path.
    always_ff @(posedge clk) begin
      if (load_prim) begin
        last_vertex_q <= np_nvert_q[np_rptr_q] == 2'd1;
      end else if (go[b] && vertex_end) begin
        last_vertex_q <= vertex_q + 2'd2 == cur_nvert_q;
      end
    end

    always_ff @(posedge clk) begin
      if (load_prim) begin
        slot_q <= head_slots[0];
      end else if (go[b] && vertex_end && vertex_q != 2'd2) begin
        slot_q <= cur_slots_q[vertex_q + 2'd1];
      end
    end
  end

  // ===========================================================================
  // Bank arbitration
  // ===========================================================================

  // Intake writes come first.  Among the buffers the lower one wins a bank,
  // and buffers that read the same attribute share the read.  A chunk whose
  // attribute is the last one read from its bank takes it again from the
  // crossbar's bank register and needs no bank cycle.
  logic [3:0][7:0] last_address_q;
  logic [3:0]      last_valid_q;
  logic [3:0]      reuse;
  logic [3:0]      blocked;

  always_comb begin
    for (int b = 0; b < 4; b++) begin
      reuse[b]   = last_valid_q[bank[b]] && last_address_q[bank[b]] == address[b];
      blocked[b] = bank_busy[bank[b]] && !reuse[b];
      for (int c = 0; c < 3; c++) begin
        if (c < b && eligible[c] && read[c] && bank[c] == bank[b] && address[c] != address[b]) begin
          blocked[b] = 1'b1;
        end
      end
      go[b] = eligible[b] && !(read[b] && blocked[b]);
    end
  end

  // ===========================================================================
  // Issue
  // ===========================================================================

  logic [3:0]                  read_enable_q;
  logic [3:0]                  load_q;
  logic [3:0][7:0]             read_address_q;
  logic [3:0]                  read_next;
  logic [3:0][7:0]             address_next;
  logic [31:0]                 free_q;
  logic [31:0]                 free_next;

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      read_next[k]    = 1'b0;
      address_next[k] = '0;
      for (int b = 0; b < 4; b++) begin
        if (go[b] && read[b] && !reuse[b] && bank[b] == 2'(k)) begin
          read_next[k]    = 1'b1;
          address_next[k] = address_next[k] | address[b];
        end
      end
    end
    free_next = '0;
    for (int v = 0; v < 3; v++) begin
      if (prim_done && 2'(v) < cur_nvert_q) begin
        free_next = free_next | (32'd1 << cur_slots_q[v]);
      end
    end
  end

  // The held attributes are forgotten when a primitive ends, because its
  // slots may then be written again.
  always_ff @(posedge clk) begin
    if (!rst_q) begin
      read_enable_q <= '0;
      load_q        <= '0;
      last_valid_q  <= '0;
      free_q        <= '0;
    end else begin
      read_enable_q <= read_next;
      load_q        <= read_enable_q;
      last_valid_q  <= prim_done ? 4'b0000 : last_valid_q | read_next;
      free_q        <= free_next;
    end
  end

  always_ff @(posedge clk) begin
    for (int k = 0; k < 4; k++) begin
      if (read_next[k]) begin
        last_address_q[k] <= address_next[k];
      end
    end
  end

  always_ff @(posedge clk) begin
    read_address_q <= address_next;
  end

  assign read_enable  = read_enable_q;
  assign bank_load    = load_q;
  assign read_address = read_address_q;
  assign free_slots   = free_q;

  // ===========================================================================
  // Control pipeline to the crossbar, packers and output
  // ===========================================================================

  // Stage 0 is the issue cycle, stage 2 meets the bank read registers and
  // stage 3 the crossbar output.
  logic [2:0][3:0][LANES-1:0]   stage_strobe_q;
  logic [2:0][3:0][1:0]         stage_bank_q;
  logic [2:0][3:0][1:0]         stage_rotate_q;
  logic [2:0][3:0][SLOT_BITS-1:0] stage_slot_q;
  logic [2:0][3:0][FILL_BITS-1:0] stage_fill_q;
  logic [3:0]                   stage_end_q;
  logic [3:0][3:0][4:0]         stage_count_q;
  logic [3:0][15:0]             stage_seq_q;
  logic [3:0][1:0]              stage_nvert_q;
  logic [3:0]                   stage_last_q;
  logic [3:0][LANES-1:0]        issue_strobe;

  always_comb begin
    for (int b = 0; b < 4; b++) begin
      issue_strobe[b] = go[b] ? strobe[b] : '0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_q) begin
      stage_strobe_q <= '0;
      stage_end_q    <= '0;
    end else begin
      stage_strobe_q <= {stage_strobe_q[1:0], issue_strobe};
      stage_end_q    <= {stage_end_q[2:0], word_done};
    end
  end

  always_ff @(posedge clk) begin
    stage_bank_q   <= {stage_bank_q[1:0], bank};
    stage_rotate_q <= {stage_rotate_q[1:0], rotate};
    stage_slot_q   <= {stage_slot_q[1:0], slot_position};
    stage_fill_q   <= {stage_fill_q[1:0], slot_fill};
    stage_count_q  <= {stage_count_q[2:0], plan_count};
    stage_seq_q    <= {stage_seq_q[2:0], cur_seq_q};
    stage_nvert_q  <= {stage_nvert_q[2:0], cur_nvert_q};
    stage_last_q   <= {stage_last_q[2:0], plan_last_q};
  end

  assign xbar_bank   = stage_bank_q[2];
  assign xbar_rotate = stage_rotate_q[2];
  assign pack_strobe = stage_strobe_q[2];
  assign pack_slot   = stage_slot_q[2];
  assign pack_fill   = stage_fill_q[2];
  assign word_end    = stage_end_q[3];
  assign word_count  = stage_count_q[3];
  assign word_seq    = stage_seq_q[3];
  assign word_nvert  = stage_nvert_q[3];
  assign word_last   = stage_last_q[3];

endmodule
