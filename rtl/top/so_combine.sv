// =============================================================================
// so_combine.sv : places committed words into aligned 64-byte lines
// =============================================================================

module so_combine
  import so_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic         word_valid,
  output logic         word_ready,
  input  logic [511:0] word_data,
  input  logic [15:0]  word_strb,
  input  logic [19:0]  word_count,
  input  logic         word_last,

  input  logic         rec_valid,
  output logic         rec_ready,
  input  logic [1:0]   rec_kind,
  input  logic [3:0]   rec_we,
  input  logic [1:0]   rec_buffer,
  input  logic [39:2]  rec_addr,

  input  logic [31:0]  snap_written,
  input  logic [31:0]  snap_needed,
  input  logic [31:0]  snap_offset0,
  input  logic [31:0]  snap_offset1,
  input  logic [31:0]  snap_offset2,
  input  logic [31:0]  snap_offset3,
  input  logic         snap_halt,
  input  logic         axi_err,
  input  logic         store_empty,
  input  logic         wr_idle,

  output logic         line_valid,
  input  logic         line_ready,
  output logic [39:6]  line_addr,
  output logic [511:0] line_data,
  output logic [15:0]  line_strb,

  output logic         cw_done,
  output logic         idle_next,
  output logic         barrier_done
);

  localparam logic [1:0] KIND_PRIM     = 2'd0;
  localparam logic [1:0] KIND_POSITION = 2'd1;
  localparam logic [1:0] KIND_FLUSH    = 2'd2;
  localparam logic [1:0] KIND_COUNTER  = 2'd3;

  logic rst_q;

  always_ff @(posedge clk)
    rst_q <= rst_n;

  // ---------------------------------------------------------------------------
  // Input stage, words with the run of each buffer decoded
  // ---------------------------------------------------------------------------
  logic [3:0][4:0] run_count;
  logic [3:0][3:0] run_lane;

  always_comb begin
    logic [4:0] slots;
    slots = '0;
    for (int b = 0; b < 4; b++) begin
      run_count[b] = word_count[5*b +: 5];
      run_lane[b]  = 4'(LANES * 32'(slots));
      slots        = slots + 5'((32'(run_count[b]) + LANES - 1) / LANES);
    end
  end

  logic            in_valid;
  logic [511:0]    in_data;
  logic [15:0]     in_strb;
  logic            in_last;
  logic [3:0][4:0] in_count;
  logic [3:0][3:0] in_lane;
  logic            held_valid;
  logic [511:0]    held_data;
  logic [15:0]     held_strb;
  logic            held_last;
  logic [3:0][4:0] held_count;
  logic [3:0][3:0] held_lane;
  logic            held_stale;
  logic            held_take;
  logic            in_take;
  logic            word_take;
  logic            place;

  // The input stage takes a word whenever the held word moves on, and the
  // held word's run registers in the buffers are loaded in the same cycle.
  assign held_take  = !held_valid | place;
  assign in_take    = in_valid & held_take;
  assign word_ready = (!in_valid | held_take) & rst_q;
  assign word_take  = word_valid & word_ready;

  always_ff @(posedge clk) begin
    if (!rst_q) begin
      in_valid   <= 1'b0;
      held_valid <= 1'b0;
    end else begin
      if (word_take)
        in_valid <= 1'b1;
      else if (in_take)
        in_valid <= 1'b0;

      if (in_take)
        held_valid <= 1'b1;
      else if (place)
        held_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (word_take) begin
      in_strb  <= word_strb;
      in_last  <= word_last;
      in_count <= run_count;
      in_lane  <= run_lane;
    end
    if (in_take) begin
      held_strb  <= in_strb;
      held_last  <= in_last;
      held_count <= in_count;
      held_lane  <= in_lane;
    end
  end

  for (genvar g = 0; g < 4; g++) begin : g_word
    logic         in_clk;
    logic         held_clk;
    logic [127:0] in_part;
    logic [127:0] held_part;

    so_clock_gate u_in_gate (
      .clk     (clk),
      .enable  (word_take),
      .scan_en (scan_en),
      .gclk    (in_clk)
    );

    so_clock_gate u_held_gate (
      .clk     (clk),
      .enable  (in_take),
      .scan_en (scan_en),
      .gclk    (held_clk)
    );

    always_ff @(posedge in_clk)
      in_part <= word_data[128*g +: 128];

    always_ff @(posedge held_clk)
      held_part <= in_data[128*g +: 128];

    assign in_data[128*g +: 128]   = in_part;
    assign held_data[128*g +: 128] = held_part;
  end

  // ---------------------------------------------------------------------------
  // Record stage, head and one spare entry
  // ---------------------------------------------------------------------------
  // rec_ready comes from the spare entry's register, so the placement
  // decision never reaches the commit loop's record queue.
  logic        head_valid;
  logic [1:0]  head_kind;
  logic [3:0]  head_we;
  logic [1:0]  head_buffer;
  logic [39:2] head_addr;
  logic        spare_valid;
  logic [1:0]  spare_kind;
  logic [3:0]  spare_we;
  logic [1:0]  spare_buffer;
  logic [39:2] spare_addr;
  logic        rec_take;
  logic        rec_done;
  logic        head_free;
  logic        head_new;

  assign rec_ready = !spare_valid & rst_q;
  assign rec_take  = rec_valid & rec_ready;
  assign head_free = !head_valid | rec_done;

  always_ff @(posedge clk) begin
    if (!rst_q) begin
      head_valid  <= 1'b0;
      spare_valid <= 1'b0;
      head_new    <= 1'b0;
    end else begin
      head_new <= head_free & (spare_valid | rec_take);
      if (head_free)
        head_valid <= spare_valid | rec_take;
      spare_valid <= head_free ? 1'b0 : (spare_valid | rec_take);
    end
  end

  always_ff @(posedge clk) begin
    if (!spare_valid) begin
      spare_kind   <= rec_kind;
      spare_we     <= rec_we;
      spare_buffer <= rec_buffer;
      spare_addr   <= rec_addr;
    end
    if (head_free) begin
      head_kind   <= spare_valid ? spare_kind : rec_kind;
      head_we     <= spare_valid ? spare_we : rec_we;
      head_buffer <= spare_valid ? spare_buffer : rec_buffer;
      head_addr   <= spare_valid ? spare_addr : rec_addr;
    end
  end

  // ---------------------------------------------------------------------------
  // Record handling
  // ---------------------------------------------------------------------------
  logic [3:0] need_line;
  logic [3:0] position_moves;
  logic [3:0] pending;
  logic [3:0] full;
  logic [3:0] sent;
  logic [3:0] line_free;
  logic [3:0] position;
  logic [3:0] flush;
  logic       stall;
  logic       is_prim;
  logic       is_position;
  logic       flushing;
  logic       position_done;
  logic       flush_done;
  logic       counter_wait;
  logic       counter_go;
  logic       counter_sent;

  assign is_prim     = head_valid & (head_kind == KIND_PRIM);
  assign is_position = head_valid & (head_kind == KIND_POSITION);
  assign flushing    = head_valid & ((head_kind == KIND_FLUSH) | ((head_kind == KIND_COUNTER) & !counter_wait));

  assign line_free = ~full | sent;
  assign stall     = (need_line & ~line_free) != '0;

  assign place = held_valid & !held_stale & is_prim & !stall;

  // a position record that leaves the pending line moves it out first
  assign position_done = is_position & !head_new & (!position_moves[head_buffer] | line_free[head_buffer]);
  assign position      = {3'd0, position_done} << head_buffer;

  assign flush      = {4{flushing}} & pending & line_free;
  assign flush_done = flushing & ((pending & ~line_free) == '0);

  // The counter line waits for every earlier write to be answered. It goes
  // one cycle after the wait ends, from a register, because the counts
  // behind the wait are too slow for the line multiplexer. The wait cannot
  // end before the line is sent, since no line is pending or loaded while
  // the counter record is at the head.
  logic counter_ready;
  logic counter_go_q;

  assign counter_ready = head_valid & (head_kind == KIND_COUNTER) & counter_wait & (full == '0) & store_empty & wr_idle;
  assign counter_go    = counter_go_q;
  assign counter_sent  = counter_go & line_ready;

  always_comb begin
    rec_done = 1'b0;
    case (head_kind)
      KIND_PRIM:     rec_done = place & held_last;
      KIND_POSITION: rec_done = position_done;
      KIND_FLUSH:    rec_done = flush_done;
      KIND_COUNTER:  rec_done = counter_sent;
      default:       rec_done = 1'b0;
    endcase
    rec_done = rec_done & head_valid;
  end

  // a move or flush changes the state that the held run was worked out on
  always_ff @(posedge clk) begin
    if (!rst_q)
      held_stale <= 1'b0;
    else
      held_stale <= ((position | flush) != '0) & (held_valid | in_take);
  end

  logic counter_wait_next;

  always_comb begin
    counter_wait_next = counter_wait;
    if (counter_sent)
      counter_wait_next = 1'b0;
    else if (flushing && flush_done && head_kind == KIND_COUNTER)
      counter_wait_next = 1'b1;
  end

  always_ff @(posedge clk) begin
    if (!rst_q) begin
      counter_wait <= 1'b0;
      counter_go_q <= 1'b0;
      cw_done      <= 1'b0;
    end else begin
      counter_wait <= counter_wait_next;
      counter_go_q <= counter_ready & !counter_sent;
      cw_done      <= counter_sent;
    end
  end

  // ---------------------------------------------------------------------------
  // Buffers
  // ---------------------------------------------------------------------------
  logic [3:0][33:0]  full_addr;
  logic [3:0][511:0] full_data;
  logic [3:0][15:0]  full_strb;
  logic [3:0]        full_load;

  for (genvar b = 0; b < 4; b++) begin : g_buffer
    so_combine_buffer u_buffer (
      .clk            (clk),
      .rst_q          (rst_q),
      .scan_en        (scan_en),
      .ahead_count    (in_count[b]),
      .ahead_lane     (in_lane[b]),
      .ahead_strb     (in_strb),
      .held_count     (held_count[b]),
      .held_lane      (held_lane[b]),
      .held_strb      (held_strb),
      .held_valid     (held_valid),
      .info_load      (held_take | held_stale),
      .info_redo      (held_stale),
      .word_data      (held_data),
      .run_enable     (head_we[b]),
      .prim           (is_prim),
      .place          (place),
      .position       (position[b]),
      .position_addr  (head_addr),
      .flush          (flush[b]),
      .sent           (sent[b]),
      .need_line      (need_line[b]),
      .position_moves (position_moves[b]),
      .pending        (pending[b]),
      .full           (full[b]),
      .full_load      (full_load[b]),
      .full_addr      (full_addr[b]),
      .full_data      (full_data[b]),
      .full_strb      (full_strb[b])
    );
  end

  // ---------------------------------------------------------------------------
  // Round robin over the completed lines, one line a cycle
  // ---------------------------------------------------------------------------
  // The grant is registered, worked out from the next state of the
  // completed lines and of the last grant, so that it reaches the line
  // multiplexer straight from flip-flops.
  logic [1:0]      last_grant;
  logic [1:0]      last_grant_next;
  logic [3:0]      full_next;
  logic [3:0]      grant;
  logic [3:0]      grant_next;
  logic            grant_hold;
  logic [8:0][3:0] grant_copy;

  function automatic logic [3:0] round_robin(input logic [3:0] waiting, input logic [1:0] last);
    logic [1:0] index;
    round_robin = '0;
    for (int i = 4; i >= 1; i--) begin
      index = last + 2'(i);
      if (waiting[index])
        round_robin = 4'b0001 << index;
    end
  endfunction

  assign sent      = grant & {4{line_ready}};
  assign full_next = {4{rst_q}} & (full_load | (full & ~sent));

  always_comb begin
    last_grant_next = last_grant;
    for (int b = 0; b < 4; b++)
      if (sent[b])
        last_grant_next = 2'(b);
    if (!rst_q)
      last_grant_next = '0;
  end

  assign grant_next = round_robin(full_next, last_grant_next);

  // Copies of the grant select the line, one per 64 bits of data and one
  // for the address and strobes, because one flip-flop cannot drive 562
  // loads in time. Each copy holds on its own output while no line is sent
  // or loaded, when the grant cannot change, so synthesis keeps them apart.
  assign grant_hold = rst_q & !line_ready & (full_load == '0);

  always_ff @(posedge clk) begin
    last_grant <= last_grant_next;
    grant      <= grant_next;
    for (int c = 0; c < 9; c++)
      grant_copy[c] <= ({4{!grant_hold}} & grant_next) | ({4{grant_hold}} & grant_copy[c]);
  end

  // ---------------------------------------------------------------------------
  // Line out, completed lines and the counter line on one AND-OR
  // ---------------------------------------------------------------------------
  logic [223:0] counter_data;
  logic [33:0]  counter_addr;

  assign counter_addr = head_addr[39:6];
  assign counter_data = {30'd0, axi_err, snap_halt,
                         snap_offset3, snap_offset2, snap_offset1, snap_offset0,
                         snap_needed, snap_written};

  // Each 64-bit group of a buffer's data, selected by its own grant copy
  logic [3:0][511:0] data_term;

  for (genvar b = 0; b < 4; b++) begin : g_term
    for (genvar g = 0; g < 8; g++) begin : g_group
      assign data_term[b][64*g +: 64] = {64{grant_copy[g][b]}} & full_data[b][64*g +: 64];
    end
  end

  always_comb begin
    line_addr = {34{counter_go}} & counter_addr;
    line_data = {288'd0, {224{counter_go}} & counter_data};
    line_strb = {16{counter_go}};
    for (int b = 0; b < 4; b++) begin
      line_addr = line_addr | ({34{grant_copy[8][b]}} & full_addr[b]);
      line_strb = line_strb | ({16{grant_copy[8][b]}} & full_strb[b]);
      line_data = line_data | data_term[b];
    end
  end

  assign line_valid = (full != '0) | counter_go;

  // Idle for axi_idle, one cycle ahead. A set counter_wait means that the
  // counter line is at the head and not yet sent, which is what counter_go
  // adds once the store and the AXI master are empty.
  assign idle_next = ((full_load | (full & ~sent)) == '0) & !counter_wait_next;

  // A flush record is done once its lines are full, and a counter record once
  // its line is in the store, so the idle terms above take over from then.
  assign barrier_done = rec_done & ((head_kind == KIND_FLUSH) | (head_kind == KIND_COUNTER));

endmodule
