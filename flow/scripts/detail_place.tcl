# =============================================================================
# detail_place.tcl : legal placement and setup repair before the tree
# =============================================================================

set build $::env(FLOW_BUILD)
set design_input $build/5_gpl.odb
source flow/scripts/open.tcl

set_placement_padding -global -left $::env(CELL_PAD_DETAIL) -right $::env(CELL_PAD_DETAIL)
detailed_placement
estimate_parasitics -placement

# Setup repair with ideal clocks; hold waits for the tree.
repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN) \
  -repair_tns $::env(TNS_END_PERCENT) -max_utilization $::env(MAX_UTILIZATION)

detailed_placement
optimize_mirroring
global_connect
check_placement -verbose
estimate_parasitics -placement

set stage 6_dpl
source flow/scripts/report_timing.tcl

write_db $build/6_dpl.odb
