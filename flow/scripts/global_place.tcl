# =============================================================================
# global_place.tcl : chains, port buffers, global placement and repair
# =============================================================================

set build $::env(FLOW_BUILD)
set design_input $build/4_scan.odb
source flow/scripts/open.tcl

set density $::env(PLACE_DENSITY)
set pad $::env(CELL_PAD_GLOBAL)

# A first placement gives the registers' places for the chain order.
global_placement -density $density -pad_left $pad -pad_right $pad
source flow/scripts/scan_stitch.tcl

# Every port gets its own buffer, so that the port's timing does not depend
# on where the logic behind it lands.
buffer_ports

global_placement -incremental -timing_driven -routability_driven \
  -density $density -pad_left $pad -pad_right $pad

estimate_parasitics -placement
repair_design -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN)
global_connect

set stage 5_gpl
source flow/scripts/report_timing.tcl

write_db $build/5_gpl.odb
