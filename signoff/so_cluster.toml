# =============================================================================
# so_cluster.toml : sign-off configuration of the partition
# =============================================================================

include = "signoff/so_cluster.limits.toml"
name = "so_cluster$variant"
design = "$designs/so_cluster$variant.json"

# Another LANES, from designs/lanes.py (make lanes-bench):
#   -D variant=-lanes2 -D designs=build/designs
[vars]
variant = ""
designs = "designs"

[files]
synth = "build/so_cluster/1_synth.v"
odb   = "build/so_cluster/10_final.odb"
gds   = "build/so_cluster/10_final.gds"

[[macro]]
name = "fakeram_256x128"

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

# =============================================================================
# Modes
# =============================================================================

[[mode]]
name = "func"
sdc  = ["flow/constraints/so_cluster.sdc"]

[[mode]]
name = "shift"
sdc  = ["flow/constraints/so_cluster.sdc"]

# =============================================================================
# Port budgets, derived from the top's in the specification
# =============================================================================

[[timing.port]]
name      = ["att_*"]
modes     = ["func"]
input_ns  = [0.0, 0.390]
output_ns = [0.0, 0.390]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 10.0

[[timing.port]]
name      = ["cfg_*", "out_*"]
modes     = ["func"]
input_ns  = [0.0, 0.680]
output_ns = [0.0, 0.680]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 10.0

[[timing.port]]
name       = ["*"]
modes      = ["func", "shift"]
input_pct  = [0.0, 40.0]
output_pct = [0.0, 40.0]
driver     = "BUFx2_ASAP7_75t_R"
load_ff    = 10.0
