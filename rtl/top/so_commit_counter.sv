// =============================================================================
// so_commit_counter.sv : 32-bit event counter with byte carries
// =============================================================================

// Each byte increments on its own, and a registered flag per byte says that
// it is all ones, so no carry runs across more than eight bits in a cycle.
// The counter loads through a clock gate, so that the late increment enable
// stays out of the carry logic.
module so_commit_counter (
  input  logic        clk,
  input  logic        scan_en,
  input  logic        clear,
  input  logic        increment,
  output logic [31:0] count
);

  logic       count_clk;
  logic [2:0] ones_q;
  logic [3:0] carry;

  so_clock_gate u_gate (
    .clk     (clk),
    .enable  (clear | increment),
    .scan_en (scan_en),
    .gclk    (count_clk)
  );

  assign carry[0] = 1'b1;
  assign carry[1] = ones_q[0];
  assign carry[2] = ones_q[0] & ones_q[1];
  assign carry[3] = ones_q[0] & ones_q[1] & ones_q[2];

  for (genvar k = 0; k < 4; k++) begin : g_byte
    always_ff @(posedge count_clk) begin
      if (clear) begin
        count[8*k+7:8*k] <= 8'd0;
      end else if (carry[k]) begin
        count[8*k+7:8*k] <= count[8*k+7:8*k] + 8'd1;
      end
    end
  end

  for (genvar k = 0; k < 3; k++) begin : g_ones
    always_ff @(posedge count_clk) begin
      if (clear) begin
        ones_q[k] <= 1'b0;
      end else begin
        ones_q[k] <= carry[k] ? (count[8*k+7:8*k] == 8'hfe) : ones_q[k];
      end
    end
  end

endmodule
