# =============================================================================
# tropea_so_eco.toml : sign-off configuration of the top's ECO revision
# =============================================================================

include = ["signoff/tropea_so.limits.toml", "build/tropea_so_eco/frozen_except.toml"]
design = "designs/tropea_so_eco.json"
patience = 4

# The design and bench read the patched copy under build/eco/src, which
# make eco-rtl writes, and the included except list is written by make
# eco-removed from the present patch. The layout is the base revision's
# routed top with the functional patch and the timing repair of make
# eco-final.
[files]
synth = "build/tropea_so_eco/1_synth_top.v"
odb   = "build/tropea_so_eco/10_final.odb"
gds   = "build/tropea_so_eco/10_final.gds"

# Partitions, SRAMs and every cell of the base top stay where the base
# revision's routed top has them, and its clock tree stays as built: the
# ECO's timing repair may give a base cell another threshold flavour, which
# keeps its footprint, and adds cells, but resizes none. The patch adds
# one register, u_commit/mode_independent_q, on an existing leaf of the
# free-running tree, and removes the old next-state gates of the changed
# registers. The included except list names that register and the removed
# cells, and nothing else.
[frozen]
start  = "build/tropea_so/10_final.odb"
keep   = ["ports", "pins", "outline", "clock_tree", "placement"]
reason = "the ECO's mode register joins an existing clock leaf, and the old next-state gates of the changed registers are removed"

[[macro]]
name = "fakeram7_64x256"
model = ["build/eco/src/sim/fakeram7_64x256.sv"]

[[macro]]
name = "fakeram_256x128"

[[macro]]
name = "so_cluster"
lef = "build/so_cluster/views/so_cluster.lef"
gds = "build/so_cluster/views/so_cluster.gds"
lib = { slow = "build/so_cluster/views/so_cluster_slow.lib", typical = "build/so_cluster/views/so_cluster_typical.lib", fast = "build/so_cluster/views/so_cluster_fast.lib" }

# The flow swaps every flip-flop for a scan flip-flop and stitches the
# chains by location after placement, so the layout is compared in
# functional mode, with scan_en low.
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan chains are swapped in and stitched after synthesis"

# Each chain ends in a lock-up latch (DLLx1, open while the clock is low),
# which holds the last flip-flop's bit for half a cycle toward the next chain.
[[allow]]
what   = "latch"
names  = ["scan_lockup_*"]
reason = "scan lock-up latches at the chain ends, added by the flow's chain stitching"

# Every write is one single-beat burst of one aligned 64-byte line, so these
# AXI4 fields are fixed by the protocol's encoding of that burst.
[[allow]]
what   = "constant_output"
names  = ["axi_awaddr[0]", "axi_awaddr[1]", "axi_awaddr[2]", "axi_awaddr[3]", "axi_awaddr[4]", "axi_awaddr[5]",
          "axi_awlen*", "axi_awsize*", "axi_awburst*", "axi_wlast"]
reason = "aligned single-beat 64-byte bursts: address bits 5:0 zero, length 0, size 6, burst INCR, last 1"

# =============================================================================
# Modes
# =============================================================================

[[mode]]
name = "func"
sdc  = ["flow/constraints/tropea_so.sdc"]

[[mode]]
name = "shift"
sdc  = ["flow/constraints/tropea_so.sdc"]

# =============================================================================
# ECO bounds
# =============================================================================

# The specification's bounds on the edit of the routed top, from the frozen
# check.
[[goal]]
figure = "eco_cells_added_or_resized"
value  = "cells_added + cells_resized"
max    = 250

[[goal]]
figure = "cells_moved"
max    = 500
