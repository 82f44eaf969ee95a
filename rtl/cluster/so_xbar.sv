// =============================================================================
// so_xbar.sv : bank dwords to buffer lanes, registered both sides
// =============================================================================

// Every buffer takes at most one attribute a cycle, so each lane first picks
// the buffer's bank and then a dword of it by rotation.
module so_xbar
  import so_pkg::*;
(
  input  logic                           clk,
  input  logic                           scan_en,
  input  logic [3:0][127:0]              bank_data,
  input  logic [3:0]                     bank_load,
  input  logic [3:0][1:0]                source_bank,
  input  logic [3:0][1:0]                rotate,
  input  logic [3:0][$clog2(LANES)-1:0]  fill,
  output logic [3:0][LANES-1:0][31:0]    lane_data
);

  logic [3:0][127:0]           bank_data_q;
  logic [3:0][127:0]           source_word;
  logic [3:0][LANES-1:0][31:0] lane_next;
  logic [3:0][LANES-1:0][31:0] lane_data_q;

  // Bank read registers load only with a read, so that a later chunk can
  // take the same attribute again without a bank cycle.
  for (genvar k = 0; k < 4; k++) begin : g_bank
    logic         bank_clk;
    logic [127:0] held_q;

    so_clock_gate u_gate (
      .clk     (clk),
      .enable  (bank_load[k]),
      .scan_en (scan_en),
      .gclk    (bank_clk)
    );

    always_ff @(posedge bank_clk) begin
      held_q <= bank_data[k];
    end

    assign bank_data_q[k] = held_q;
  end

  // bank select and dword rotation
  for (genvar b = 0; b < 4; b++) begin : g_buffer
    assign source_word[b] = bank_data_q[source_bank[b]];
    for (genvar l = 0; l < LANES; l++) begin : g_lane
      logic [1:0] dword;

      // Lanes below the chunk's fill have run on into the next slot, so
      // they take the dword LANES further on, which is no change at 4 lanes.
      assign dword           = rotate[b] + 2'(l) + ((l < 32'(fill[b])) ? 2'(LANES) : 2'd0);
      assign lane_next[b][l] = source_word[b][32 * dword +: 32];
    end
  end

  always_ff @(posedge clk) begin
    lane_data_q <= lane_next;
  end

  assign lane_data = lane_data_q;

endmodule
