# =============================================================================
# abstract.tcl : LEF and one corner's Liberty view of a hardened block
# =============================================================================

# One corner per session: with several loaded, the fast view would get the
# slow clock-to-output and hide hold misses at the top.
set build  $::env(FLOW_BUILD)
set corner $::env(VIEW_CORNER)
set stage  $::env(VIEW_STAGE)
set design $::env(DESIGN_NAME)
set views  $build/views
file mkdir $views

source $::env(PLATFORM_TCL)
source flow/scripts/parasitics.tcl
define_corners $corner
foreach file $::env([string toupper $corner]_LIB_FILES) {
  read_liberty -corner $corner $file
}
read_db $build/$stage.odb

# The SDC leaves out the port drivers for a view, because write_timing_model
# would count the clock port's driver into every arc.
set timing_view 1
set routed [file exists $build/$stage.spef]
if {$routed} {
  set ::clock_tree_built 1
}
read_sdc $::env(SDC_FILE)
source $::env(SET_RC_TCL)
if {$routed} {
  set_propagated_clock [all_clocks]
  read_parasitics $build/$stage.spef
} else {
  estimate_parasitics -placement
}

write_timing_model -library_name ${design}_$corner $views/${design}_$corner.lib
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $views/$design.lef
}
