// =============================================================================
// so_combine_buffer.sv : one buffer's rotator, pending and completed line
// =============================================================================

module so_combine_buffer (
  input  logic         clk,
  input  logic         rst_q,
  input  logic         scan_en,

  input  logic [4:0]   ahead_count,
  input  logic [3:0]   ahead_lane,
  input  logic [15:0]  ahead_strb,
  input  logic [4:0]   held_count,
  input  logic [3:0]   held_lane,
  input  logic [15:0]  held_strb,
  input  logic         held_valid,
  input  logic         info_load,
  input  logic         info_redo,

  input  logic [511:0] word_data,
  input  logic         run_enable,
  input  logic         prim,
  input  logic         place,
  input  logic         position,
  input  logic [37:0]  position_addr,
  input  logic         flush,
  input  logic         sent,

  output logic         need_line,
  output logic         position_moves,
  output logic         pending,
  output logic         full,
  output logic         full_load,
  output logic [33:0]  full_addr,
  output logic [511:0] full_data,
  output logic [15:0]  full_strb
);

  typedef struct packed {
    logic        active;
    logic        crosses;
    logic        need;
    logic [3:0]  rotate;
    logic [15:0] first;
    logic [15:0] keep;
    logic [15:0] pend_after;
    logic [3:0]  start_after;
  } run_info_t;

  logic [33:0]  line;
  logic [3:0]   start_pos;
  logic [33:0]  pend_addr;
  logic [15:0]  pend_valid;
  logic [511:0] pend_data;

  // ---------------------------------------------------------------------------
  // Run placement in the line
  // ---------------------------------------------------------------------------
  function automatic run_info_t place_run_info(
    input logic [4:0]  count,
    input logic [3:0]  lane,
    input logic [15:0] strb,
    input logic [3:0]  start,
    input logic [15:0] pend
  );
    run_info_t   info;
    logic [4:0]  end_pos;
    logic [15:0] rot_strb;
    logic [15:0] first_mask;
    logic [15:0] second_mask;
    logic [15:0] second;
    logic [3:0]  rotate;

    end_pos      = {1'b0, start} + count;
    rotate       = start - lane;
    info.active  = count != '0;
    info.crosses = end_pos[4];
    info.rotate  = rotate;

    rot_strb = strb;
    for (int k = 0; k < 4; k++)
      if (rotate[k])
        rot_strb = (rot_strb << (1 << k)) | (rot_strb >> (16 - (1 << k)));

    for (int j = 0; j < 16; j++) begin
      first_mask[j]  = (4'(j) >= start) & (5'(j) < end_pos);
      second_mask[j] = 5'(j + 16) < end_pos;
    end

    info.first       = first_mask & rot_strb;
    second           = second_mask & rot_strb;
    info.need        = info.crosses & ((pend | info.first) != '0);
    info.keep        = info.crosses ? second : info.first;
    info.pend_after  = info.crosses ? second : (pend | info.first);
    info.start_after = end_pos[3:0];
    return info;
  endfunction

  // The run of the word held for placement is worked out one cycle ahead.
  // The next word's run is computed both on the present state and on the
  // state that the held word leaves, and the held word's own placement
  // selects between them, so no decision feeds the mask arithmetic.
  run_info_t info;
  run_info_t info_present;
  run_info_t info_after;

  assign info_present = info_redo
                      ? place_run_info(held_count, held_lane, held_strb, start_pos, pend_valid)
                      : place_run_info(ahead_count, ahead_lane, ahead_strb, start_pos, pend_valid);
  assign info_after   = place_run_info(ahead_count, ahead_lane, ahead_strb,
                                       info.start_after, info.pend_after);

  always_ff @(posedge clk)
    if (info_load)
      info <= (held_valid & run_enable & !info_redo) ? info_after : info_present;

  // a line that ends here is sent only if it holds a dword to write
  assign need_line      = run_enable & info.need;

  // The move decision uses the compare of the cycle before. The position
  // record waits its first cycle at the head for it, and nothing else
  // changes the pending line while a position record is at the head.
  logic moves_q;

  always_ff @(posedge clk)
    moves_q <= pending & (position_addr[37:4] != pend_addr);

  assign position_moves = moves_q;
  assign pending        = pend_valid != '0;

  // rotate left by whole dwords, lane run_lane lands on start_pos
  logic [3:0]   rotate;
  logic [511:0] rot_data;

  assign rotate = info.rotate;

  always_comb begin
    rot_data = word_data;
    for (int k = 0; k < 4; k++)
      if (rotate[k])
        rot_data = (rot_data << (32 * (1 << k))) | (rot_data >> (512 - 32 * (1 << k)));
  end

  // ---------------------------------------------------------------------------
  // Running address and pending line
  // ---------------------------------------------------------------------------
  logic        place_run;
  logic        clear_pending;
  logic [33:0] line_next;

  assign place_run     = place & run_enable & info.active;
  assign clear_pending = (position & position_moves) | (flush & pending);

  // The line address steps one byte at a time, with a registered flag per
  // byte saying that it is all ones, so no carry runs across the whole
  // address and the run's crossing only selects the stepped value.
  logic [3:0] line_ones;
  logic [4:0] line_carry;

  function automatic logic [3:0] byte_ones(input logic [33:0] value);
    for (int k = 0; k < 4; k++)
      byte_ones[k] = &value[8*k +: 8];
  endfunction

  assign line_carry[0] = 1'b1;

  for (genvar k = 0; k < 4; k++) begin : g_line_byte
    assign line_carry[k+1]     = line_carry[k] & line_ones[k];
    assign line_next[8*k +: 8] = line[8*k +: 8] + {7'd0, line_carry[k]};
  end

  assign line_next[33:32] = line[33:32] + {1'b0, line_carry[4]};

  always_ff @(posedge clk) begin
    if (!rst_q) begin
      pend_valid <= '0;
    end else begin
      if (place_run)
        pend_valid <= info.pend_after;
      else if (clear_pending)
        pend_valid <= '0;
    end
  end

  always_ff @(posedge clk) begin
    if (place_run) begin
      start_pos     <= info.start_after;
      line          <= info.crosses ? line_next : line;
      line_ones     <= info.crosses ? byte_ones(line_next) : line_ones;
      pend_addr     <= info.crosses ? line_next : line;
    end else if (position) begin
      start_pos     <= position_addr[3:0];
      line          <= position_addr[37:4];
      line_ones     <= byte_ones(position_addr[37:4]);
    end
  end

  for (genvar j = 0; j < 16; j++) begin : g_pend
    logic        pend_clk;
    logic [31:0] dword;

    so_clock_gate u_pend_gate (
      .clk     (clk),
      .enable  (place_run & info.keep[j]),
      .scan_en (scan_en),
      .gclk    (pend_clk)
    );

    always_ff @(posedge pend_clk)
      dword <= rot_data[32*j +: 32];

    assign pend_data[32*j +: 32] = dword;
  end

  // ---------------------------------------------------------------------------
  // Completed line
  // ---------------------------------------------------------------------------
  // A primitive record loads the line only through a placement, and the
  // other records only through a flush or move, so the record kind alone
  // picks the merge and the completion decision reaches clock gates only.
  logic [15:0]  merge;
  logic [511:0] merged_data;

  assign full_load = (place & need_line) | clear_pending;
  assign merge     = prim ? info.first : '0;

  always_comb begin
    for (int j = 0; j < 16; j++)
      merged_data[32*j +: 32] = merge[j] ? rot_data[32*j +: 32] : pend_data[32*j +: 32];
  end

  for (genvar g = 0; g < 4; g++) begin : g_full
    logic         full_clk;
    logic [127:0] part;

    so_clock_gate u_full_gate (
      .clk     (clk),
      .enable  (full_load),
      .scan_en (scan_en),
      .gclk    (full_clk)
    );

    always_ff @(posedge full_clk)
      part <= merged_data[128*g +: 128];

    assign full_data[128*g +: 128] = part;

    if (g == 0) begin : g_tag
      always_ff @(posedge full_clk) begin
        full_strb <= pend_valid | merge;
        full_addr <= prim ? line : pend_addr;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_q)
      full <= 1'b0;
    else
      full <= full_load | (full & !sent);
  end

endmodule
