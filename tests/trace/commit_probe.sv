// =============================================================================
// commit_probe.sv : commit trace writers bound into the top
// =============================================================================

// One line for each cycle in which a decision is visible: the bench's cycle,
// sequence number, commit bits, the four buffer offsets and both counters.
module commit_trace_writer (
  input logic        clk,
  input logic        decision,
  input logic [15:0] seq,
  input logic [3:0]  commit,
  input logic [31:0] offset0,
  input logic [31:0] offset1,
  input logic [31:0] offset2,
  input logic [31:0] offset3,
  input logic [31:0] written,
  input logic [31:0] needed
);

  string  path;
  integer file;

  initial begin
    if (!$value$plusargs("commit_trace=%s", path))
      path = "commit.trace";
    file = $fopen(path, "w");
    $fwrite(file, "# cycle seq commit offset0 offset1 offset2 offset3 written needed\n");
  end

  always @(negedge clk)
    if (decision)
      $fwrite(file, "%0d %04h %1h %08h %08h %08h %08h %08h %08h\n", tropea_so_tb.cycle, seq, commit,
              offset0, offset1, offset2, offset3, written, needed);

  final begin
    $fwrite(file, "# end\n");
    $fclose(file);
  end

endmodule

// The netlist keeps the registers but not the decision block, which only the
// bench reads. A decision is seen as a step of the descriptor read pointer,
// its sequence number as the slot that the pointer left, and a commit as a
// step of the written counter. Steps are counted only from the fourth cycle
// after the reset's release, because the registers start at random and the
// reset acts three cycles after rst_n.
//
// In the ECO revision's independent mode the commit bits can differ. A
// buffer's bit is then seen as a step of its own offset, or is 1 when the
// buffer takes no part in the draw (active at 0). The base revision's bind
// ties active and mode to 0, which leaves the step of the written counter.
module commit_trace_gates (
  input logic             clk,
  input logic             rst_n,
  input logic [1:0]       desc_rd,
  input logic [3:0][15:0] slot_seq,
  input logic [3:0][31:0] limit,
  input logic [3:0][31:0] remain,
  input logic [31:0]      written,
  input logic [31:0]      needed,
  input logic [3:0]       active,
  input logic             mode
);

  logic [2:0]       released = 3'd0;
  logic [1:0]       desc_rd_q;
  logic [3:0][15:0] slot_seq_q;
  logic [31:0]      written_q;
  logic [3:0][31:0] offset;
  logic [3:0][31:0] offset_q;
  logic [3:0]       commit;

  for (genvar b = 0; b < 4; b++) begin : g_buffer
    assign offset[b] = limit[b] - remain[b];
    assign commit[b] = written == written_q + 32'd1 || (active[b] ? offset[b] != offset_q[b] : mode);
  end

  always @(negedge clk) begin
    if (!rst_n)
      released <= 3'd0;
    else if (released != 3'd7)
      released <= released + 3'd1;
    desc_rd_q  <= desc_rd;
    slot_seq_q <= slot_seq;
    written_q  <= written;
    offset_q   <= offset;
  end

  commit_trace_writer u_writer (
    .clk      (clk),
    .decision (released >= 3'd4 && desc_rd == desc_rd_q + 2'd1),
    .seq      (slot_seq_q[desc_rd_q]),
    .commit   (commit),
    .offset0  (offset[0]),
    .offset1  (offset[1]),
    .offset2  (offset[2]),
    .offset3  (offset[3]),
    .written  (written),
    .needed   (needed)
  );

endmodule
