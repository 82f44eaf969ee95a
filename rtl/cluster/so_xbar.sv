// =============================================================================
// so_xbar.sv : bank dwords to buffer lanes, registered both sides
// =============================================================================

// Every buffer takes at most one attribute a cycle, so each lane first picks
// the buffer's bank and then a dword of it by rotation.
module so_xbar
  import so_pkg::*;
(
  input  logic                           clk,
  input  logic [3:0][127:0]              bank_data,
  input  logic [3:0][1:0]                source_bank,
  input  logic [3:0][1:0]                rotate,
  output logic [3:0][LANES-1:0][31:0]    lane_data
);

  logic [3:0][127:0]           bank_data_q;
  logic [3:0][127:0]           source_word;
  logic [3:0][LANES-1:0][31:0] lane_next;
  logic [3:0][LANES-1:0][31:0] lane_data_q;

  // bank read registers
  always_ff @(posedge clk) begin
    bank_data_q <= bank_data;
  end

  // bank select and dword rotation
  for (genvar b = 0; b < 4; b++) begin : g_buffer
    assign source_word[b] = bank_data_q[source_bank[b]];
    for (genvar l = 0; l < LANES; l++) begin : g_lane
      logic [1:0] dword;

      assign dword           = rotate[b] + 2'(l);
      assign lane_next[b][l] = source_word[b][32 * dword +: 32];
    end
  end

  always_ff @(posedge clk) begin
    lane_data_q <= lane_next;
  end

  assign lane_data = lane_data_q;

endmodule
