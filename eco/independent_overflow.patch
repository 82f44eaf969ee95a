Independent overflow mode of the ECO revision (Tropea-SO specification,
section 11): the mode register gets its reader, and in independent mode each
buffer takes its own fit term as its commit bit, without the halt. The halt
and the counter of primitives written then follow the AND of the fit terms.
Applied with patch -p1 to a copy of the frozen sources by make eco-rtl.

--- a/rtl/top/so_commit.sv
+++ b/rtl/top/so_commit.sv
@@ -162,6 +162,7 @@
   // ---------------------------------------------------------------------------
 
   logic        halt_q;
+  logic        mode_independent_q;
   logic [3:1]  vertex_select;
   logic [3:0]  buffer_ok;
   // Kept as a net, which the halt and the counter of primitives written read
@@ -180,16 +181,17 @@
     assign buffer_ok[b] = !active_q[b] | (|(vertex_select & fit_q[b]));
   end
 
-  // Combine term. Every buffer takes the same commit bit in this revision.
-  assign commit_all  = !halt_q & (&buffer_ok);
-
-  // Each buffer's commit bit is driven by a cell of its own, so that the
-  // netlist keeps one net per buffer for a later change of the combine term.
-  // Its own fit term is already in commit_all, so the AND changes nothing.
+  // Combine term. In independent mode each buffer takes its own fit and the
+  // halt is left out, so commit_all then means that every buffer wrote.
+  assign commit_all  = (&buffer_ok) & (mode_independent_q | !halt_q);
+
+  // Each buffer's commit bit is driven by a cell of its own. In base mode its
+  // own fit term is already in commit_all, and in independent mode it alone
+  // decides.
   for (genvar b = 0; b < 4; b++) begin : g_commit_bit
     so_commit_bit u_commit_bit (
       .fit        (buffer_ok[b]),
-      .commit     (commit_all),
+      .commit     (mode_independent_q | commit_all),
       .commit_bit (commit_bits[b])
     );
   end
@@ -321,12 +323,6 @@
     .count     (needed_q)
   );
 
-  // The independent overflow bit is kept for a later revision and has no
-  // reader yet.
-  /* verilator lint_off UNUSEDSIGNAL */
-  logic        mode_independent_q;
-  /* verilator lint_on UNUSEDSIGNAL */
-
   always_ff @(posedge clk) begin
     if (!rst_q) begin
       mode_independent_q <= 1'b0;
