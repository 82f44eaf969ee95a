// =============================================================================
// so_reset_sync.sv : two-stage synchroniser for the reset input
// =============================================================================

// Both edges of the reset are synchronous, so the stages are plain scan
// flip-flops. No ASAP7 scan flip-flop has an asynchronous reset.
module so_reset_sync (
  input  logic clk,
  input  logic rst_n,
  output logic rst_sync_n,
  output logic rst_held_n
);

  logic stage1_q;
  logic stage2_q;

  always_ff @(posedge clk) begin
    stage1_q <= rst_n;
    stage2_q <= stage1_q;
  end

  assign rst_sync_n = stage2_q;
  assign rst_held_n = rst_n & stage1_q & stage2_q;

endmodule
