// =============================================================================
// so_sram_64x256_free.sv : SRAM wrapper with free read data, for proofs
// =============================================================================

// The read data is left undriven and made a free input of each step by the
// proof, which ties the copies in both revisions together.
module so_sram_64x256 (
  input  logic         clk,
  input  logic         ce,
  input  logic         we,
  input  logic [5:0]   addr,
  input  logic [255:0] wdata,
  output logic [255:0] rdata
);

endmodule
