# =============================================================================
# report_timing.tcl : slack, area and electrical figures of a stage
# =============================================================================

# The caller sets build and stage. Figures go to build/LEVEL/STAGE.figures,
# paths to build/LEVEL/logs/STAGE_paths.rpt.

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# Area and utilisation, with taps and macros, over the core
set cells 0
set cell_area 0.0
set macro_area 0.0
set slvt 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * double([$master getHeight]) / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  if {[$master isFiller]} {
    continue
  }
  set cell_area [expr {$cell_area + $area}]
  if {[$master getType] eq "CORE_WELLTAP"} {
    continue
  }
  incr cells
  if {[string match *_ASAP7_75t_SL [$master getName]]} {
    incr slvt
  }
}
set core [$block getCoreArea]
set core_area [expr {[$core dx] * double([$core dy]) / $dbu / $dbu}]

set figures [dict create \
  stage               $stage \
  setup_wns_ps        [format %.1f [sta::worst_slack -max -corner slow]] \
  setup_tns_ps        [format %.1f [sta::total_negative_slack -max -corner slow]] \
  hold_wns_slow_ps    [format %.1f [sta::worst_slack -min -corner slow]] \
  hold_wns_fast_ps    [format %.1f [sta::worst_slack -min -corner fast]] \
  cells               $cells \
  slvt_pct            [format %.1f [expr {100.0 * $slvt / max(1, $cells)}]] \
  cell_area_um2       [format %.1f $cell_area] \
  macro_area_um2      [format %.1f $macro_area] \
  core_area_um2       [format %.1f $core_area] \
  utilisation_pct     [format %.1f [expr {100.0 * ($cell_area + $macro_area) / $core_area}]] \
  slew_violations     [sta::max_slew_violation_count] \
  cap_violations      [sta::max_capacitance_violation_count] \
]

set handle [open $build/$stage.figures w]
dict for {key value} $figures {
  puts $handle [format "%-18s %s" $key $value]
  puts [format "%-18s %s" $key $value]
}
close $handle

set paths $build/logs/${stage}_paths.rpt
report_checks -path_delay max -corner slow -group_path_count 20 \
  -fields {slew cap fanout} -digits 1 > $paths
report_checks -path_delay min -corner fast -group_path_count 5 \
  -fields {slew cap fanout} -digits 1 >> $paths
report_check_types -max_slew -max_capacitance -violators >> $paths
