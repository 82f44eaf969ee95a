# =============================================================================
# detail_route.tcl : detailed route on the global-route guides
# =============================================================================

set build $::env(FLOW_BUILD)
set design_input $build/8_grt.odb
set ::clock_tree_built 1
source flow/scripts/open.tcl
source flow/scripts/parasitics.tcl
set_propagated_clock [all_clocks]

if {![grt::have_routes]} {
  error "$design_input holds no global route"
}

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set violations $build/logs/9_drt_drc.rpt
detailed_route \
  -output_drc $violations \
  -droute_end_iter $::env(DETAILED_ROUTE_ITERATIONS) \
  -verbose 1

check_antennas -report_file $build/logs/9_drt_antennas.rpt
write_db $build/9_drt.odb

# =============================================================================
# Figures on extracted parasitics
# =============================================================================

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $build/9_drt.spef
foreach corner {slow fast} {
  read_parasitics -corner $corner $build/9_drt.spef
}

set stage 9_drt
source flow/scripts/report_timing.tcl

# Markers left by the router
set markers 0
if {[file exists $violations]} {
  set handle [open $violations]
  set markers [regexp -all {violation type:} [read $handle]]
  close $handle
}
set handle [open $build/$stage.figures a]
puts $handle [format "%-18s %s" drc $markers]
close $handle
