# =============================================================================
# cts.tcl : clock tree, macro clock taps and timing repair
# =============================================================================

set build $::env(FLOW_BUILD)
set design_input $build/6_dpl.odb
source flow/scripts/open.tcl

set block [ord::get_db_block]

# The platform's clock wire model is M2-like at 51 ohm/um. The partition's
# tree is routed on M4 and M5, and M5 has 19 ohm/um. CTS_CLOCK_WIRE_LAYER
# left empty keeps the platform's model.
set clock_wire_layer M5
if {[info exists ::env(CTS_CLOCK_WIRE_LAYER)]} {
  set clock_wire_layer $::env(CTS_CLOCK_WIRE_LAYER)
}
if {$clock_wire_layer ne ""} {
  set_wire_rc -clock -layer $clock_wire_layer
}

# =============================================================================
# Macro clock pins off the tree
# =============================================================================

# The tree builder puts macros on a tree of their own, which clocks them far
# ahead of their registers. Their clock pins are taken off before the tree
# and tapped from the register tree after it. MACRO_CLOCK_MASTERS names the
# masters so treated, each with its lead on its registers (ps) and the reach
# of its tap (um).
set macro_settings [dict create]
foreach {pattern lead reach} $::env(MACRO_CLOCK_MASTERS) {
  dict set macro_settings $pattern [list $lead $reach]
}
set macro_clocks {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    continue
  }
  set setting ""
  dict for {pattern values} $macro_settings {
    if {[string match $pattern [$master getName]]} {
      set setting $values
    }
  }
  if {$setting eq ""} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getName] eq $::env(MACRO_CLOCK_PIN)} {
      lappend macro_clocks [list $iterm [$iterm getNet] {*}$setting]
    }
  }
}

# The registers each macro is timed against, found before the netlist
# changes. An SRAM's are those that drive its inputs; a partition's are also
# those that capture its outputs.
sta::worst_slack_cmd max
set macro_registers [dict create]
foreach macro $macro_clocks {
  set inst [[lindex $macro 0] getInst]
  set name [$inst getName]
  set cell [get_cells $name]
  set cells [get_fanin -to [get_pins -of_objects $cell -filter "direction == input"] \
    -startpoints_only -only_cells -flat]
  if {![string match fakeram* [[$inst getMaster] getName]]} {
    lappend cells {*}[get_fanout -from [get_pins -of_objects $cell -filter "direction == output"] \
      -endpoints_only -only_cells -flat]
  }
  set registers {}
  foreach cell $cells {
    set clock_pin [get_pins -quiet -of_objects $cell -filter "lib_pin_name == CLK"]
    if {$clock_pin ne "" && ![string match ICG* [get_property $cell ref_name]]} {
      lappend registers $cell
    }
  }
  dict set macro_registers $name $registers
}
foreach macro $macro_clocks {
  [lindex $macro 0] disconnect
}

# =============================================================================
# Repeaters off the clock net
# =============================================================================

# Repair before the tree treats the clock as a signal and strings repeaters
# from the port (four in 244 ps at the top, run top-7). They are taken off so
# that the tree starts at the port.
set clock_port [get_full_name [lindex [get_property [lindex [all_clocks] 0] sources] 0]]
set clock_net [[$block findBTerm $clock_port] getNet]
set repeaters 0
set found 1
while {$found} {
  set found 0
  foreach iterm [$clock_net getITerms] {
    set inst [$iterm getInst]
    if {![$iterm isInputSignal] || ![string match BUF* [[$inst getMaster] getName]]} {
      continue
    }
    set output_net [[$inst findITerm Y] getNet]
    $iterm disconnect
    if {$output_net ne "NULL"} {
      foreach load [$output_net getITerms] {
        if {[$load getInst] ne $inst} {
          $load disconnect
          $load connect $clock_net
        }
      }
    }
    odb::dbInst_destroy $inst
    if {$output_net ne "NULL"} {
      odb::dbNet_destroy $output_net
    }
    incr repeaters
    set found 1
    break
  }
}
puts "clock net repeaters removed: $repeaters"

# =============================================================================
# Clock gates split by place
# =============================================================================

# A clock gate that drives hundreds of registers across the die gets a
# subtree of its own, so its clock pin is reached 150 to 250 ps before its
# registers and its enable path loses that much. Each gate is copied once
# for every group of at most CLOCK_GATE_SINKS registers near each other, and
# each copy stands among its group, which leaves one short net below it.
# With CLOCK_GATE_DIAMETER (um), a group wider or taller than that is halved
# too, so that no copy drives a long net without a buffer.
proc split_sinks {sinks limit {diameter 0}} {
  set count [llength $sinks]
  if {$count < 2} {
    return [list $sinks]
  }
  set xs [lmap sink $sinks {lindex $sink 1}]
  set ys [lmap sink $sinks {lindex $sink 2}]
  set width  [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set wide [expr {$diameter > 0 && max($width, $height) > $diameter}]
  if {$count <= $limit && !$wide} {
    return [list $sinks]
  }
  set sorted [lsort -integer -index [expr {$width >= $height ? 1 : 2}] $sinks]
  set groups [expr {max(2, ($count + $limit - 1) / $limit)}]
  set first [expr {int(round(double($count) * ($groups / 2) / $groups))}]
  return [concat \
    [split_sinks [lrange $sorted 0 [expr {$first - 1}]] $limit $diameter] \
    [split_sinks [lrange $sorted $first end] $limit $diameter]]
}

proc group_centre {group} {
  set x 0.0
  set y 0.0
  foreach sink $group {
    set x [expr {$x + [lindex $sink 1]}]
    set y [expr {$y + [lindex $sink 2]}]
  }
  return [list [expr {int($x / [llength $group])}] [expr {int($y / [llength $group])}]]
}

set gate_copies 0
set gate_limit 0
if {[info exists ::env(CLOCK_GATE_SINKS)] && $::env(CLOCK_GATE_SINKS) ne ""} {
  set gate_limit $::env(CLOCK_GATE_SINKS)
}
set gate_diameter 0
if {[info exists ::env(CLOCK_GATE_DIAMETER)] && $::env(CLOCK_GATE_DIAMETER) ne ""} {
  set gate_diameter [expr {int($::env(CLOCK_GATE_DIAMETER) * [$block getDbUnitsPerMicron])}]
}
# A gate that drives its registers without a subtree of its own needs the
# drive of a larger master, named by CLOCK_GATE_MASTER.
set gate_master ""
set gates_resized 0
if {[info exists ::env(CLOCK_GATE_MASTER)] && $::env(CLOCK_GATE_MASTER) ne ""} {
  set gate_master [[ord::get_db] findMaster $::env(CLOCK_GATE_MASTER)]
  if {$gate_master eq "NULL"} {
    error "no master $::env(CLOCK_GATE_MASTER)"
  }
}
if {$gate_limit > 0} {
  set gates {}
  foreach inst [$block getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]]} {
      lappend gates $inst
    }
  }
  foreach gate $gates {
    set output [$gate findITerm GCLK]
    set net [$output getNet]
    set sinks {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal] || [$iterm getIoType] eq "INPUT"} {
        lassign [$iterm getAvgXY] found x y
        lappend sinks [list $iterm $x $y]
      }
    }
    set groups [split_sinks $sinks $gate_limit $gate_diameter]
    if {$gate_master ne "" && [[$gate getMaster] getName] ne [$gate_master getName]} {
      $gate swapMaster $gate_master
      incr gates_resized
    }
    if {[llength $groups] < 2} {
      continue
    }
    set index 0
    foreach group $groups {
      lassign [group_centre $group] x y
      if {$index == 0} {
        $gate setLocation $x $y
        $gate setPlacementStatus PLACED
        incr index
        continue
      }
      set copy [odb::dbInst_create $block [$gate getMaster] "[$gate getName]_copy$index"]
      foreach iterm [$gate getITerms] {
        set pin [[$iterm getMTerm] getName]
        if {$pin ne "GCLK" && [$iterm getNet] ne "NULL"} {
          [$copy findITerm $pin] connect [$iterm getNet]
        }
      }
      set copy_net [odb::dbNet_create $block "[$net getName]_copy$index"]
      $copy_net setSigType CLOCK
      [$copy findITerm GCLK] connect $copy_net
      foreach sink $group {
        set iterm [lindex $sink 0]
        $iterm disconnect
        $iterm connect $copy_net
      }
      $copy setLocation $x $y
      $copy setPlacementStatus PLACED
      incr gate_copies
      incr index
    }
  }
  global_connect
  set_placement_padding -global -left $::env(CELL_PAD_DETAIL) -right $::env(CELL_PAD_DETAIL)
  detailed_placement -max_displacement $::env(DETAIL_MAX_DISPLACEMENT)
  puts "clock gates: $gate_copies copies, at most $gate_limit registers each, $gates_resized resized"
}

# =============================================================================
# Free-running registers behind a leaf buffer
# =============================================================================

# A register behind a clock gate is one cell further from the tree than a
# free-running one, and was clocked about 70 ps later at SS (run top-13).
# With FREE_REGISTER_BUFFER each group of free-running registers, grouped
# as the gates' copies are, gets a buffer with the gate's output stage, and
# the tree treats these buffers like the gates, so that every register is
# one cell below the tree.
set leaf_buffers [dict create]
if {[info exists ::env(FREE_REGISTER_BUFFER)] && $::env(FREE_REGISTER_BUFFER) ne ""} {
  set buffer_master [[ord::get_db] findMaster $::env(FREE_REGISTER_BUFFER)]
  if {$buffer_master eq "NULL"} {
    error "no master $::env(FREE_REGISTER_BUFFER)"
  }
  set sinks {}
  foreach iterm [$clock_net getITerms] {
    set master [[$iterm getInst] getMaster]
    if {[$iterm isInputSignal] && [$master isSequential] && ![string match ICG* [$master getName]]} {
      lassign [$iterm getAvgXY] found x y
      lappend sinks [list $iterm $x $y]
    }
  }
  set index 0
  foreach group [split_sinks $sinks $gate_limit $gate_diameter] {
    lassign [group_centre $group] x y
    set buffer [odb::dbInst_create $block $buffer_master "clock_leaf_$index"]
    [$buffer findITerm A] connect $clock_net
    set leaf_net [odb::dbNet_create $block "clock_leaf_$index"]
    $leaf_net setSigType CLOCK
    [$buffer findITerm Y] connect $leaf_net
    foreach sink $group {
      set iterm [lindex $sink 0]
      $iterm disconnect
      $iterm connect $leaf_net
    }
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    dict set leaf_buffers [$buffer getName] 1
    incr index
  }
  global_connect
  set_placement_padding -global -left $::env(CELL_PAD_DETAIL) -right $::env(CELL_PAD_DETAIL)
  detailed_placement -max_displacement $::env(DETAIL_MAX_DISPLACEMENT)
  puts "free-running registers: [llength $sinks] behind $index leaf buffers"
}

# =============================================================================
# Clock gates as register sinks
# =============================================================================

# The tree builder puts clock gates on a tree of its own and balances it
# against the registers' tree with delay buffers. With CLOCK_GATE_PROXY = N
# each gate on the clock port's net hands its clock pin to N stand-in
# flip-flops at its place for the tree, and takes the first stand-in's tree
# net afterwards, so that gates and free-running registers share one tree
# (runs/top_clock_gates.rst, section 4).
set gate_proxies {}
if {[info exists ::env(CLOCK_GATE_PROXY)] && $::env(CLOCK_GATE_PROXY)} {
  set proxy_master [[ord::get_db] findMaster DFFHQNx1_ASAP7_75t_R]
  foreach inst [$block getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]]} {
      set clock_pin [$inst findITerm CLK]
    } elseif {[dict exists $leaf_buffers [$inst getName]]} {
      set clock_pin [$inst findITerm A]
    } else {
      continue
    }
    if {[$clock_pin getNet] ne $clock_net} {
      continue
    }
    lassign [$clock_pin getAvgXY] found x y
    # A gate's clock pin loads the tree about as much as CLOCK_GATE_PROXY
    # flip-flops' (2.06 fF against 0.45 fF)
    set proxies {}
    for {set k 0} {$k < $::env(CLOCK_GATE_PROXY)} {incr k} {
      set proxy [odb::dbInst_create $block $proxy_master "cts_gate_proxy_[llength $gate_proxies]_$k"]
      $proxy setLocation $x $y
      $proxy setPlacementStatus PLACED
      [$proxy findITerm CLK] connect $clock_net
      lappend proxies $proxy
    }
    $clock_pin disconnect
    lappend gate_proxies [list $clock_pin $proxies]
  }
  puts "clock gates and leaf buffers on stand-ins: [llength $gate_proxies]"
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
  {*}$::env(CTS_EXTRA_ARGS) \
  -repair_clock_nets

# Each gate takes the tree net of its first stand-in, and the stand-ins are
# removed
if {[llength $gate_proxies]} {
  set split_proxies 0
  foreach pair $gate_proxies {
    lassign $pair clock_pin proxies
    set net [[[lindex $proxies 0] findITerm CLK] getNet]
    foreach proxy $proxies {
      if {[[$proxy findITerm CLK] getNet] ne $net} {
        incr split_proxies
      }
      [$proxy findITerm CLK] disconnect
      odb::dbInst_destroy $proxy
    }
    $clock_pin connect $net
  }
  puts "clock gates whose stand-ins went to different leaves: $split_proxies"
}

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
        lassign [$load getAvgXY] found x y
        if {$found} {
          lappend points [list $x $y]
        }
      }
      lassign [$iterm getAvgXY] found x y
      if {$found && [llength $points]} {
        lappend drivers [list $net $points [$iterm getName] [list $x $y]]
      }
    }
  }
}

# Each macro hangs on the tree net whose arrival is closest to its lead
# below the mean arrival of its registers, among the nets with a pin near
# its clock pin. A partition's lead is its own insertion delay. A few ps of
# wire are not counted.
proc tap_macro {macro {shift 0.0}} {
  global block drivers macro_registers
  sta::worst_slack_cmd max
  lassign $macro iterm old_net lead reach
  set reach [expr {$reach * [$block getDbUnitsPerMicron]}]
  set name [[$iterm getInst] getName]
  set writers [dict get $macro_registers $name]
  set writer_latency [mean_latency $writers]
  set target [expr {$writer_latency - $lead - $shift}]
  lassign [$iterm getAvgXY] found pin_x pin_y
  if {!$found} {
    error "no place for the clock pin of $name"
  }
  set best ""
  foreach driver $drivers {
    lassign $driver net points driver_pin driver_place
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
      set best [list $miss $net $latency $driver_place]
    }
  }
  if {$best eq ""} {
    error "no clock tree net within reach of $name"
  }
  lassign $best miss net latency driver_place
  return [list $name [llength $writers] $writer_latency $target $net $latency $driver_place]
}

# Clock pin arrival (ps, slow corner) of a macro
proc pin_arrival {name} {
  set pin [get_pins $name/$::env(MACRO_CLOCK_PIN)]
  set times [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
  if {![dict exists $times clk slow]} {
    return ""
  }
  return [sta::time_sta_ui [dict get $times clk slow]]
}

proc report_tap {tap} {
  lassign $tap name count writer_latency target net latency
  return [format "%-40s registers %5d at %6.1f ps, target %6.1f ps, tapped on %-28s at %6.1f ps" \
    $name $count $writer_latency $target [$net getName] $latency]
}

# Partitions first. Each gets a buffer beside the tree net's driver, so that
# its long wire does not load the trunk: unbuffered, four partition wires
# on the trunk moved the top's mean arrival by about 120 ps after the SRAMs
# had been tapped (run top-8).
set macro_report {}
set dbu [$block getDbUnitsPerMicron]
set tap_buffer [lindex $::env(CTS_BUF_LIST) 0]
foreach macro $macro_clocks {
  set iterm [lindex $macro 0]
  if {[string match fakeram* [[[$iterm getInst] getMaster] getName]]} {
    continue
  }
  set tap [tap_macro $macro]
  lassign $tap name count writer_latency target net latency driver_place
  lassign $driver_place x y
  $iterm connect $net
  estimate_parasitics -placement
  insert_buffer -buffer_cell $tap_buffer \
    -load_pins [get_pins $name/$::env(MACRO_CLOCK_PIN)] \
    -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
    -buffer_name ${name}_clock_tap -net_name ${name}_clock_tap
  lappend macro_report [report_tap $tap]
}

# A partition's long clock wire gets repeaters
estimate_parasitics -placement
repair_clock_nets
estimate_parasitics -placement
sta::worst_slack_cmd max

# SRAMs on the tree as it now stands. With SRAM_CLOCK_TAP_BUFFER = 1 each
# stands behind a buffer beside the tree net's driver, as the partitions
# do: unbuffered, an SRAM's clock pin (25 fF) and its wire on an upper tree
# net slowed the leaves below that net (runs/top_rebuild.rst, run 12).
set sram_tap_buffer [expr {[info exists ::env(SRAM_CLOCK_TAP_BUFFER)] && $::env(SRAM_CLOCK_TAP_BUFFER) eq "1"}]
foreach macro $macro_clocks {
  set iterm [lindex $macro 0]
  if {![string match fakeram* [[[$iterm getInst] getMaster] getName]]} {
    continue
  }
  set tap [tap_macro $macro]
  if {$sram_tap_buffer} {
    lassign $tap name count writer_latency target net latency driver_place
    lassign $driver_place x y
    $iterm connect $net
    estimate_parasitics -placement
    insert_buffer -buffer_cell $tap_buffer \
      -load_pins [get_pins $name/$::env(MACRO_CLOCK_PIN)] \
      -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
      -buffer_name ${name}_clock_tap -net_name ${name}_clock_tap
  } else {
    $iterm connect [lindex $tap 4]
  }
  lappend macro_report [report_tap $tap]
}
estimate_parasitics -placement
sta::worst_slack_cmd max

# One correction round. A tap's own load, its buffer and its repeaters put
# the pin later than the net's arrival (about 100 ps for a partition, 40 ps
# for an SRAM on run top-8's placement), so each macro that misses its
# target by more than 15 ps moves to the net that is earlier by the miss.
foreach macro $macro_clocks {
  set iterm [lindex $macro 0]
  set lead [lindex $macro 2]
  set name [[$iterm getInst] getName]
  sta::worst_slack_cmd max
  set miss [expr {[pin_arrival $name] - ([mean_latency [dict get $macro_registers $name]] - $lead)}]
  if {abs($miss) <= 15.0} {
    continue
  }
  set tap [tap_macro $macro $miss]
  set net [lindex $tap 4]
  if {[string match fakeram* [[[$iterm getInst] getMaster] getName]] && !$sram_tap_buffer} {
    $iterm disconnect
    $iterm connect $net
  } else {
    # The tap buffer is the first repeater back from the pin whose input is
    # on the free-running tree
    set net [$iterm getNet]
    set input ""
    while {$input eq ""} {
      set buffer ""
      foreach driver [$net getITerms] {
        if {[$driver isOutputSignal]} {
          set buffer [$driver getInst]
        }
      }
      set net [[$buffer findITerm A] getNet]
      if {[dict exists $free_nets [$net getName]]} {
        set input [$buffer findITerm A]
      }
    }
    set net [lindex $tap 4]
    $input disconnect
    $input connect $net
    lassign [lindex $tap 6] x y
    $buffer setLocation $x $y
  }
  estimate_parasitics -placement
  lappend macro_report "[report_tap $tap], moved by [format %.1f $miss] ps"
}
estimate_parasitics -placement
repair_clock_nets
estimate_parasitics -placement
sta::worst_slack_cmd max

# Arrival at each macro's clock pin once every tap is made
sta::worst_slack_cmd max
foreach macro $macro_clocks {
  set iterm [lindex $macro 0]
  set name [[$iterm getInst] getName]
  set arrival [pin_arrival $name]
  if {$arrival ne ""} {
    set arrival [format %.1f $arrival]
  }
  lappend macro_report [format "%-40s clock pin at %s ps, registers at %6.1f ps" \
    $name $arrival [mean_latency [dict get $macro_registers $name]]]
}
foreach line $macro_report {
  puts $line
}

# =============================================================================
# Scan chains by clock leaf
# =============================================================================

# SCAN_ORDER_BY_LEAF = 1 stitches each chain again now that its flops have
# their leaves, ahead of hold repair
if {[info exists ::env(SCAN_ORDER_BY_LEAF)] && $::env(SCAN_ORDER_BY_LEAF)} {
  source flow/scripts/scan_order.tcl
}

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
  set setup_passes {}
  if {[info exists ::env(SETUP_REPAIR_PASSES)] && $::env(SETUP_REPAIR_PASSES) ne ""} {
    set setup_passes [list -max_passes $::env(SETUP_REPAIR_PASSES)]
  }
  repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN) \
    -repair_tns $::env(TNS_END_PERCENT) -max_utilization $utilization {*}$setup_passes

  # HOLD_REPAIR = 0 leaves hold to the level's later stages
  set before [llength [$block getInsts]]
  if {![info exists ::env(HOLD_REPAIR)] || $::env(HOLD_REPAIR)} {
    repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) \
      -max_utilization $utilization -max_buffer_percent $::env(HOLD_BUFFER_PERCENT)
  }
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
