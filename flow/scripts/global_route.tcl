# =============================================================================
# global_route.tcl : global route, repair on routed parasitics, antennas
# =============================================================================

set build $::env(FLOW_BUILD)
set design_input $build/7_cts.odb
set ::clock_tree_built 1
source flow/scripts/open.tcl
source flow/scripts/port_nets.tcl
set_propagated_clock [all_clocks]

set block [ord::get_db_block]

# =============================================================================
# Route
# =============================================================================

source $::env(FASTROUTE_TCL)
foreach adjustment $::env(GRT_LAYER_ADJUSTMENTS) {
  lassign $adjustment layer value
  set_global_routing_layer_adjustment $layer $value
}

pin_access

# The router writes its congestion report only when congestion remains, so
# a report from an earlier run would be read as this one's.
set congestion $build/logs/8_grt_congestion.rpt
file delete -force $congestion
set iterations $::env(CONGESTION_ITERATIONS)
if {[info exists ::env(GRT_CONGESTION_ITERATIONS)] && $::env(GRT_CONGESTION_ITERATIONS) ne ""} {
  set iterations $::env(GRT_CONGESTION_ITERATIONS)
}

# Timing-driven route: the given share of the nets, the most critical on
# the placement's parasitics, are routed first and, resistance-aware, on the
# upper layers where their length calls for it
set route_options {}
if {[info exists ::env(GRT_CRITICAL_NETS)] && $::env(GRT_CRITICAL_NETS) ne ""} {
  estimate_parasitics -placement
  lappend route_options -critical_nets_percentage $::env(GRT_CRITICAL_NETS)
  if {[info exists ::env(GRT_RESISTANCE_AWARE)] && $::env(GRT_RESISTANCE_AWARE)} {
    lappend route_options -resistance_aware
  }
}
global_route -congestion_iterations $iterations {*}$route_options \
  -congestion_report_file $congestion -verbose -allow_congestion

# Overflow left by the router, summed over the congestion report. A few
# overflowing cells are left to the detailed router, which detours around
# them locally. More than GRT_OVERFLOW_LIMIT stops the stage.
proc report_overflow {report} {
  set overflow 0
  if {[file exists $report]} {
    set handle [open $report]
    foreach {match count} [regexp -all -inline {overflow:(\d+)} [read $handle]] {
      incr overflow $count
    }
    close $handle
  }
  return $overflow
}
set overflow [report_overflow $congestion]
if {$overflow > $::env(GRT_OVERFLOW_LIMIT)} {
  error "global route overflow $overflow exceeds $::env(GRT_OVERFLOW_LIMIT)"
}

# =============================================================================
# Repair on global-route parasitics
# =============================================================================

# Port buffers fixed for placement are released: the resizer stops with
# RSZ-3006 on a net that ends on a do-not-touch cell.
foreach inst [$block getInsts] {
  if {[$inst isDoNotTouch] && [$inst getPlacementStatus] eq "FIRM"} {
    $inst setDoNotTouch 0
    $inst setPlacementStatus PLACED
  }
}

estimate_parasitics -global_routing
set utilization $::env(MAX_UTILIZATION)
set displacement $::env(DETAIL_MAX_DISPLACEMENT)
set_placement_padding -global -left $::env(CELL_PAD_DETAIL) -right $::env(CELL_PAD_DETAIL)

# A level can leave timing repair out (REPAIR_TIMING = 0) where its misses
# lie in the clock structure, and GRT_REPAIR = 0 leaves it out here only.
# Antenna repair then waits for the detailed route too, and the first
# global route stands.
set hold_buffers 0
set grt_repair [expr {![info exists ::env(GRT_REPAIR)] || $::env(GRT_REPAIR)}]
if {(![info exists ::env(REPAIR_TIMING)] || $::env(REPAIR_TIMING)) && $grt_repair} {
  # Repair on the first route's parasitics, then a second full route. The
  # incremental router took over 12 minutes on the 758 buffers that
  # repair_design added, where a full route takes 3.
  repair_design -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN)

  # Port nets held, so that buffer removal keeps every port buffer
  keep_port_buffers $block 1
  set setup_passes {}
  if {[info exists ::env(SETUP_REPAIR_PASSES)] && $::env(SETUP_REPAIR_PASSES) ne ""} {
    set setup_passes [list -max_passes $::env(SETUP_REPAIR_PASSES)]
  }
  # GRT_SETUP_MARGIN, where a level sets it, stands for the setup that the
  # detailed route and sign-off extraction take from the global route's
  # estimate; without it the placement's margin applies.
  set setup_margin $::env(SETUP_SLACK_MARGIN)
  if {[info exists ::env(GRT_SETUP_MARGIN)] && $::env(GRT_SETUP_MARGIN) ne ""} {
    set setup_margin $::env(GRT_SETUP_MARGIN)
  }
  repair_timing -setup -setup_margin $setup_margin \
    -repair_tns $::env(TNS_END_PERCENT) -max_utilization $utilization {*}$setup_passes

  # GRT_HOLD_MARGIN likewise stands for the hold that the second global
  # route and the detailed route take
  set hold_margin $::env(HOLD_SLACK_MARGIN)
  if {[info exists ::env(GRT_HOLD_MARGIN)] && $::env(GRT_HOLD_MARGIN) ne ""} {
    set hold_margin $::env(GRT_HOLD_MARGIN)
  }
  set before [llength [$block getInsts]]
  repair_timing -hold -hold_margin $hold_margin \
    -max_utilization $utilization -max_buffer_percent $::env(HOLD_BUFFER_PERCENT)
  set hold_buffers [expr {[llength [$block getInsts]] - $before}]
  keep_port_buffers $block 0

  # GRT_INCREMENTAL routes again only the nets that repair and legalisation
  # touched, in place of a second full route
  set congestion $build/logs/8_grt_repair_congestion.rpt
  file delete -force $congestion
  if {[info exists ::env(GRT_INCREMENTAL)] && $::env(GRT_INCREMENTAL)} {
    global_route -start_incremental
    detailed_placement -max_displacement $displacement
    global_connect
    check_placement -verbose
    global_route -end_incremental -congestion_report_file $congestion -verbose -allow_congestion
  } else {
    detailed_placement -max_displacement $displacement
    global_connect
    check_placement -verbose
    grt::clear_route_guides
    global_route -congestion_iterations $iterations {*}$route_options \
      -congestion_report_file $congestion -verbose -allow_congestion
  }
  set overflow [report_overflow $congestion]
  if {$overflow > $::env(GRT_OVERFLOW_LIMIT)} {
    error "global route overflow $overflow exceeds $::env(GRT_OVERFLOW_LIMIT) after repair"
  }

  # Antennas
  repair_antennas -iterations 5 -ratio_margin 20
  check_antennas -report_file $build/logs/8_grt_antennas.rpt
}

# =============================================================================
# Figures
# =============================================================================

estimate_parasitics -global_routing
set stage 8_grt
source flow/scripts/report_timing.tcl

set handle [open $build/$stage.figures a]
puts $handle [format "%-18s %s" grt_overflow $overflow]
puts $handle [format "%-18s %s" hold_buffers $hold_buffers]
close $handle

if {![grt::have_routes]} {
  error "no global route to write"
}
write_db $build/8_grt.odb
