// =============================================================================
// so_word_plan.sv : slots per buffer for the next output word
// =============================================================================

// Slots are shared out evenly among the buffers that still have data, the
// lower buffers taking any remainder.  When everything left fits, the word
// takes it all and closes the primitive.  The active bits come in registered
// (they are the previous word's unfinished buffers) to keep the loop short.
module so_word_plan
  import so_pkg::*;
(
  input  logic [3:0][9:0]                   remain,
  input  logic [3:0]                        active,
  output logic [3:0][$clog2(SLOTS+1)-1:0]   take,
  output logic [3:0]                        finish,
  output logic [3:0][9:0]                   remain_after,
  output logic                              last
);

  localparam int TAKE_BITS = $clog2(SLOTS + 1);

  logic [3:0][2:0]           rank;
  logic [2:0]                active_count;
  logic [TAKE_BITS-1:0]      base;
  logic [2:0]                extra;
  logic [3:0][TAKE_BITS:0]   clipped;
  logic [TAKE_BITS+2:0]      total;

  // rank among the active buffers
  assign rank[0]      = 3'd0;
  assign rank[1]      = 3'(active[0]);
  assign rank[2]      = rank[1] + 3'(active[1]);
  assign rank[3]      = rank[2] + 3'(active[2]);
  assign active_count = rank[3] + 3'(active[3]);

  // Even share.  With four buffers active no buffer takes a spare slot,
  // because one extra slot would make the word take two cycles (the fifth
  // slot at 3 lanes), and four packers fill an even share in one.
  always_comb begin
    case (active_count)
      3'd1:    begin base = TAKE_BITS'(SLOTS);     extra = 3'd0;          end
      3'd2:    begin base = TAKE_BITS'(SLOTS / 2); extra = 3'(SLOTS % 2); end
      3'd3:    begin base = TAKE_BITS'(SLOTS / 3); extra = 3'(SLOTS % 3); end
      default: begin base = TAKE_BITS'(SLOTS / 4); extra = 3'd0;          end
    endcase
  end

  // last word when all that is left fits
  for (genvar b = 0; b < 4; b++) begin : g_clip
    assign clipped[b] = (remain[b] > 10'(SLOTS)) ? (TAKE_BITS + 1)'(SLOTS + 1)
                                                 : remain[b][TAKE_BITS:0];
  end

  assign total = (TAKE_BITS + 3)'(clipped[0]) + (TAKE_BITS + 3)'(clipped[1])
               + (TAKE_BITS + 3)'(clipped[2]) + (TAKE_BITS + 3)'(clipped[3]);
  assign last  = total <= (TAKE_BITS + 3)'(SLOTS);

  // slots per buffer
  for (genvar b = 0; b < 4; b++) begin : g_take
    logic [TAKE_BITS-1:0] share;

    assign share     = base + TAKE_BITS'(rank[b] < extra);
    assign finish[b] = last || remain[b] <= 10'(share);

    assign take[b]         = finish[b] ? remain[b][TAKE_BITS-1:0] : share;
    assign remain_after[b] = finish[b] ? 10'd0 : remain[b] - 10'(share);
  end

endmodule
