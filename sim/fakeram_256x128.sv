// =============================================================================
// fakeram_256x128.sv : behavioural model of the 256x128 SRAM macro
// =============================================================================

// The kit's own model ORs the write data into the old word, so a bank
// written twice reads back the wrong data. This model writes the word.
// Like the kit's macros, every enabled cycle reads the addressed word, a
// write returns the old word, and the output is unknown after a cycle
// without ce_in.
module fakeram_256x128 (
  output reg [127:0] rd_out,
  input      [7:0]   addr_in,
  input              we_in,
  input      [127:0] wd_in,
  input              clk,
  input              ce_in
);

  reg [127:0] mem [0:255];

  always @(posedge clk) begin
    if (ce_in) begin
      if (we_in)
        mem[addr_in] <= wd_in;
      rd_out <= mem[addr_in];
    end else begin
      rd_out <= 'x;
    end
  end

endmodule
