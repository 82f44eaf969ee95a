// =============================================================================
// so_commit.sv : commit loop with precomputed fit flags
// =============================================================================

module so_commit (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  // stride write
  input  logic         sw_valid,
  input  logic         sw_set,
  input  logic [1:0]   sw_buffer,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [11:0]  sw_stride,
  /* verilator lint_on UNUSEDSIGNAL */

  // buffer set-up
  input  logic         bs_valid,
  input  logic [1:0]   bs_buffer,
  input  logic         bs_enable,
  input  logic [39:2]  bs_addr,
  input  logic [31:0]  bs_limit,
  input  logic [31:0]  bs_remain,

  // mode and counter reset
  input  logic         mode_valid,
  input  logic         mode_independent,
  input  logic         cr_valid,

  // flush and counter write
  input  logic         br_valid,
  output logic         br_ready,
  input  logic         br_kind,
  input  logic [39:6]  br_addr,

  // primitive descriptors
  input  logic         desc_valid,
  output logic         desc_ready,
  input  logic [15:0]  desc_seq,
  input  logic [1:0]   desc_nvert,
  input  logic         desc_set,
  input  logic         desc_first,
  input  logic         desc_last,

  output logic         decided,

  // commit records
  output logic         rec_valid,
  input  logic         rec_ready,
  output logic [1:0]   rec_kind,
  output logic [3:0]   rec_we,
  output logic [1:0]   rec_buffer,
  output logic [39:2]  rec_addr,

  // counter line snapshot
  output logic [31:0]  snap_written,
  output logic [31:0]  snap_needed,
  output logic [31:0]  snap_offset0,
  output logic [31:0]  snap_offset1,
  output logic [31:0]  snap_offset2,
  output logic [31:0]  snap_offset3,
  output logic         snap_halt
);

  localparam logic [1:0] REC_PRIMITIVE = 2'd0;
  localparam logic [1:0] REC_POSITION  = 2'd1;
  localparam logic [1:0] REC_FLUSH     = 2'd2;
  localparam logic [1:0] REC_COUNTER   = 2'd3;

  // The combiner's record stage holds two more records.
  localparam int FIFO_DEPTH = 4;
  localparam int PTR_BITS   = $clog2(FIFO_DEPTH);

  logic        rst_q;

  always_ff @(posedge clk) begin
    rst_q <= rst_n;
  end

  // ---------------------------------------------------------------------------
  // Stride products per set and buffer
  // ---------------------------------------------------------------------------

  // Only the odd multiples are stored, the even ones are shifts of them.
  logic [1:0]  stride_set_nonzero_q [4];
  logic [14:0] set_prod1 [2][4];
  logic [14:0] set_prod3 [2][4];
  logic [14:0] set_prod5 [2][4];
  logic [14:0] stride_1x;
  logic [14:0] stride_3x;
  logic [14:0] stride_5x;

  assign stride_1x = {3'b000, sw_stride[11:2], 2'b00};
  assign stride_3x = stride_1x + {stride_1x[13:0], 1'b0};
  assign stride_5x = stride_1x + {stride_1x[12:0], 2'b00};

  for (genvar s = 0; s < 2; s++) begin : g_set
    for (genvar b = 0; b < 4; b++) begin : g_set_buffer
      logic        prod_clk;
      logic [14:0] prod1_q;
      logic [14:0] prod3_q;
      logic [14:0] prod5_q;

      so_clock_gate u_prod_gate (
        .clk     (clk),
        .enable  (sw_valid && sw_set == 1'(s) && sw_buffer == 2'(b)),
        .scan_en (scan_en),
        .gclk    (prod_clk)
      );

      always_ff @(posedge prod_clk) begin
        prod1_q <= stride_1x;
        prod3_q <= stride_3x;
        prod5_q <= stride_5x;
      end

      assign set_prod1[s][b] = prod1_q;
      assign set_prod3[s][b] = prod3_q;
      assign set_prod5[s][b] = prod5_q;
    end
  end

  for (genvar b = 0; b < 4; b++) begin : g_stride_nonzero
    always_ff @(posedge clk) begin
      if (!rst_q) begin
        stride_set_nonzero_q[b] <= 2'b00;
      end else if (sw_valid && sw_buffer == 2'(b)) begin
        stride_set_nonzero_q[b][sw_set] <= (sw_stride[11:2] != 10'd0);
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Descriptor acceptance
  // ---------------------------------------------------------------------------

  // The first descriptor of a draw spends one cycle loading the draw's
  // products and fit flags before it is accepted.
  logic        loaded_q;
  logic        bs_take;
  logic        load;
  logic        accept;
  logic [PTR_BITS:0] fifo_count_q;

  assign load       = desc_valid & desc_first & !loaded_q;
  assign desc_ready = rst_q & !fifo_count_q[PTR_BITS] & (!desc_first | loaded_q);
  assign accept     = desc_valid & desc_ready;

  always_ff @(posedge clk) begin
    if (!rst_q) begin
      loaded_q <= 1'b0;
    end else if (load) begin
      loaded_q <= 1'b1;
    end else if (accept && desc_first) begin
      loaded_q <= 1'b0;
    end
  end

  // ---------------------------------------------------------------------------
  // Decision
  // ---------------------------------------------------------------------------

  logic        halt_q;
  logic [3:1]  vertex_select;
  logic [3:0]  buffer_ok;
  // Kept as a net, which the halt and the counter of primitives written read
  // in either revision.
  (* keep *)
  logic        commit_all;
  logic [3:0]  commit_bits;
  logic [3:0]  active_q;
  logic [3:1]  fit_q [4];

  assign vertex_select[1] = !desc_nvert[1];
  assign vertex_select[2] = desc_nvert[1] & !desc_nvert[0];
  assign vertex_select[3] = desc_nvert[1] & desc_nvert[0];

  for (genvar b = 0; b < 4; b++) begin : g_buffer_ok
    assign buffer_ok[b] = !active_q[b] | (|(vertex_select & fit_q[b]));
  end

  // Combine term. Every buffer takes the same commit bit in this revision.
  assign commit_all  = !halt_q & (&buffer_ok);

  // Each buffer's commit bit is driven by a cell of its own, so that the
  // netlist keeps one net per buffer for a later change of the combine term.
  // Its own fit term is already in commit_all, so the AND changes nothing.
  for (genvar b = 0; b < 4; b++) begin : g_commit_bit
    so_commit_bit u_commit_bit (
      .fit        (buffer_ok[b]),
      .commit     (commit_all),
      .commit_bit (commit_bits[b])
    );
  end

  always_ff @(posedge clk) begin
    if (!rst_q) begin
      halt_q <= 1'b0;
    end else if (bs_take) begin
      halt_q <= 1'b0;
    end else if (accept && !commit_all) begin
      halt_q <= 1'b1;
    end
  end

  // ---------------------------------------------------------------------------
  // Buffer state
  // ---------------------------------------------------------------------------

  // The offset is kept as a limit minus the remaining space. The limit is the
  // size, or the offset itself when that is above the size, and changes only
  // at buffer set-up, so the loop never adds to the offset. The decoder
  // delivers both already worked out.
  logic        enable_q [4];
  logic [31:0] limit_q [4];
  logic [31:0] remain_q [4];
  logic [14:0] prod1_q [4];
  logic [14:0] prod3_q [4];
  logic [14:0] prod5_q [4];
  logic        active_clk;

  // draw products, loaded with the first descriptor
  so_clock_gate u_active_gate (
    .clk     (clk),
    .enable  (load),
    .scan_en (scan_en),
    .gclk    (active_clk)
  );

  for (genvar b = 0; b < 4; b++) begin : g_buffer
    logic [14:0] prod [1:6];
    logic [6:2]  room;
    logic [31:0] remain_less [1:3];
    logic [31:0] remain_next;
    logic [3:1]  fit_next;
    logic [3:1]  set_fit [2];

    always_ff @(posedge active_clk) begin
      prod1_q[b] <= set_prod1[desc_set][b];
      prod3_q[b] <= set_prod3[desc_set][b];
      prod5_q[b] <= set_prod5[desc_set][b];
    end

    assign prod[1] = prod1_q[b];
    assign prod[2] = {prod1_q[b][13:0], 1'b0};
    assign prod[3] = prod3_q[b];
    assign prod[4] = {prod1_q[b][12:0], 2'b00};
    assign prod[5] = prod5_q[b];
    assign prod[6] = {prod3_q[b][13:0], 1'b0};

    // Every term below comes from registers, so the subtracts and compares
    // run in parallel with the commit decision and are only selected by it.
    for (genvar k = 1; k <= 3; k++) begin : g_step
      assign remain_less[k] = remain_q[b] - {17'd0, prod[k]};
    end

    for (genvar k = 2; k <= 6; k++) begin : g_room
      assign room[k] = (remain_q[b] >= {17'd0, prod[k]});
    end

    assign remain_next = vertex_select[3] ? remain_less[3] :
                         vertex_select[2] ? remain_less[2] :
                                            remain_less[1];
    assign fit_next    = vertex_select[3] ? room[6:4] :
                         vertex_select[2] ? room[5:3] :
                                            room[4:2];

    // Fit flags of both sets are compared ahead, so that the set of the first
    // descriptor only selects them.
    for (genvar s = 0; s < 2; s++) begin : g_set_fit
      assign set_fit[s][1] = (remain_q[b] >= {17'd0, set_prod1[s][b]});
      assign set_fit[s][2] = (remain_q[b] >= {16'd0, set_prod1[s][b][14:0], 1'b0});
      assign set_fit[s][3] = (remain_q[b] >= {17'd0, set_prod3[s][b]});
    end

    always_ff @(posedge clk) begin
      if (!rst_q) begin
        enable_q[b] <= 1'b0;
        limit_q[b]  <= 32'd0;
        remain_q[b] <= 32'd0;
        active_q[b] <= 1'b0;
        fit_q[b]    <= 3'b000;
      end else if (bs_take && bs_buffer == 2'(b)) begin
        enable_q[b] <= bs_enable;
        limit_q[b]  <= bs_limit;
        remain_q[b] <= bs_remain;
      end else if (load) begin
        active_q[b] <= enable_q[b] & stride_set_nonzero_q[b][desc_set];
        fit_q[b]    <= set_fit[desc_set];
      end else if (accept && commit_bits[b] && active_q[b]) begin
        remain_q[b] <= remain_next;
        fit_q[b]    <= fit_next;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Counters and mode
  // ---------------------------------------------------------------------------

  logic [31:0] written_q;
  logic [31:0] needed_q;
  logic        counter_clear;

  assign counter_clear = !rst_q | cr_valid;

  so_commit_counter u_written (
    .clk       (clk),
    .scan_en   (scan_en),
    .clear     (counter_clear),
    .increment (accept & commit_all),
    .count     (written_q)
  );

  so_commit_counter u_needed (
    .clk       (clk),
    .scan_en   (scan_en),
    .clear     (counter_clear),
    .increment (accept),
    .count     (needed_q)
  );

  // The independent overflow bit is kept for a later revision and has no
  // reader yet.
  /* verilator lint_off UNUSEDSIGNAL */
  logic        mode_independent_q;
  /* verilator lint_on UNUSEDSIGNAL */

  always_ff @(posedge clk) begin
    if (!rst_q) begin
      mode_independent_q <= 1'b0;
    end else if (mode_valid) begin
      mode_independent_q <= mode_independent;
    end
  end

  // ---------------------------------------------------------------------------
  // Decision trace
  // ---------------------------------------------------------------------------

  // Read only by the commit trace of the testbench.
  /* verilator lint_off UNUSEDSIGNAL */
  logic        dec_valid;
  logic [15:0] dec_seq;
  logic [3:0]  dec_commit;
  /* verilator lint_on UNUSEDSIGNAL */

  always_ff @(posedge clk) begin
    if (!rst_q) begin
      dec_valid <= 1'b0;
      decided   <= 1'b0;
    end else begin
      dec_valid <= accept;
      decided   <= accept & desc_last;
    end
  end

  // seq and commit bits read as zero in cycles without a decision
  always_ff @(posedge clk) begin
    dec_seq    <= accept ? desc_seq : 16'd0;
    dec_commit <= accept ? commit_bits : 4'd0;
  end

  // ---------------------------------------------------------------------------
  // Record queue
  // ---------------------------------------------------------------------------

  // Descriptors, buffer set-ups and barriers never arrive in the same cycle,
  // because the decoder applies set-ups and barriers only when no draw is
  // unretired.
  logic [1:0]  fifo_kind_q [FIFO_DEPTH];
  logic [3:0]  fifo_we_q [FIFO_DEPTH];
  logic [1:0]  fifo_buffer_q [FIFO_DEPTH];
  logic [39:2] fifo_addr_q [FIFO_DEPTH];
  logic [PTR_BITS-1:0] write_ptr_q;
  logic [PTR_BITS-1:0] read_ptr_q;
  logic        barrier_push;
  logic        push;
  logic        pop;
  logic [1:0]  push_kind;
  logic [39:2] push_addr;

  assign br_ready      = rst_q & !fifo_count_q[PTR_BITS];
  assign bs_take       = bs_valid & br_ready;
  assign barrier_push  = br_valid & br_ready;
  assign push          = accept | bs_take | barrier_push;
  assign rec_valid     = rst_q & (fifo_count_q != '0);
  assign pop           = rec_valid & rec_ready;

  always_comb begin
    if (accept) begin
      push_kind = REC_PRIMITIVE;
    end else if (bs_valid) begin
      push_kind = REC_POSITION;
    end else if (br_kind) begin
      push_kind = REC_COUNTER;
    end else begin
      push_kind = REC_FLUSH;
    end
  end

  assign push_addr = bs_valid ? bs_addr : {br_addr, 4'b0000};

  always_ff @(posedge clk) begin
    if (!rst_q) begin
      write_ptr_q  <= '0;
      read_ptr_q   <= '0;
      fifo_count_q <= '0;
    end else begin
      if (push) begin
        write_ptr_q <= write_ptr_q + 1'b1;
      end
      if (pop) begin
        read_ptr_q <= read_ptr_q + 1'b1;
      end
      fifo_count_q <= fifo_count_q + (PTR_BITS+1)'(push) - (PTR_BITS+1)'(pop);
    end
  end

  // Buffer and address fields are written only for set-ups and barriers, to
  // keep the descriptor handshake off their enables.
  always_ff @(posedge clk) begin
    if (push) begin
      fifo_kind_q[write_ptr_q] <= push_kind;
      fifo_we_q[write_ptr_q]   <= commit_bits & active_q & {4{accept}};
    end
    if (bs_take || barrier_push) begin
      fifo_buffer_q[write_ptr_q] <= bs_buffer;
      fifo_addr_q[write_ptr_q]   <= push_addr;
    end
  end

  assign rec_kind   = fifo_kind_q[read_ptr_q];
  assign rec_we     = fifo_we_q[read_ptr_q];
  assign rec_buffer = fifo_buffer_q[read_ptr_q];
  assign rec_addr   = fifo_addr_q[read_ptr_q];

  // ---------------------------------------------------------------------------
  // Counter line snapshot
  // ---------------------------------------------------------------------------

  // Each offset is the limit minus the remaining space, subtracted in two
  // halves over two cycles. Nothing moves a limit or a remaining space in
  // the second cycle, because the decoder takes no word until the counter
  // line has been queued and no draw is unretired. The record reaches the
  // combiner's head two edges after the push at the earliest, when the high
  // halves are already loaded.
  logic        snap_low;
  logic        snap_high_q;
  logic        snap_low_clk;
  logic        snap_high_clk;
  logic [3:0]  snap_borrow;
  logic [15:0] snap_low_part [4];
  logic [15:0] snap_high_part [4];

  assign snap_low = barrier_push & br_kind;

  always_ff @(posedge clk) begin
    if (!rst_q) begin
      snap_high_q <= 1'b0;
    end else begin
      snap_high_q <= snap_low;
    end
  end

  so_clock_gate u_snap_low_gate (
    .clk     (clk),
    .enable  (snap_low),
    .scan_en (scan_en),
    .gclk    (snap_low_clk)
  );

  so_clock_gate u_snap_high_gate (
    .clk     (clk),
    .enable  (snap_high_q),
    .scan_en (scan_en),
    .gclk    (snap_high_clk)
  );

  always_ff @(posedge snap_low_clk) begin
    snap_written <= written_q;
    snap_needed  <= needed_q;
    snap_halt    <= halt_q;
  end

  for (genvar b = 0; b < 4; b++) begin : g_snap
    always_ff @(posedge snap_low_clk) begin
      {snap_borrow[b], snap_low_part[b]} <= {1'b0, limit_q[b][15:0]} - {1'b0, remain_q[b][15:0]};
    end

    always_ff @(posedge snap_high_clk) begin
      snap_high_part[b] <= limit_q[b][31:16] - remain_q[b][31:16] - {15'd0, snap_borrow[b]};
    end
  end

  assign snap_offset0 = {snap_high_part[0], snap_low_part[0]};
  assign snap_offset1 = {snap_high_part[1], snap_low_part[1]};
  assign snap_offset2 = {snap_high_part[2], snap_low_part[2]};
  assign snap_offset3 = {snap_high_part[3], snap_low_part[3]};

endmodule
