// =============================================================================
// so_pkg.sv : sizes shared by the partition and the top
// =============================================================================

`ifndef SO_LANES
`define SO_LANES 4
`endif

package so_pkg;

  // dword lanes per buffer, and slots of LANES dwords in a 16-dword word
  localparam int LANES = `SO_LANES;
  localparam int SLOTS = 16 / LANES;

  // credits that a partition holds after reset, one per reorder queue word
  localparam int OUT_CREDITS = 64;

endpackage
