# =============================================================================
# abstract.tcl : LEF and one corner's Liberty view of a hardened block
# =============================================================================

# One corner per session: with both loaded, the fast view would get the
# slow clock-to-output and hide hold misses at the top.
set build  $::env(FLOW_BUILD)
set corner $::env(VIEW_CORNER)
set design $::env(DESIGN_NAME)

source $::env(PLATFORM_TCL)
define_corners $corner
foreach file $::env([string toupper $corner]_LIB_FILES) {
  read_liberty -corner $corner $file
}
read_db $build/$::env(VIEW_STAGE).odb

set timing_view 1
read_sdc $::env(SDC_FILE)
source $::env(SET_RC_TCL)
estimate_parasitics -placement

write_timing_model -library_name ${design}_$corner $build/${design}_$corner.lib
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $build/$design.lef
}
