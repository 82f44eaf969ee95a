// =============================================================================
// so_pos_pipe.sv : two register stages of the position bus
// =============================================================================

// The bus has no flow control and must keep its latency through a reset, so
// neither stage has a reset or an enable.
module so_pos_pipe (
  input  logic         clk,

  input  logic         pos_in_valid,
  input  logic [511:0] pos_in_data,

  output logic         pos_out_valid,
  output logic [511:0] pos_out_data
);

  logic         stage1_valid_q;
  logic [511:0] stage1_data_q;

  // west stage
  always_ff @(posedge clk) begin
    stage1_valid_q <= pos_in_valid;
    stage1_data_q  <= pos_in_data;
  end

  // east stage
  always_ff @(posedge clk) begin
    pos_out_valid <= stage1_valid_q;
    pos_out_data  <= stage1_data_q;
  end

endmodule
