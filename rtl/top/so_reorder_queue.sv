// =============================================================================
// so_reorder_queue.sv : one cluster's landing, staging and 64-word queue
// =============================================================================

module so_reorder_queue
  import so_pkg::*;
(
  input  logic         clk,
  input  logic         rst_q,
  input  logic         scan_en,

  input  logic         part_valid,
  input  logic [511:0] part_data,
  input  logic [15:0]  part_strb,
  input  logic [19:0]  part_count,
  input  logic [15:0]  part_seq,
  input  logic [1:0]   part_nvert,
  input  logic         part_last,
  output logic         credit,

  input  logic [15:0]  expect_seq,
  input  logic [15:0]  expect_plus,
  input  logic         recheck,
  input  logic         open,
  input  logic         word_room,
  input  logic         draw_valid,
  input  logic         draw_left_one,
  input  logic         next_valid,
  input  logic [3:0]   peer_match,
  input  logic [3:0]   peer_ready,
  input  logic [3:0]   peer_busy,
  output logic         head_match,
  output logic [1:0]   head_nvert,
  output logic         head_ready,
  output logic         head_busy,

  input  logic [548:0] chain_in,
  output logic [548:0] chain_out
);

  localparam int DEPTH = 64;

  // Credits of popped words are held back while more than one word waits
  // behind the SRAM, and until HOLD_TARGET are held, so that a partition
  // streaming alone keeps only a credit loop's worth of words in flight.
  // A held credit is returned in the next cycle without a pop.
  localparam int HOLD_TARGET = OUT_CREDITS - 16;

  // ---------------------------------------------------------------------------
  // Landing register
  // ---------------------------------------------------------------------------
  logic         land_valid;
  logic [511:0] land_data;
  logic [36:0]  land_meta;
  logic [17:0]  land_desc;
  logic         land_first;
  logic         expect_first;

  always_ff @(posedge clk) begin
    land_data  <= part_data;
    land_meta  <= {part_strb, part_count, part_last};
    land_desc  <= {part_seq, part_nvert};
    land_first <= expect_first;
  end

  always_ff @(posedge clk) begin
    if (!rst_q) begin
      land_valid   <= 1'b0;
      expect_first <= 1'b1;
    end else begin
      land_valid <= part_valid;
      if (part_valid)
        expect_first <= part_last;
    end
  end

  // ---------------------------------------------------------------------------
  // Queue order: SRAM words, then the staged word, then the landed word
  // ---------------------------------------------------------------------------
  logic [5:0]   wr_ptr;
  logic [5:0]   rd_ptr;
  logic [63:0]  rd_hot;
  logic [6:0]   sram_count;
  logic         staged;
  logic [511:0] stage_data;
  logic [36:0]  stage_meta;
  logic         src_sram;
  logic         src_stage;
  logic [36:0]  head_meta;

  logic sram_busy;
  logic pop;
  logic pop_start;
  logic pop_sram;
  logic pop_stage;
  logic pop_land;
  logic write_stage;
  logic sram_write;
  logic stage_load;
  logic keep_land;

  assign pop_sram  = pop & sram_busy;
  assign pop_stage = pop & !sram_busy & staged;
  assign pop_land  = pop & !sram_busy & !staged;

  // a read blocks the port, so a staged word and a landed word cannot both wait
  assign head_ready = sram_busy ? !(staged & land_valid) : (staged | land_valid);

  // ---------------------------------------------------------------------------
  // Start and pop
  // ---------------------------------------------------------------------------
  // Every queue repeats the start decision from the registered flags of all
  // four, so that no cross-queue selection lies ahead of its own pop. No
  // priority is needed because sequence numbers are unique across clusters,
  // and at most one queue matches.
  logic in_prim;
  logic start_any;
  logic restart;

  assign in_prim   = peer_busy != '0;
  assign pop_start = open & !in_prim & head_match & head_ready;
  assign pop       = pop_start | (head_busy & word_room & head_ready);
  assign start_any = open & !in_prim & ((peer_match & peer_ready) != '0);
  assign restart   = next_valid & (!draw_valid | (start_any & draw_left_one));

  // busy from the start of this queue's primitive to the pop of its last word
  always_ff @(posedge clk) begin
    if (!rst_q)
      head_busy <= 1'b0;
    else if (pop_start)
      head_busy <= !head_meta[0];
    else if (pop && head_meta[0])
      head_busy <= 1'b0;
  end

  // ---------------------------------------------------------------------------
  // Moves between SRAM, staging and landing registers
  // ---------------------------------------------------------------------------
  assign write_stage = !pop & staged;
  assign sram_write  = pop ? (!sram_busy & staged & land_valid) : (staged | land_valid);

  assign stage_load = (pop_sram & land_valid) | pop_land | (write_stage & land_valid);
  assign keep_land  = land_valid & !pop_land;

  // Stepped counts are formed from registers, so that the pop only selects
  // one of them.
  logic [6:0] sram_count_up;
  logic [6:0] sram_count_down;
  logic       sram_one;

  assign sram_count_up   = sram_count + 7'd1;
  assign sram_count_down = sram_count - 7'd1;
  assign sram_one        = sram_count == 7'd1;

  always_ff @(posedge clk) begin
    if (!rst_q) begin
      wr_ptr     <= '0;
      rd_ptr     <= '0;
      rd_hot     <= 64'd1;
      sram_count <= '0;
      sram_busy  <= 1'b0;
      staged     <= 1'b0;
      src_sram   <= 1'b0;
      src_stage  <= 1'b0;
    end else begin
      if (sram_write)
        wr_ptr <= wr_ptr + 6'd1;
      if (pop_sram) begin
        rd_ptr <= rd_ptr + 6'd1;
        rd_hot <= {rd_hot[62:0], rd_hot[63]};
      end
      if (pop_sram) begin
        sram_count <= sram_count_down;
        sram_busy  <= !sram_one;
      end else if (sram_write) begin
        sram_count <= sram_count_up;
        sram_busy  <= 1'b1;
      end
      staged     <= (pop_sram & (staged | land_valid)) | (write_stage & land_valid);
      src_sram   <= pop_sram;
      src_stage  <= pop_stage | pop_land;
    end
  end

  // staging register, also the read source of a word taken without the SRAM
  logic stage_clk;

  so_clock_gate u_stage_gate (
    .clk     (clk),
    .enable  (stage_load),
    .scan_en (scan_en),
    .gclk    (stage_clk)
  );

  always_ff @(posedge stage_clk) begin
    stage_data <= land_data;
    stage_meta <= land_meta;
  end

  // ---------------------------------------------------------------------------
  // SRAM pair, low and high halves of the word
  // ---------------------------------------------------------------------------
  logic         sram_ce;
  logic [5:0]   sram_addr;
  logic [511:0] sram_wdata;
  logic [511:0] sram_rdata;
  logic [36:0]  write_meta;

  assign sram_ce    = pop_sram | sram_write;
  assign sram_addr  = pop_sram ? rd_ptr : wr_ptr;
  assign sram_wdata = write_stage ? stage_data : land_data;
  assign write_meta = write_stage ? stage_meta : land_meta;

  so_sram_64x256 u_sram_lo (
    .clk   (clk),
    .ce    (sram_ce),
    .we    (sram_write),
    .addr  (sram_addr),
    .wdata (sram_wdata[255:0]),
    .rdata (sram_rdata[255:0])
  );

  so_sram_64x256 u_sram_hi (
    .clk   (clk),
    .ce    (sram_ce),
    .we    (sram_write),
    .addr  (sram_addr),
    .wdata (sram_wdata[511:256]),
    .rdata (sram_rdata[511:256])
  );

  // ---------------------------------------------------------------------------
  // Word metadata, one entry per SRAM word
  // ---------------------------------------------------------------------------
  // The entries are placed far from the SRAMs, so a word's metadata is held
  // in a register for one cycle and written into its entry in the next,
  // where neither data nor gate enable depends on the pop. The pending
  // write follows sram_write in reset too, as the entries' gates did, so it
  // needs no reset.
  logic        meta_pending;
  logic [5:0]  meta_pending_ptr;
  logic [36:0] meta_pending_data;

  always_ff @(posedge clk) begin
    meta_pending      <= sram_write;
    meta_pending_ptr  <= wr_ptr;
    meta_pending_data <= write_meta;
  end

  logic [36:0] meta_mem [DEPTH];

  for (genvar i = 0; i < DEPTH; i++) begin : g_meta
    logic        meta_clk;
    logic [36:0] entry;

    so_clock_gate u_meta_gate (
      .clk     (clk),
      .enable  (meta_pending && meta_pending_ptr == 6'(i)),
      .scan_en (scan_en),
      .gclk    (meta_clk)
    );

    always_ff @(posedge meta_clk)
      entry <= meta_pending_data;

    assign meta_mem[i] = entry;
  end

  // one-hot AND-OR reads cost about a third of a binary mux tree
  logic [36:0] meta_entry;
  logic [36:0] meta_head;

  always_comb begin
    meta_entry = '0;
    for (int i = 0; i < DEPTH; i++)
      meta_entry = meta_entry | ({37{rd_hot[i]}} & meta_mem[i]);
  end

  // The head's metadata is still pending when the word was written in the
  // last cycle at the read pointer. An SRAM write and an SRAM pop never share
  // a cycle, so the read pointer holds across the write and the select can
  // be registered.
  logic read_pending;

  always_ff @(posedge clk)
    read_pending <= sram_write & (rd_ptr == wr_ptr);

  assign meta_head = read_pending ? meta_pending_data : meta_entry;

  always_comb begin
    if (sram_busy)
      head_meta = meta_head;
    else if (staged)
      head_meta = stage_meta;
    else
      head_meta = land_meta;
  end

  // ---------------------------------------------------------------------------
  // Descriptors of primitives not yet started, head held in a register
  // ---------------------------------------------------------------------------
  logic [17:0] desc_mem [DEPTH];
  logic [17:0] desc_head;
  logic [5:0]  desc_wr;
  logic [63:0] desc_next_hot;
  logic [17:0] desc_next;
  logic [6:0]  desc_count;
  logic        desc_push;
  logic        desc_pop;

  logic [6:0] desc_count_up;
  logic [6:0] desc_count_down;

  assign desc_push       = keep_land & land_first;
  assign desc_count_up   = desc_count + 7'd1;
  assign desc_count_down = desc_count - 7'd1;
  assign desc_pop  = pop_start & (sram_busy | staged);

  for (genvar i = 0; i < DEPTH; i++) begin : g_desc
    logic        desc_clk;
    logic [17:0] entry;

    so_clock_gate u_desc_gate (
      .clk     (clk),
      .enable  (desc_push && desc_wr == 6'(i)),
      .scan_en (scan_en),
      .gclk    (desc_clk)
    );

    always_ff @(posedge desc_clk)
      entry <= land_desc;

    assign desc_mem[i] = entry;
  end

  always_ff @(posedge clk) begin
    if (!rst_q) begin
      desc_wr      <= '0;
      desc_next_hot <= 64'd2;
      desc_count   <= '0;
    end else begin
      if (desc_push)
        desc_wr <= desc_wr + 6'd1;
      if (desc_pop)
        desc_next_hot <= {desc_next_hot[62:0], desc_next_hot[63]};
      if (desc_push && !desc_pop)
        desc_count <= desc_count_up;
      else if (desc_pop && !desc_push)
        desc_count <= desc_count_down;
    end
  end

  always_comb begin
    desc_next = '0;
    for (int i = 0; i < DEPTH; i++)
      desc_next = desc_next | ({18{desc_next_hot[i]}} & desc_mem[i]);
  end

  // the head register holds the entry before desc_next_hot, and the entry
  // after it is stable whenever more than one is held
  always_ff @(posedge clk) begin
    if (desc_pop && desc_count > 7'd1)
      desc_head <= desc_next;
    else if (desc_pop || desc_count == '0)
      desc_head <= land_desc;
  end

  logic [17:0] cand_desc;

  assign cand_desc  = (desc_count != '0) ? desc_head : land_desc;
  assign head_nvert = cand_desc[1:0];

  // ---------------------------------------------------------------------------
  // Head match, registered one cycle ahead
  // ---------------------------------------------------------------------------
  // Each candidate that can be at the head after this edge is compared with
  // the sequence number that will be expected, and the start decision only
  // selects among the results. After a draw is loaded the flag is cleared
  // for one cycle, in which the candidate is compared with the new first
  // sequence number (recheck).
  logic        match_q;
  logic [15:0] after_seq;
  logic [15:0] cand_ref;
  logic        cand_hit;
  logic        after_hit;
  logic        part_hit;
  logic        part_hit_plus;
  logic        match_next;

  assign after_seq       = (desc_count > 7'd1) ? desc_next[17:2] : land_desc[17:2];
  assign cand_ref        = recheck ? expect_seq : expect_plus;
  assign cand_hit        = cand_desc[17:2] == cand_ref;
  assign after_hit       = after_seq == expect_plus;
  assign part_hit        = part_seq == expect_seq;
  assign part_hit_plus   = part_seq == expect_plus;

  // Results for no start, a start elsewhere and a start here are formed
  // from registers, and the late start and pop only pick one of them. A
  // landed first word is pushed unless it is started straight away.
  logic land_push;
  logic part_first;
  logic match_hold;
  logic match_advance;
  logic match_pop;

  assign land_push  = land_valid & land_first;
  assign part_first = part_valid & expect_first;

  always_comb begin
    if (!land_push && desc_count == 7'd0)
      match_hold = part_first & part_hit;
    else
      match_hold = recheck ? cand_hit : match_q;

    if (!land_push && desc_count == 7'd0)
      match_advance = part_first & part_hit_plus;
    else
      match_advance = cand_hit;

    if (!land_push && desc_count == 7'd1)
      match_pop = part_first & part_hit_plus;
    else
      match_pop = after_hit;

    if (restart)
      match_next = 1'b0;
    else if (!start_any)
      match_next = match_hold;
    else if (pop && (sram_busy || staged))
      match_next = match_pop;
    else if (pop)
      match_next = part_first & part_hit_plus;
    else
      match_next = match_advance;
  end

  always_ff @(posedge clk) begin
    if (!rst_q)
      match_q <= 1'b0;
    else
      match_q <= match_next;
  end

  assign head_match = match_q;

  // ---------------------------------------------------------------------------
  // Read data and its metadata onto the chain
  // ---------------------------------------------------------------------------
  // The popped word's metadata is taken into a register beside the queue,
  // so that it travels east on the chain with its word.
  logic [36:0] read_meta;

  always_ff @(posedge clk)
    read_meta <= head_meta;

  assign chain_out[548:37] = chain_in[548:37]
                           | ({512{src_sram}} & sram_rdata)
                           | ({512{src_stage}} & stage_data);
  assign chain_out[36:0]   = chain_in[36:0]
                           | ({37{src_sram | src_stage}} & read_meta);

  // ---------------------------------------------------------------------------
  // Credits
  // ---------------------------------------------------------------------------
  logic [6:0] held;
  logic       backlog;
  logic       withhold;
  logic       credit_q;

  assign backlog  = (sram_count > 7'd1) | (sram_busy & staged);
  assign withhold = backlog | (held < 7'(HOLD_TARGET));

  always_ff @(posedge clk) begin
    if (!rst_q) begin
      held     <= '0;
      credit_q <= 1'b0;
    end else begin
      if (pop) begin
        credit_q <= !withhold;
        if (withhold)
          held <= held + 7'd1;
      end else begin
        credit_q <= held != '0;
        if (held != '0)
          held <= held - 7'd1;
      end
    end
  end

  // credit_q is cleared in reset, and the partition clears its own credit
  // register on the same edge, so the port needs no reset gating.
  assign credit = credit_q;

endmodule
