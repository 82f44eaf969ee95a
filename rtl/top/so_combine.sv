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
  output logic         idle
);

  localparam logic [1:0] KIND_PRIM     = 2'd0;
  localparam logic [1:0] KIND_POSITION = 2'd1;
  localparam logic [1:0] KIND_FLUSH    = 2'd2;
  localparam logic [1:0] KIND_COUNTER  = 2'd3;

  logic rst_q;

  always_ff @(posedge clk)
    rst_q <= rst_n;

  // ---------------------------------------------------------------------------
  // Run of each buffer in the word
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
  logic       place;
  logic       stall;
  logic       is_prim;
  logic       is_position;
  logic       flushing;
  logic       position_done;
  logic       flush_done;
  logic       counter_wait;
  logic       counter_go;
  logic       counter_sent;

  assign is_prim     = rec_valid & (rec_kind == KIND_PRIM);
  assign is_position = rec_valid & (rec_kind == KIND_POSITION);
  assign flushing    = rec_valid & ((rec_kind == KIND_FLUSH) | ((rec_kind == KIND_COUNTER) & !counter_wait));

  assign line_free = ~full | sent;
  assign stall     = (need_line & ~line_free) != '0;

  assign word_ready = is_prim & !stall;
  assign place      = word_valid & word_ready;

  // a position record that leaves the pending line moves it out first
  assign position_done = is_position & (!position_moves[rec_buffer] | line_free[rec_buffer]);
  assign position      = {3'd0, position_done} << rec_buffer;

  assign flush      = {4{flushing}} & pending & line_free;
  assign flush_done = flushing & ((pending & ~line_free) == '0);

  // the counter line waits for every earlier write to be answered
  assign counter_go   = rec_valid & (rec_kind == KIND_COUNTER) & counter_wait & (full == '0) & store_empty & wr_idle;
  assign counter_sent = counter_go & line_ready;

  always_comb begin
    rec_ready = 1'b0;
    case (rec_kind)
      KIND_PRIM:     rec_ready = place & word_last;
      KIND_POSITION: rec_ready = position_done;
      KIND_FLUSH:    rec_ready = flush_done;
      KIND_COUNTER:  rec_ready = counter_sent;
      default:       rec_ready = 1'b0;
    endcase
    rec_ready = rec_ready & rec_valid;
  end

  always_ff @(posedge clk) begin
    if (!rst_q) begin
      counter_wait <= 1'b0;
      cw_done      <= 1'b0;
    end else begin
      if (counter_sent)
        counter_wait <= 1'b0;
      else if (flushing && flush_done && rec_kind == KIND_COUNTER)
        counter_wait <= 1'b1;
      cw_done <= counter_sent;
    end
  end

  // ---------------------------------------------------------------------------
  // Buffers
  // ---------------------------------------------------------------------------
  logic [3:0][33:0]  full_addr;
  logic [3:0][511:0] full_data;
  logic [3:0][15:0]  full_strb;

  for (genvar b = 0; b < 4; b++) begin : g_buffer
    so_combine_buffer u_buffer (
      .clk            (clk),
      .rst_q          (rst_q),
      .scan_en        (scan_en),
      .word_data      (word_data),
      .word_strb      (word_strb),
      .run_count      (run_count[b]),
      .run_lane       (run_lane[b]),
      .run_enable     (rec_we[b]),
      .place          (place),
      .position       (position[b]),
      .position_addr  (rec_addr),
      .flush          (flush[b]),
      .sent           (sent[b]),
      .need_line      (need_line[b]),
      .position_moves (position_moves[b]),
      .pending        (pending[b]),
      .full           (full[b]),
      .full_addr      (full_addr[b]),
      .full_data      (full_data[b]),
      .full_strb      (full_strb[b])
    );
  end

  // ---------------------------------------------------------------------------
  // Round robin over the completed lines, one line a cycle
  // ---------------------------------------------------------------------------
  logic [1:0] last_grant;
  logic [3:0] grant;

  always_comb begin
    logic [1:0] index;
    grant = '0;
    for (int i = 4; i >= 1; i--) begin
      index = last_grant + 2'(i);
      if (full[index])
        grant = 4'b0001 << index;
    end
  end

  assign sent = grant & {4{line_ready}};

  always_ff @(posedge clk) begin
    if (!rst_q) begin
      last_grant <= '0;
    end else begin
      for (int b = 0; b < 4; b++)
        if (sent[b])
          last_grant <= 2'(b);
    end
  end

  // ---------------------------------------------------------------------------
  // Line out, completed lines and the counter line on one AND-OR
  // ---------------------------------------------------------------------------
  logic [223:0] counter_data;
  logic [33:0]  counter_addr;

  assign counter_addr = rec_addr[39:6];
  assign counter_data = {30'd0, axi_err, snap_halt,
                         snap_offset3, snap_offset2, snap_offset1, snap_offset0,
                         snap_needed, snap_written};

  always_comb begin
    line_addr = {34{counter_go}} & counter_addr;
    line_data = {288'd0, {224{counter_go}} & counter_data};
    line_strb = {16{counter_go}};
    for (int b = 0; b < 4; b++) begin
      line_addr = line_addr | ({34{grant[b]}} & full_addr[b]);
      line_data = line_data | ({512{grant[b]}} & full_data[b]);
      line_strb = line_strb | ({16{grant[b]}} & full_strb[b]);
    end
  end

  assign line_valid = (full != '0) | counter_go;
  assign idle       = (full == '0) & !counter_go;

endmodule
