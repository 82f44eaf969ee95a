// =============================================================================
// so_reorder_queue_equiv.sv : reorder queue against its base revision
// =============================================================================

module so_reorder_queue_equiv (
  input  logic         clk,
  input  logic         rst_q,
  input  logic         part_valid,
  input  logic [511:0] part_data,
  input  logic [15:0]  part_strb,
  input  logic [19:0]  part_count,
  input  logic [15:0]  part_seq,
  input  logic [1:0]   part_nvert,
  input  logic         part_last,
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
  input  logic [548:0] chain_in
);

  // ---------------------------------------------------------------------------
  // Both revisions on the same inputs, functional mode
  // ---------------------------------------------------------------------------
  logic         base_credit,     new_credit;
  logic         base_head_match, new_head_match;
  logic [1:0]   base_head_nvert, new_head_nvert;
  logic         base_head_ready, new_head_ready;
  logic         base_head_busy,  new_head_busy;
  logic [548:0] base_chain_out,  new_chain_out;

  so_reorder_queue_base u_base (
    .clk, .rst_q, .scan_en (1'b0),
    .part_valid, .part_data, .part_strb, .part_count, .part_seq, .part_nvert, .part_last,
    .credit (base_credit),
    .expect_seq, .expect_plus, .recheck, .open, .word_room, .draw_valid, .draw_left_one,
    .next_valid, .peer_match, .peer_ready, .peer_busy,
    .head_match (base_head_match),
    .head_nvert (base_head_nvert),
    .head_ready (base_head_ready),
    .head_busy  (base_head_busy),
    .chain_in,
    .chain_out  (base_chain_out)
  );

  so_reorder_queue u_new (
    .clk, .rst_q, .scan_en (1'b0),
    .part_valid, .part_data, .part_strb, .part_count, .part_seq, .part_nvert, .part_last,
    .credit (new_credit),
    .expect_seq, .expect_plus, .recheck, .open, .word_room, .draw_valid, .draw_left_one,
    .next_valid, .peer_match, .peer_ready, .peer_busy,
    .head_match (new_head_match),
    .head_nvert (new_head_nvert),
    .head_ready (new_head_ready),
    .head_busy  (new_head_busy),
    .chain_in,
    .chain_out  (new_chain_out)
  );

  // ---------------------------------------------------------------------------
  // First cycle: equal power-up contents, reset asserted
  // ---------------------------------------------------------------------------
  logic first = 1'b1;

  always_ff @(posedge clk)
    first <= 1'b0;

  // Each pair is assumed equal in the first cycle and asserted in every cycle,
  // so the assertions also serve as the induction's invariant.
  `define SAME(signal) \
    always_comb begin \
      if (first) assume (u_base.signal == u_new.signal); \
      assert (u_base.signal == u_new.signal); \
    end

  always_comb begin
    if (first)
      assume (!rst_q);
    assume (u_base.sram_rdata == u_new.sram_rdata);
  end

  // ---------------------------------------------------------------------------
  // Ports and SRAM pins, every cycle
  // ---------------------------------------------------------------------------
  always_comb begin
    port_credit:     assert (base_credit == new_credit);
    port_head_match: assert (base_head_match == new_head_match);
    port_head_nvert: assert (base_head_nvert == new_head_nvert);
    port_head_ready: assert (base_head_ready == new_head_ready);
    port_head_busy:  assert (base_head_busy == new_head_busy);
    port_chain_out:  assert (base_chain_out == new_chain_out);
    sram_ce:         assert (u_base.sram_ce == u_new.sram_ce);
    sram_write:      assert (u_base.sram_write == u_new.sram_write);
    sram_addr:       assert (u_base.sram_addr == u_new.sram_addr);
    sram_wdata:      assert (u_base.sram_wdata == u_new.sram_wdata);
  end

  // ---------------------------------------------------------------------------
  // Registers common to both revisions
  // ---------------------------------------------------------------------------
  `SAME(land_valid)
  `SAME(land_data)
  `SAME(land_meta)
  `SAME(land_desc)
  `SAME(land_first)
  `SAME(expect_first)
  `SAME(wr_ptr)
  `SAME(rd_ptr)
  `SAME(rd_hot)
  `SAME(sram_count)
  `SAME(sram_busy)
  `SAME(staged)
  `SAME(src_sram)
  `SAME(src_stage)
  `SAME(head_busy)
  `SAME(stage_data)
  `SAME(stage_meta)
  `SAME(desc_wr)
  `SAME(desc_next_hot)
  `SAME(desc_count)
  `SAME(desc_head)
  `SAME(match_q)
  `SAME(read_meta)
  `SAME(held)
  `SAME(credit_q)

  // ---------------------------------------------------------------------------
  // Entries: descriptors equal, metadata equal once the pending write lands
  // ---------------------------------------------------------------------------
  for (genvar i = 0; i < 64; i++) begin : g_entry
    `SAME(g_desc[i].entry)

    logic        pending_here;
    logic [36:0] new_meta;

    assign pending_here = u_new.meta_pending && u_new.meta_pending_ptr == 6'(i);
    assign new_meta     = pending_here ? u_new.meta_pending_data : u_new.g_meta[i].entry;

    always_comb begin
      if (first)
        assume (u_base.g_meta[i].entry == new_meta);
      assert (u_base.g_meta[i].entry == new_meta);
    end
  end

  // ---------------------------------------------------------------------------
  // Read pointers
  // ---------------------------------------------------------------------------
  // The base revision reads its entries by rd_hot, the new one selects the
  // pending write by rd_ptr, so the two must name the same entry. Power-up
  // states that break this are left out by the first cycle's assumptions, as
  // their reads end in read_meta, which only reset keeps off the chain.
  logic hot_at_ptr;
  logic pending_at_head;

  assign hot_at_ptr      = u_base.rd_hot == 64'd1 << u_base.rd_ptr;
  assign pending_at_head = !u_new.sram_busy
                         || u_new.read_pending == (u_new.meta_pending && u_new.meta_pending_ptr == u_new.rd_ptr);

  always_comb begin
    if (first) begin
      assume (hot_at_ptr);
      assume (pending_at_head);
    end
    assert (hot_at_ptr);
    assert (pending_at_head);
  end

endmodule
