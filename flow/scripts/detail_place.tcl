# =============================================================================
# detail_place.tcl : legal placement and setup repair before the tree
# =============================================================================

set build $::env(FLOW_BUILD)
set design_input $build/5_gpl.odb
source flow/scripts/open.tcl

set_placement_padding -global -left $::env(CELL_PAD_DETAIL) -right $::env(CELL_PAD_DETAIL)
set displacement $::env(DETAIL_MAX_DISPLACEMENT)
detailed_placement -max_displacement $displacement
estimate_parasitics -placement

# Setup repair with ideal clocks; hold waits for the tree.
repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN) \
  -repair_tns $::env(TNS_END_PERCENT) -max_utilization $::env(MAX_UTILIZATION)

detailed_placement -max_displacement $displacement
optimize_mirroring
global_connect
check_placement -verbose
estimate_parasitics -placement

set stage 6_dpl
source flow/scripts/report_timing.tcl

write_db $build/6_dpl.odb

# Congestion estimate for the run record, after the database is written:
# the sum of the overflow of every congested global-route cell. A router
# that gives up marks the figure as failed and leaves the stage standing.
source $::env(FASTROUTE_TCL)
foreach adjustment $::env(GRT_LAYER_ADJUSTMENTS) {
  lassign $adjustment layer value
  set_global_routing_layer_adjustment $layer $value
}
set congestion $build/logs/6_dpl_congestion.rpt

# The ideal clock net is left out, since the tree replaces it. Routed as one
# net of 6,832 pins it saturated a global-route edge at the top (GRT-0229).
set block [ord::get_db_block]
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    set clock_net [[$block findBTerm [get_full_name $source]] getNet]
    if {$clock_net ne "NULL"} {
      $clock_net setSpecial
    }
  }
}

file delete -force $congestion
set overflow 0
set iterations $::env(CONGESTION_ITERATIONS)
if {[catch {global_route -allow_congestion -congestion_iterations $iterations -congestion_report_file $congestion} message]} {
  set overflow "failed"
} elseif {[file exists $congestion]} {
  set handle [open $congestion]
  foreach {match count} [regexp -all -inline {overflow:(\d+)} [read $handle]] {
    incr overflow $count
  }
  close $handle
}
set handle [open $build/6_dpl.figures a]
puts $handle [format "%-18s %s" grt_overflow $overflow]
close $handle
puts "grt_overflow $overflow"
