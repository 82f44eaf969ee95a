// =============================================================================
// so_packer.sv : places one buffer's lanes into the word
// =============================================================================

module so_packer
  import so_pkg::*;
(
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic [LANES-1:0]           strobe,
  input  logic [$clog2(SLOTS)-1:0]   slot,
  input  logic [$clog2(LANES)-1:0]   fill,
  output logic [15:0]                write_enable
);

  logic        rst_q;
  logic [15:0] enable_next;
  logic [15:0] enable_q;

  always_ff @(posedge clk) begin
    rst_q <= rst_n;
  end

  // Lane l of slot p is dword p * LANES + l.  Lanes below the chunk's first
  // lane (fill) have run on into the next slot.
  always_comb begin
    enable_next = '0;
    for (int q = 0; q < SLOTS * LANES; q++) begin
      if (q % LANES < 32'(fill)) begin
        enable_next[q] = strobe[q % LANES] && (32'(slot) + 1 == q / LANES);
      end else begin
        enable_next[q] = strobe[q % LANES] && (32'(slot) == q / LANES);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_q) begin
      enable_q <= '0;
    end else begin
      enable_q <= enable_next;
    end
  end

  assign write_enable = enable_q;

endmodule
