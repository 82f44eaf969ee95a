# =============================================================================
# so_cluster.toml : sign-off configuration of the partition
# =============================================================================

include = "signoff/so_cluster.limits.toml"
design = "designs/so_cluster.json"

[files]
synth = "build/so_cluster/1_synth.v"
odb   = "build/so_cluster/6_final.odb"
gds   = "build/so_cluster/6_final.gds"

[[macro]]
name = "fakeram_256x128"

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
