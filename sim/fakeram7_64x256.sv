// =============================================================================
// fakeram7_64x256.sv : behavioural model of the 64x256 SRAM macro
// =============================================================================

// A write leaves rd_out unchanged, and so does a cycle without ce_in.
// The design never reads rd_out in a cycle after a write to the same macro.
module fakeram7_64x256 (
  output reg [255:0] rd_out,
  input      [5:0]   addr_in,
  input              we_in,
  input      [255:0] wd_in,
  input              clk,
  input              ce_in
);

  reg [255:0] mem [0:63];

  always @(posedge clk) begin
    if (ce_in) begin
      if (we_in)
        mem[addr_in] <= wd_in;
      else
        rd_out <= mem[addr_in];
    end
  end

endmodule
