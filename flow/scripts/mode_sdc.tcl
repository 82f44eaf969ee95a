# =============================================================================
# mode_sdc.tcl : one mode's constraints written from the final layout
# =============================================================================

set build  $::env(FLOW_BUILD)
set stage  $::env(VIEW_STAGE)
set mode   $::env(SIGNOFF_MODE)
set design $::env(DESIGN_NAME)
set views  $build/views
file mkdir $views

source $::env(PLATFORM_TCL)
source flow/scripts/parasitics.tcl

# Libraries and parasitics of every corner
set corners {slow typical fast}
define_corners {*}$corners
foreach corner $corners {
  foreach file $::env([string toupper $corner]_LIB_FILES) {
    read_liberty -corner $corner $file
  }
}
read_db $build/$stage.odb
foreach corner $corners {
  read_parasitics -corner $corner $build/$stage.spef
}

# The constraints are read after the parasitics, so that each port delay
# takes as reference the register nearest the mean clock arrival at all
# three corners on the extracted layout.
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
write_sdc -no_timestamp $views/${design}_$mode.sdc
