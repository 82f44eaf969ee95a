# =============================================================================
# global_place.tcl : port buffers, global placement, chains and repair
# =============================================================================

set build $::env(FLOW_BUILD)
set design_input $build/4_scan.odb
source flow/scripts/open.tcl

buffer_ports
if {[info exists ::env(PORT_BUFFER_TCL)]} {
  source $::env(PORT_BUFFER_TCL)
}

set pad $::env(CELL_PAD_GLOBAL)
global_placement -timing_driven -routability_driven \
  -density $::env(PLACE_DENSITY) -pad_left $pad -pad_right $pad

# The chains follow the placed registers; their nets are short, so the
# placement is not redone for them.
source flow/scripts/scan_stitch.tcl

estimate_parasitics -placement
repair_design -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN)
global_connect

set stage 5_gpl
source flow/scripts/report_timing.tcl

write_db $build/5_gpl.odb
