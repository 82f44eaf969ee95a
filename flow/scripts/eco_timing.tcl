# =============================================================================
# eco_timing.tcl : timing of the ECO's own logic
# =============================================================================

set build $::env(FLOW_BUILD)
set design_input $build/10_final.odb
set ::clock_tree_built 1
source flow/scripts/open.tcl
source flow/scripts/parasitics.tcl
set_propagated_clock [all_clocks]
foreach corner {slow fast} {
  read_parasitics -corner $corner $build/10_final.spef
}

# New cells: gates named by the patch and the new register
set block [ord::get_db_block]
set outputs {}
set registers {}
set handle [open $::env(ECO_PATCH)]
foreach line [split [read $handle] "\n"] {
  if {[lindex $line 0] ne "cell"} {
    continue
  }
  set inst [$block findInst [lindex $line 1]]
  if {[lindex $line 3] eq "register"} {
    lappend registers [$inst getName]
    continue
  }
  lappend outputs {*}[get_pins -of_objects [get_cells [$inst getName]] -filter "direction == output"]
}
close $handle

set report $build/logs/eco_timing.rpt
set setup [sta::worst_slack -max -corner slow]
report_checks -path_delay max -corner slow -through $outputs -group_path_count 5 \
  -fields {slew cap fanout} -digits 1 > $report
report_checks -path_delay min -corner fast -through $outputs -group_path_count 5 \
  -fields {slew cap fanout} -digits 1 >> $report
foreach name $registers {
  report_checks -path_delay max -corner slow -to [get_pins $name/D] -digits 1 >> $report
  report_checks -path_delay max -corner slow -from [get_pins $name/CLK] -digits 1 >> $report
  report_checks -path_delay min -corner fast -to [get_pins $name/D] -digits 1 >> $report
}
report_check_types -max_slew -max_capacitance -violators >> $report

# Worst slack through the new gates, against the whole top's
set worst_setup [lindex [find_timing_paths -path_delay max -corner slow -through $outputs] 0]
set worst_hold  [lindex [find_timing_paths -path_delay min -corner fast -through $outputs] 0]
puts [format "top setup %.1f ps at SS; through the ECO's gates: setup %.1f ps at SS, hold %.1f ps at FF" \
  $setup \
  [sta::time_sta_ui [$worst_setup slack]] [sta::time_sta_ui [$worst_hold slack]]]
