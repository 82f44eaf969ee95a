// =============================================================================
// so_commit_bit.sv : one buffer's commit bit as a separate cell
// =============================================================================

// The flow keeps every module as a level of hierarchy, and ABC maps each one
// alone. The AND therefore stays a cell whose output net carries exactly this
// buffer's loads, and is not folded into the next-state logic behind it.
module so_commit_bit (
  input  logic fit,
  input  logic commit,
  output logic commit_bit
);

  assign commit_bit = fit & commit;

endmodule
