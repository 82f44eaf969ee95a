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
