# =============================================================================
# tropea_so.toml : sign-off configuration of the top
# =============================================================================

include = "signoff/tropea_so.limits.toml"
name = "tropea_so$variant"
design = "$designs/tropea_so$variant.json"
patience = 4

# Another LANES, from designs/lanes.py (make lanes-bench):
#   -D variant=-lanes2 -D designs=build/designs
[vars]
variant = ""
designs = "designs"

[files]
synth = "build/tropea_so/1_synth.v"
odb   = "build/tropea_so/10_final.odb"
gds   = "build/tropea_so/10_final.gds"

[[macro]]
name = "fakeram7_64x256"
model = ["sim/fakeram7_64x256.sv"]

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
