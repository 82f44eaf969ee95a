// =============================================================================
// so_combine_buffer.sv : one buffer's rotator, pending and completed line
// =============================================================================

module so_combine_buffer (
  input  logic         clk,
  input  logic         rst_q,
  input  logic         scan_en,

  input  logic [511:0] word_data,
  input  logic [15:0]  word_strb,
  input  logic [4:0]   run_count,
  input  logic [3:0]   run_lane,
  input  logic         run_enable,

  input  logic         place,
  input  logic         position,
  input  logic [37:0]  position_addr,
  input  logic         flush,
  input  logic         sent,

  output logic         need_line,
  output logic         position_moves,
  output logic         pending,
  output logic         full,
  output logic [33:0]  full_addr,
  output logic [511:0] full_data,
  output logic [15:0]  full_strb
);

  logic [37:0]  addr;
  logic [33:0]  pend_addr;
  logic [15:0]  pend_valid;
  logic [511:0] pend_data;

  // ---------------------------------------------------------------------------
  // Run placement in the line
  // ---------------------------------------------------------------------------
  logic        active;
  logic [3:0]  start_pos;
  logic [4:0]  end_pos;
  logic        crosses;
  logic [3:0]  rotate;
  logic [15:0] first_mask;
  logic [15:0] second_mask;
  logic [15:0] rot_strb;
  logic [15:0] first_write;
  logic [15:0] second_write;

  assign active    = run_enable & (run_count != '0);
  assign start_pos = addr[3:0];
  assign end_pos   = {1'b0, start_pos} + run_count;
  assign crosses   = end_pos[4];
  assign rotate    = start_pos - run_lane;

  always_comb begin
    for (int j = 0; j < 16; j++) begin
      first_mask[j]  = active & (4'(j) >= start_pos) & (5'(j) < end_pos);
      second_mask[j] = active & (5'(j + 16) < end_pos);
    end
  end

  // rotate left by whole dwords, lane run_lane lands on start_pos
  logic [511:0] rot_data;

  always_comb begin
    rot_data = word_data;
    rot_strb = word_strb;
    for (int k = 0; k < 4; k++) begin
      if (rotate[k]) begin
        rot_data = (rot_data << (32 * (1 << k))) | (rot_data >> (512 - 32 * (1 << k)));
        rot_strb = (rot_strb << (1 << k)) | (rot_strb >> (16 - (1 << k)));
      end
    end
  end

  assign first_write  = first_mask & rot_strb;
  assign second_write = second_mask & rot_strb;

  // a line that ends here is sent only if it holds a dword to write
  assign need_line      = active & crosses & ((pend_valid | first_write) != '0);
  assign position_moves = pending & (position_addr[37:4] != pend_addr);
  assign pending        = pend_valid != '0;

  // ---------------------------------------------------------------------------
  // Running address and pending line
  // ---------------------------------------------------------------------------
  logic place_run;
  logic clear_pending;

  assign place_run     = place & active;
  assign clear_pending = (position & position_moves) | (flush & pending);

  always_ff @(posedge clk) begin
    if (!rst_q) begin
      pend_valid <= '0;
    end else begin
      if (place_run)
        pend_valid <= crosses ? second_write : (pend_valid | first_write);
      else if (clear_pending)
        pend_valid <= '0;
    end
  end

  always_ff @(posedge clk) begin
    if (place_run) begin
      addr      <= addr + 38'(run_count);
      pend_addr <= crosses ? addr[37:4] + 34'd1 : addr[37:4];
    end else if (position) begin
      addr <= position_addr;
    end
  end

  for (genvar j = 0; j < 16; j++) begin : g_pend
    logic        pend_clk;
    logic [31:0] dword;

    so_clock_gate u_pend_gate (
      .clk     (clk),
      .enable  (place_run & (crosses ? second_write[j] : first_write[j])),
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
  logic         load_full;
  logic [15:0]  merge;
  logic [511:0] merged_data;
  logic         full_clk;

  assign load_full = (place & need_line) | clear_pending;
  assign merge     = place ? first_write : '0;

  always_comb begin
    for (int j = 0; j < 16; j++)
      merged_data[32*j +: 32] = merge[j] ? rot_data[32*j +: 32] : pend_data[32*j +: 32];
  end

  so_clock_gate u_full_gate (
    .clk     (clk),
    .enable  (load_full),
    .scan_en (scan_en),
    .gclk    (full_clk)
  );

  always_ff @(posedge full_clk) begin
    full_data <= merged_data;
    full_strb <= pend_valid | merge;
    full_addr <= place ? addr[37:4] : pend_addr;
  end

  always_ff @(posedge clk) begin
    if (!rst_q)
      full <= 1'b0;
    else
      full <= load_full | (full & !sent);
  end

endmodule
