// =============================================================================
// so_intake.sv : beat acceptance, slot allocation and bank writes
// =============================================================================

module so_intake (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 scan_en,

  // attribute stream
  input  logic                 att_valid,
  output logic                 att_ready,
  input  logic [127:0]         att_data,
  input  logic [15:0]          att_seq,
  input  logic [15:0]          att_draw,
  input  logic                 att_last_attr,
  input  logic                 att_last_vtx,

  // draw sets
  input  logic [1:0]           set_valid,
  input  logic [1:0][15:0]     set_draw,
  input  logic [1:0]           set_write,
  input  logic [1:0][15:0]     win_start,
  input  logic [1:0][15:0]     win_end,
  input  logic [1:0]           win_wrap,
  input  logic [1:0]           win_all,

  // sequencer reads and released slots
  input  logic [3:0]           read_enable,
  input  logic [3:0][7:0]      read_address,
  input  logic [31:0]          free_slots,
  output logic [3:0]           bank_busy,

  // banks
  output logic [3:0]           bank_chip_enable,
  output logic [3:0]           bank_write_enable,
  output logic [3:0][7:0]      bank_address,
  output logic [127:0]         bank_write_data,

  // primitive descriptors
  output logic                 desc_valid,
  input  logic                 desc_pop,
  output logic [15:0]          desc_seq,
  output logic                 desc_set,
  output logic [1:0]           desc_nvert,
  output logic [2:0][4:0]      desc_slots
);

  logic rst_q;

  always_ff @(posedge clk) begin
    rst_q <= rst_n;
  end

  // ---------------------------------------------------------------------------
  // Landing and skid registers
  // ---------------------------------------------------------------------------

  typedef struct packed {
    logic [127:0] data;
    logic [15:0]  seq;
    logic [15:0]  draw;
    logic         last_attr;
    logic         last_vtx;
  } beat_t;

  logic  ready_q;
  logic  take;
  beat_t port_beat;
  logic  land_valid_q;
  beat_t land_q;
  logic  skid_valid_q;
  beat_t skid_q;
  logic  skid_next;
  logic  advance;
  logic  landing;
  beat_t arriving;

  assign att_ready = ready_q & rst_q;
  assign take      = att_valid & att_ready;
  assign port_beat = {att_data, att_seq, att_draw, att_last_attr, att_last_vtx};
  assign landing   = !land_valid_q || advance;
  assign arriving  = skid_valid_q ? skid_q : port_beat;

  // Ready depends only on the skid register, so it can reset high and the
  // first beat after reset is taken before any set is loaded.
  assign skid_next = land_valid_q && !advance && (skid_valid_q || take);

  always_ff @(posedge clk) begin
    if (!rst_q) begin
      ready_q      <= 1'b1;
      land_valid_q <= 1'b0;
      skid_valid_q <= 1'b0;
    end else begin
      ready_q      <= !skid_next;
      land_valid_q <= skid_valid_q || take || (land_valid_q && !advance);
      skid_valid_q <= skid_next;
    end
  end

  always_ff @(posedge clk) begin
    if (landing) begin
      land_q <= arriving;
    end
    if (take) begin
      skid_q <= port_beat;
    end
  end

  // ---------------------------------------------------------------------------
  // Beat position
  // ---------------------------------------------------------------------------

  logic [4:0]      attr_q;
  logic [1:0]      vertex_q;
  logic            vertex_start_q;
  logic            prim_start_q;
  logic [4:0]      slot_q;
  logic [15:0]     prim_seq_q;
  logic            prim_set_q;
  logic [2:0][4:0] prim_slots_q;
  logic [4:0]      pick_q;
  logic            pick_valid_q;
  logic [4:0]      beat_slot;
  logic            prim_end;

  assign beat_slot = vertex_start_q ? pick_q : slot_q;

  // A primitive also ends after its third vertex, so that a longer one
  // cannot hold slots that are never released.
  assign prim_end = land_q.last_attr & (land_q.last_vtx | vertex_q == 2'd2);

  always_ff @(posedge clk) begin
    if (!rst_q) begin
      attr_q         <= '0;
      vertex_q       <= '0;
      vertex_start_q <= 1'b1;
      prim_start_q   <= 1'b1;
    end else if (advance) begin
      attr_q         <= land_q.last_attr ? 5'd0 : attr_q + 5'd1;
      vertex_start_q <= land_q.last_attr;
      prim_start_q   <= prim_end;
      if (land_q.last_attr) begin
        vertex_q <= prim_end ? 2'd0 : vertex_q + 2'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      slot_q                 <= beat_slot;
      prim_slots_q[vertex_q] <= beat_slot;
      if (prim_start_q) begin
        prim_seq_q <= land_q.seq;
        prim_set_q <= land_q.draw[0];
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Slot allocation
  // ---------------------------------------------------------------------------

  // pick_q is taken out of the free set in advance, so a vertex start only
  // swaps in the next pick
  logic [31:0] avail_q;
  logic [31:0] avail_merged;
  logic [31:0] avail_below;
  logic [31:0] avail_first;
  logic [4:0]  avail_index;
  logic        refill;

  assign avail_merged = avail_q | free_slots;

  always_comb begin
    avail_below = avail_merged;
    for (int level = 0; level < 5; level++) begin
      avail_below = avail_below | (avail_below << (1 << level));
    end
    avail_first = avail_merged & ~(avail_below << 1);
    avail_index = '0;
    for (int s = 0; s < 32; s++) begin
      avail_index = avail_index | ({5{avail_first[s]}} & 5'(s));
    end
  end

  assign refill = (advance & vertex_start_q) | !pick_valid_q;

  always_ff @(posedge clk) begin
    if (!rst_q) begin
      avail_q      <= '1;
      pick_valid_q <= 1'b0;
    end else if (refill) begin
      avail_q      <= avail_merged & ~avail_first;
      pick_valid_q <= avail_merged != 0;
    end else begin
      avail_q      <= avail_merged;
    end
  end

  always_ff @(posedge clk) begin
    if (refill) begin
      pick_q <= avail_index;
    end
  end

  // ---------------------------------------------------------------------------
  // Draw check
  // ---------------------------------------------------------------------------

  // A set can still hold an older unretired draw of the beat's number, so
  // the first beat must also fall in the window of sequence numbers that
  // the set's draw has not yet started at the top. The flag is computed a
  // cycle ahead from the window register, so it sees a start at the top two
  // edges late. That is safe because a primitive is decided at least an edge
  // after its start, and a beat of a later primitive with the same number is
  // sent only after that decision.
  logic        in_window_q;

  function automatic logic in_window(input logic [15:0] seq, input logic set);
    logic above;
    logic below;

    above = seq >= win_start[set];
    below = seq < win_end[set];
    return win_all[set] | (win_wrap[set] ? above | below : above & below);
  endfunction

  always_ff @(posedge clk) begin
    in_window_q <= landing ? in_window(arriving.seq, arriving.draw[0])
                           : in_window(land_q.seq, land_q.draw[0]);
  end

  // Only a primitive's first beat is checked. A set that is being written
  // counts as not loaded, because its valid bit clears one cycle later.
  logic set_loaded;

  assign set_loaded = set_valid[land_q.draw[0]]
                   && set_draw[land_q.draw[0]] == land_q.draw
                   && !set_write[land_q.draw[0]]
                   && in_window_q;

  assign advance = land_valid_q
                && (!prim_start_q || set_loaded)
                && (!vertex_start_q || pick_valid_q);

  // ---------------------------------------------------------------------------
  // Bank writes
  // ---------------------------------------------------------------------------

  // The beat lands in stage D, whose bank is shown to the sequencer, and is
  // written from stage I one cycle later, when the sequencer's reads of the
  // same cycle avoid that bank.
  logic [3:0]   d_bank_q;
  logic [7:0]   d_address_q;
  logic [127:0] d_data_q;
  logic         d_push_q;
  logic [1:0]   d_nvert_q;
  logic [3:0]   i_write_q;
  logic [7:0]   i_address_q;
  logic [127:0] i_data_q;
  logic [1:0]   beat_bank;

  assign beat_bank = attr_q[1:0] + beat_slot[1:0];

  always_ff @(posedge clk) begin
    if (!rst_q) begin
      d_bank_q  <= '0;
      d_push_q  <= 1'b0;
      i_write_q <= '0;
    end else begin
      d_bank_q  <= {4{advance}} & (4'b0001 << beat_bank);
      d_push_q  <= advance & prim_end;
      i_write_q <= d_bank_q;
    end
  end

  always_ff @(posedge clk) begin
    d_address_q <= {beat_slot, attr_q[4:2]};
    d_data_q    <= land_q.data;
    d_nvert_q   <= vertex_q + 2'd1;
    i_address_q <= d_address_q;
    i_data_q    <= d_data_q;
  end

  assign bank_busy = d_bank_q;

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      bank_chip_enable[k]  = i_write_q[k] | read_enable[k];
      bank_write_enable[k] = i_write_q[k];
      bank_address[k]      = i_write_q[k] ? i_address_q : read_address[k];
    end
  end

  assign bank_write_data = i_data_q;

  // ---------------------------------------------------------------------------
  // Descriptor queue
  // ---------------------------------------------------------------------------

  // One entry per resident primitive; 32 slots bound the count, so the queue
  // never overflows.  Written one cycle after the last beat lands, which puts
  // the last bank write ahead of any read of the primitive.
  logic [33:0]      desc_word;
  logic [31:0][33:0] desc_table;
  logic [33:0]      desc_head;
  logic [4:0]       desc_wptr_q;
  logic [4:0]       desc_rptr_q;
  logic [5:0]       desc_count_q;

  assign desc_word = {prim_seq_q, prim_set_q, d_nvert_q, prim_slots_q};

  for (genvar e = 0; e < 32; e++) begin : g_desc
    logic        entry_clk;
    logic [33:0] entry_q;

    so_clock_gate u_gate (
      .clk     (clk),
      .enable  (d_push_q && desc_wptr_q == 5'(e)),
      .scan_en (scan_en),
      .gclk    (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry_q <= desc_word;
    end

    assign desc_table[e] = entry_q;
  end

  always_ff @(posedge clk) begin
    if (!rst_q) begin
      desc_wptr_q  <= '0;
      desc_rptr_q  <= '0;
      desc_count_q <= '0;
    end else begin
      desc_wptr_q  <= desc_wptr_q + 5'(d_push_q);
      desc_rptr_q  <= desc_rptr_q + 5'(desc_pop);
      desc_count_q <= desc_count_q + 6'(d_push_q) - 6'(desc_pop);
    end
  end

  always_comb begin
    desc_head = '0;
    for (int e = 0; e < 32; e++) begin
      desc_head = desc_head | ({34{desc_rptr_q == 5'(e)}} & desc_table[e]);
    end
  end

  assign desc_valid = desc_count_q != 0;
  assign {desc_seq, desc_set, desc_nvert, desc_slots} = desc_head;

endmodule
