# =============================================================================
# report_cells.tcl : cells, flops and area per unit after synthesis
# =============================================================================

set build $::env(FLOW_BUILD)
set design_input $build/1_synth.v
source flow/scripts/open.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Units are the top's instances; the index of a generated copy is dropped so
# that copies add up.
set units {}
set flavours {L 0 R 0 SL 0}
set total_cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set unit [lindex [split [$inst getName] /] 0]
  if {[llength [split [$inst getName] /]] == 1} {
    set unit "(top)"
  }
  regsub -all {\\?\[[0-9]+\\?\]} $unit {[*]} unit
  if {![dict exists $units $unit]} {
    dict set units $unit {cells 0 flops 0 macros 0 area 0.0}
  }
  if {[$master isBlock]} {
    dict with units $unit {
      incr macros
    }
    continue
  }
  set cell_area [expr {[$master getWidth] * double([$master getHeight]) / $dbu / $dbu}]
  dict with units $unit {
    incr cells
    set area [expr {$area + $cell_area}]
  }
  if {[$master isSequential]} {
    dict with units $unit {
      incr flops
    }
  }
  incr total_cells
  if {[regexp {_ASAP7_75t_(L|R|SL)$} [$master getName] -> flavour]} {
    dict incr flavours $flavour
  }
}

set report [open $build/1_synth_cells.txt w]
puts $report [format "%-28s %8s %8s %7s %10s" unit cells flops macros "area um2"]
set total_area 0.0
set total_flops 0
dict for {unit figures} [lsort -stride 2 -index 0 $units] {
  dict with figures {
    puts $report [format "%-28s %8d %8d %7d %10.1f" $unit $cells $flops $macros $area]
    set total_area [expr {$total_area + $area}]
    incr total_flops $flops
  }
}
puts $report [format "%-28s %8d %8d %7s %10.1f" total $total_cells $total_flops "" $total_area]
dict for {flavour count} $flavours {
  puts $report [format "flavour %-4s %6d cells  %5.1f%%" $flavour $count [expr {100.0 * $count / max(1, $total_cells)}]]
}
close $report
puts [exec cat $build/1_synth_cells.txt]
