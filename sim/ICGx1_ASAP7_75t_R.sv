// =============================================================================
// ICGx1_ASAP7_75t_R.sv : behavioural clock gate for own simulations
// =============================================================================

// Used only by the project's own Verilator and Icarus runs. signoff builds its
// cell models from Liberty and does not read this file.
module ICGx1_ASAP7_75t_R (
  output logic GCLK,
  input  logic ENA,
  input  logic SE,
  input  logic CLK
);

  logic enable_latch;

  always_latch begin
    if (!CLK)
      enable_latch = ENA | SE;
  end

  assign GCLK = CLK & enable_latch;

endmodule
