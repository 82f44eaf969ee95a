# =============================================================================
# tropea_so.toml : sign-off configuration of the top
# =============================================================================

include = "signoff/tropea_so.limits.toml"
design = "designs/tropea_so.json"
patience = 4

[files]
synth = "build/tropea_so/1_synth.v"
odb   = "build/tropea_so/6_final.odb"
gds   = "build/tropea_so/6_final.gds"

[[macro]]
name = "fakeram7_64x256"
model = ["sim/fakeram7_64x256.sv"]

[[macro]]
name = "fakeram_256x128"

[[macro]]
name = "so_cluster"
lef = "build/so_cluster/views/so_cluster.lef"
gds = "build/so_cluster/6_final.gds"
lib = { slow = "build/so_cluster/views/so_cluster_slow.lib", typical = "build/so_cluster/views/so_cluster_typical.lib", fast = "build/so_cluster/views/so_cluster_fast.lib" }

# =============================================================================
# Modes
# =============================================================================

[[mode]]
name = "func"
sdc  = ["flow/constraints/tropea_so.sdc"]

[[mode]]
name = "shift"
sdc  = ["flow/constraints/tropea_so.sdc"]
