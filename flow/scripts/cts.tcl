# =============================================================================
# cts.tcl : clock tree, macro clock taps and timing repair
# =============================================================================

set build $::env(FLOW_BUILD)
set design_input $build/6_dpl.odb
source flow/scripts/open.tcl

set block [ord::get_db_block]

# The platform's clock wire model is M2-like at 51 ohm/um. The tree is
# routed on M4 and M5, and M5 has 19 ohm/um.
set_wire_rc -clock -layer M5

# =============================================================================
# Macro clock pins off the tree
# =============================================================================

# The tree builder puts macros on a tree of their own, which clocks them far
# ahead of their registers. Their clock pins are taken off before the tree
# and tapped from the register tree after it. Hardened partitions stay on
# the tree as sinks, whose insertion delay comes from their timing view.
set macro_masters "*"
if {[info exists ::env(MACRO_CLOCK_MASTERS)]} {
  set macro_masters $::env(MACRO_CLOCK_MASTERS)
}
set macro_clocks {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock] || ![string match $macro_masters [$master getName]]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getName] eq $::env(MACRO_CLOCK_PIN)} {
      lappend macro_clocks [list $iterm [$iterm getNet]]
      $iterm disconnect
    }
  }
}

# =============================================================================
# Tree
# =============================================================================

# The tree gets no double-spaced rule. With it, the global router spent
# rounds taking the rule off congested clock nets one at a time.
repair_clock_inverters
clock_tree_synthesis \
  -root_buf $::env(CTS_ROOT_BUF) \
  -buf_list $::env(CTS_BUF_LIST) \
  -sink_clustering_enable \
  -sink_clustering_size $::env(CTS_CLUSTER_SIZE) \
  -sink_clustering_max_diameter $::env(CTS_CLUSTER_DIAMETER) \
  -apply_ndr none \
  -repair_clock_nets

set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# =============================================================================
# Macro clock taps
# =============================================================================

# Mean clock-pin arrival (ps, slow corner) of a list of instances
proc mean_latency {insts} {
  set total 0.0
  set count 0
  foreach inst $insts {
    set pin [get_pins -quiet -of_objects $inst -filter "lib_pin_name == CLK"]
    if {$pin eq ""} {
      continue
    }
    set times [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
    if {[dict exists $times clk slow]} {
      set total [expr {$total + [dict get $times clk slow]}]
      incr count
    }
  }
  if {!$count} {
    return ""
  }
  return [expr {[sta::time_sta_ui [expr {$total / $count}]]}]
}

# Arrival (ps, slow corner) at the output of a clock tree driver
proc driver_latency {pin} {
  set times [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
  if {![dict exists $times clk slow]} {
    return ""
  }
  return [sta::time_sta_ui [dict get $times clk slow]]
}

# Nets of the free-running tree, from the clock port through buffers and
# inverters only. A net behind a clock gate would clock the macro only
# while that gate is open, so no macro is tapped there.
set clock_port [get_full_name [lindex [get_property [lindex [all_clocks] 0] sources] 0]]
set frontier [list [[$block findBTerm $clock_port] getNet]]
set free_nets [dict create]
while {[llength $frontier]} {
  set net [lindex $frontier 0]
  set frontier [lrange $frontier 1 end]
  if {$net eq "NULL" || [dict exists $free_nets [$net getName]]} {
    continue
  }
  dict set free_nets [$net getName] 1
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![$iterm isInputSignal] || ![regexp {^(BUF|INV)} [[$inst getMaster] getName]]} {
      continue
    }
    foreach output [$inst getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
        lappend frontier [$output getNet]
      }
    }
  }
}

# Drivers of the free-running tree with their place. Arrivals are read
# from the timer's paths, so timing is brought up to date first, and only
# for the drivers near a macro, because each read walks the tree.
sta::worst_slack_cmd max
set drivers {}
foreach net [$block getNets] {
  if {![dict exists $free_nets [$net getName]]} {
    continue
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set points {}
      foreach load [$net getITerms] {
        lappend points [lrange [$load getAvgXY] 1 2]
      }
      lappend drivers [list $net $points [$iterm getName]]
    }
  }
}

# Each macro hangs on the tree net whose arrival is closest to the lead
# below the mean arrival of the registers that drive its inputs, among the
# nets with a pin near its clock pin. A few ps of wire are not counted.
set lead $::env(MACRO_CLOCK_LEAD)
set reach [expr {$::env(MACRO_CLOCK_REACH) * [$block getDbUnitsPerMicron]}]
set macro_report {}
foreach pair $macro_clocks {
  lassign $pair iterm old_net
  set inst [$iterm getInst]
  set name [$inst getName]
  set inputs [get_pins -quiet $name/* -filter "direction == input"]
  set writers {}
  foreach cell [get_fanin -to $inputs -startpoints_only -only_cells -flat] {
    set clock_pin [get_pins -quiet -of_objects $cell -filter "lib_pin_name == CLK"]
    if {$clock_pin ne "" && ![string match ICG* [get_property $cell ref_name]]} {
      lappend writers $cell
    }
  }
  set writer_latency [mean_latency $writers]
  set target [expr {$writer_latency - $lead}]
  lassign [$iterm getAvgXY] found pin_x pin_y
  set best ""
  foreach driver $drivers {
    lassign $driver net points driver_pin
    set distance [tcl::mathfunc::min {*}[lmap point $points {
      expr {abs([lindex $point 0] - $pin_x) + abs([lindex $point 1] - $pin_y)}
    }]]
    if {$distance > $reach} {
      continue
    }
    set latency [driver_latency [get_pins -quiet $driver_pin]]
    if {$latency eq ""} {
      continue
    }
    set miss [expr {abs($latency - $target)}]
    if {$best eq "" || $miss < [lindex $best 0]} {
      set best [list $miss $net $latency]
    }
  }
  if {$best eq ""} {
    error "no clock tree net within reach of $name"
  }
  lassign $best miss net latency
  $iterm connect $net
  lappend macro_report [format "%-40s writers %4d at %6.1f ps, tapped on %-28s at %6.1f ps" \
    $name [llength $writers] $writer_latency [$net getName] $latency]
}
estimate_parasitics -placement

# The tree before repair, so that repair can be tried again without it
write_db $build/7_cts_tree.odb

# =============================================================================
# Timing repair
# =============================================================================

set utilization $::env(MAX_UTILIZATION)
repair_design -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN)

# A level can leave timing repair out (REPAIR_TIMING = 0) where its misses
# lie in the clock structure, which repair cannot mend.
set before [llength [$block getInsts]]
if {![info exists ::env(REPAIR_TIMING)] || $::env(REPAIR_TIMING)} {
  repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN) \
    -repair_tns $::env(TNS_END_PERCENT) -max_utilization $utilization

  set before [llength [$block getInsts]]
  repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) \
    -max_utilization $utilization -max_buffer_percent $::env(HOLD_BUFFER_PERCENT)
}
set hold_buffers [expr {[llength [$block getInsts]] - $before}]

set_placement_padding -global -left $::env(CELL_PAD_DETAIL) -right $::env(CELL_PAD_DETAIL)
detailed_placement -max_displacement $::env(DETAIL_MAX_DISPLACEMENT)
global_connect
check_placement -verbose
estimate_parasitics -placement

# =============================================================================
# Figures and reports
# =============================================================================

set stage 7_cts
source flow/scripts/report_timing.tcl

set handle [open $build/$stage.figures a]
puts $handle [format "%-18s %s" hold_buffers $hold_buffers]
close $handle

write_db $build/7_cts.odb

set macro_pins {}
foreach pair $macro_clocks {
  set inst [[lindex $pair 0] getInst]
  lappend macro_pins {*}[get_pins -of_objects [get_cells [$inst getName]]]
}
set report $build/logs/${stage}_clock.rpt
set handle [open $report w]
puts $handle "hold buffers added: $hold_buffers"
puts $handle ""
foreach line $macro_report {
  puts $handle $line
}
close $handle
report_clock_skew -digits 1 >> $report
foreach corner {slow fast} {
  report_checks -path_delay max -corner $corner -through [get_pins $macro_pins] \
    -group_path_count 4 -digits 1 >> $report
  report_checks -path_delay min -corner $corner -through [get_pins $macro_pins] \
    -group_path_count 4 -digits 1 >> $report
}
