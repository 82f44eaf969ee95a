# =============================================================================
# cts.tcl : clock tree, macro clock taps and timing repair
# =============================================================================

set build $::env(FLOW_BUILD)
set design_input $build/6_dpl.odb
source flow/scripts/open.tcl

set block [ord::get_db_block]

# The platform's clock wire model is M2-like at 51 ohm/um, while clock nets
# are routed on M4 and above (19 to 12 ohm/um). CTS_CLOCK_WIRE_LAYER names
# the layer, or the horizontal and vertical pair, whose wire model the
# clock nets take. Left empty, it keeps the platform's model.
set clock_wire_layer M5
if {[info exists ::env(CTS_CLOCK_WIRE_LAYER)]} {
  set clock_wire_layer $::env(CTS_CLOCK_WIRE_LAYER)
}
if {[llength $clock_wire_layer] == 1} {
  set_wire_rc -clock -layer $clock_wire_layer
} elseif {[llength $clock_wire_layer] == 2} {
  set_wire_rc -clock -layers $clock_wire_layer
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
    set leaf_net [odb::dbNet_create $block "clock_leaf_${index}_net"]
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

# With CTS_TRUNK = 1 the tree above the gate copies and leaf buffers is
# built below from the floorplan, and the tree builder is not run.
set trunk [expr {[info exists ::env(CTS_TRUNK)] && $::env(CTS_TRUNK) eq "1"}]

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
if {!$trunk && [info exists ::env(CLOCK_GATE_PROXY)] && $::env(CLOCK_GATE_PROXY)} {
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
# Designed trunk
# =============================================================================

# Master named by a setting
proc setting_master {name} {
  set master [[ord::get_db] findMaster $::env($name)]
  if {$master eq "NULL"} {
    error "no master $::env($name) for $name"
  }
  return $master
}

# Blocked areas (dbu): macros with their halo and a row's margin, and the
# exclusive fences, which take no clock buffer
proc blocked_areas {} {
  global block
  set dbu [$block getDbUnitsPerMicron]
  set margin [expr {round(($::env(MACRO_HALO) + 1.0) * $dbu)}]
  set areas {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set box [$inst getBBox]
      lappend areas [list [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
        [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]]
    }
  }
  set margin [expr {$dbu}]
  foreach region [$block getRegions] {
    if {[$region getRegionType] ne "EXCLUSIVE"} {
      continue
    }
    foreach box [$region getBoundaries] {
      lappend areas [list [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
        [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]]
    }
  }
  return $areas
}

# Nearest point out of every blocked area, moving along x, y or either,
# and inside the core
proc clear_spot {x y {axis xy}} {
  global blocked core
  for {set round 0} {$round < 10} {incr round} {
    set moved 0
    foreach area $blocked {
      lassign $area x0 y0 x1 y1
      if {$x <= $x0 || $x >= $x1 || $y <= $y0 || $y >= $y1} {
        continue
      }
      set moves {}
      if {$axis ne "y"} {
        lappend moves [list [expr {$x0 - $x}] 0] [list [expr {$x1 - $x}] 0]
      }
      if {$axis ne "x"} {
        lappend moves [list 0 [expr {$y0 - $y}]] [list 0 [expr {$y1 - $y}]]
      }
      set best ""
      foreach move $moves {
        lassign $move dx dy
        set nx [expr {$x + $dx}]
        set ny [expr {$y + $dy}]
        if {$nx < [$core xMin] || $nx > [$core xMax] || $ny < [$core yMin] || $ny > [$core yMax]} {
          continue
        }
        set distance [expr {abs($dx) + abs($dy)}]
        if {$best eq "" || $distance < [lindex $best 0]} {
          set best [list $distance $nx $ny]
        }
      }
      if {$best ne ""} {
        lassign $best distance x y
        set moved 1
      }
    }
    if {!$moved} {
      break
    }
  }
  set x [expr {min(max($x, [$core xMin]), [$core xMax])}]
  set y [expr {min(max($y, [$core yMin]), [$core yMax])}]
  return [list $x $y]
}

# Clock buffer centred on a point (dbu) with a clock net of its own. The
# net's name differs from the buffer's, because the timer reads a SPEF node
# name:index as a pin of the instance of that name, and the net then lost
# its parasitics (run top-34, STA-1652).
proc clock_buffer {name master x y} {
  global block
  set inst [odb::dbInst_create $block $master $name]
  $inst setLocation [expr {int($x - [$master getWidth] / 2)}] [expr {int($y - [$master getHeight] / 2)}]
  $inst setPlacementStatus PLACED
  set net [odb::dbNet_create $block ${name}_net]
  $net setSigType CLOCK
  [$inst findITerm Y] connect $net
  return $inst
}

# Buffers from one point to another along x then y (or y then x), at most
# one segment apart or as many as given, the first on the start and the
# last buffer's net ending at the far point, or each at the end of its
# segment
proc drive_line {name input_net master from to level {order xy} {count 0} {at start}} {
  global segment clock_levels
  lassign $from x0 y0
  lassign $to x1 y1
  set length [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
  if {$count == 0} {
    set count [expr {max(1, int(ceil(double($length) / $segment)))}]
  }
  set net $input_net
  for {set k 0} {$k < $count} {incr k} {
    set along [expr {double($length) * ($at eq "end" ? $k + 1 : $k) / $count}]
    if {$order eq "xy" && $along <= abs($x1 - $x0)} {
      set x [expr {$x0 + ($x1 >= $x0 ? $along : -$along)}]
      set y $y0
      set axis x
    } elseif {$order eq "xy"} {
      set x $x1
      set rest [expr {$along - abs($x1 - $x0)}]
      set y [expr {$y0 + ($y1 >= $y0 ? $rest : -$rest)}]
      set axis y
    } elseif {$along <= abs($y1 - $y0)} {
      set x $x0
      set y [expr {$y0 + ($y1 >= $y0 ? $along : -$along)}]
      set axis y
    } else {
      set rest [expr {$along - abs($y1 - $y0)}]
      set x [expr {$x0 + ($x1 >= $x0 ? $rest : -$rest)}]
      set y $y1
      set axis x
    }
    lassign [clear_spot $x $y $axis] x y
    set buffer [clock_buffer ${name}_$k $master $x $y]
    [$buffer findITerm A] connect $net
    set net [[$buffer findITerm Y] getNet]
    dict lappend clock_levels $level $buffer
  }
  return $net
}

proc clock_input {inst} {
  return [expr {[string match ICG* [[$inst getMaster] getName]] ? "CLK" : "A"}]
}

proc clock_output {inst} {
  return [expr {[string match ICG* [[$inst getMaster] getName]] ? "GCLK" : "Y"}]
}

# Loads of a clock buffer or gate: instance and pin
proc clock_loads {inst} {
  set loads {}
  set net [[$inst findITerm [clock_output $inst]] getNet]
  if {$net eq "NULL"} {
    return {}
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads [list [$iterm getInst] [[$iterm getMTerm] getName]]
    }
  }
  return $loads
}

# Trunk branches along the trunk line: each node drives one line to the
# middle of each half of its span, down to the column nodes
proc trunk_branch {name net x span depth level} {
  global trunk_y trunk_master column_nodes
  if {$depth == 0} {
    lappend column_nodes [list $net $x]
    return
  }
  set quarter [expr {$span / 4.0}]
  foreach side {west east} sign {-1 1} {
    set target [expr {$x + $sign * $quarter}]
    set branch_net [drive_line ${name}_$side $net $trunk_master \
      [list $x $trunk_y] [list $target $trunk_y] trunk_$level]
    trunk_branch ${name}_$side $branch_net $target [expr {$span / 2.0}] \
      [expr {$depth - 1}] [expr {$level + 1}]
  }
}

if {$trunk} {
  set dbu [$block getDbUnitsPerMicron]
  set core [$block getCoreArea]
  set blocked [blocked_areas]
  set clock_levels [dict create]
  set trunk_master [setting_master CTS_TRUNK_BUFFER]
  set segment [expr {$::env(CTS_TRUNK_SEGMENT) * $dbu}]

  # Leaf drivers
  set leaf_drivers {}
  foreach iterm [$clock_net getITerms] {
    if {[$iterm isInputSignal]} {
      lassign [$iterm getAvgXY] found x y
      lappend leaf_drivers [list $iterm $x $y]
    }
  }
  set xs [lmap sink $leaf_drivers {lindex $sink 1}]
  set span_west [tcl::mathfunc::min {*}$xs]
  set span_east [tcl::mathfunc::max {*}$xs]

  # Trunk line. The pin's height is the spine's middle, which the SRAM row
  # takes, so the line moves to the nearest free rows beside the row and
  # every trunk buffer moves with it.
  set pin_box [[$block findBTerm $clock_port] getBBox]
  set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
  set spine_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
  set centre_x [expr {($span_west + $span_east) / 2}]
  set trunk_y [lindex [clear_spot $centre_x $spine_y y] 1]

  # Root beside the pin, and a line to the middle of the span
  lassign [clear_spot $pin_x $spine_y x] root_x root_y
  set net [drive_line clock_trunk_root $clock_net $trunk_master \
    [list $root_x $root_y] [list $centre_x $trunk_y] trunk_0 yx]

  # Balanced branches to the column nodes
  set columns $::env(CTS_TRUNK_COLUMNS)
  set depth [expr {int(round(log($columns) / log(2)))}]
  set column_nodes {}
  trunk_branch clock_trunk $net $centre_x [expr {double($span_east - $span_west)}] $depth 1

  # Leaf drivers by column and by side of the spine's middle
  set column_width [expr {double($span_east - $span_west) / $columns}]
  set half_sinks [dict create]
  foreach sink $leaf_drivers {
    lassign $sink iterm x y
    set column [expr {min($columns - 1, int(($x - $span_west) / $column_width))}]
    set side [expr {$y >= $spine_y ? "north" : "south"}]
    dict lappend half_sinks $column,$side $sink
  }

  # A rib from each column node runs north and south to the middle of that
  # side's taps, where its last buffer stands and drives them. Each tap
  # stands at the centre of up to CTS_TAP_SINKS leaf drivers within
  # CTS_TAP_SPAN and drives cluster buffers, each of which drives up to
  # CTS_CLUSTER_SINKS leaf drivers within CTS_CLUSTER_SPAN. Ribs and taps
  # differ in length with the floorplan, which the sizing below absorbs.
  set level_master [setting_master CTS_CLUSTER_BUFFER]
  set cluster_diameter [expr {$::env(CTS_CLUSTER_SPAN) * $dbu}]
  set tap_diameter [expr {$::env(CTS_TAP_SPAN) * $dbu}]
  set ribs {}
  set rib_buffers 1
  set column 0
  foreach node [lsort -real -index 1 $column_nodes] {
    lassign $node node_net node_x
    foreach side {north south} {
      if {![dict exists $half_sinks $column,$side]} {
        continue
      }
      set parts [split_sinks [dict get $half_sinks $column,$side] $::env(CTS_TAP_SINKS) $tap_diameter]
      set centres [lmap part $parts {clear_spot {*}[group_centre $part]}]
      set middle_x [expr {[tcl::mathop::+ {*}[lmap centre $centres {lindex $centre 0}]] / [llength $centres]}]
      set middle_y [expr {[tcl::mathop::+ {*}[lmap centre $centres {lindex $centre 1}]] / [llength $centres]}]
      set length [expr {abs($middle_x - $node_x) + abs($middle_y - $trunk_y)}]
      set rib_buffers [expr {max($rib_buffers, int(ceil(double($length) / $segment)))}]
      lappend ribs [list $column $side $node_net $node_x $middle_x $middle_y $parts $centres]
    }
    incr column
  }

  # Every rib has as many buffers as the longest needs
  foreach rib $ribs {
    lassign $rib column side node_net node_x middle_x middle_y parts centres
    set rib_net [drive_line clock_rib_${column}_$side $node_net $trunk_master \
      [list $node_x $trunk_y] [list $middle_x $middle_y] rib_line yx $rib_buffers end]
    set rib_driver [lindex [dict get $clock_levels rib_line] end]
    dict set clock_levels rib_line [lrange [dict get $clock_levels rib_line] 0 end-1]
    dict lappend clock_levels rib $rib_driver

    set index 0
    foreach part $parts centre $centres {
      lassign $centre x y
      set tap [clock_buffer clock_tap_${column}_${side}_$index $level_master $x $y]
      [$tap findITerm A] connect $rib_net
      dict lappend clock_levels tap $tap
      set tap_net [[$tap findITerm Y] getNet]
      set cluster 0
      foreach group [split_sinks $part $::env(CTS_CLUSTER_SINKS) $cluster_diameter] {
        lassign [clear_spot {*}[group_centre $group]] x y
        set buffer [clock_buffer clock_cluster_${column}_${side}_${index}_$cluster $level_master $x $y]
        [$buffer findITerm A] connect $tap_net
        set net [[$buffer findITerm Y] getNet]
        foreach sink $group {
          set iterm [lindex $sink 0]
          $iterm disconnect
          $iterm connect $net
        }
        dict lappend clock_levels cluster $buffer
        incr cluster
      }
      incr index
    }
  }

  set_placement_padding -global -left $::env(CELL_PAD_DETAIL) -right $::env(CELL_PAD_DETAIL)
  detailed_placement -max_displacement $::env(DETAIL_MAX_DISPLACEMENT)
  dict for {level buffers} $clock_levels {
    puts [format "trunk level %-10s %5d buffers" $level [llength $buffers]]
  }
  puts [format "trunk line at y %.2f um, %d columns from x %.2f to %.2f um" \
    [expr {double($trunk_y) / $dbu}] $columns \
    [expr {double($span_west) / $dbu}] [expr {double($span_east) / $dbu}]]
}

# =============================================================================
# Tree
# =============================================================================

# The tree gets no double-spaced rule. With it, the global router spent
# rounds taking the rule off congested clock nets one at a time.
if {!$trunk} {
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
}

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
# Trunk levels sized and balanced
# =============================================================================

# Late arrival (ps, slow corner) at a pin of an instance
proc late_arrival {inst pin} {
  return [get_property [get_pins [$inst getName]/$pin] arrival_max_rise]
}

# Register clock pins below a clock buffer or gate: instance and pin
proc registers_below {inst} {
  set found {}
  foreach load [clock_loads $inst] {
    lassign $load load_inst pin
    if {[regexp {^(BUF|ICG)} [[$load_inst getMaster] getName]] && $pin in {A CLK}} {
      lappend found {*}[registers_below $load_inst]
    } else {
      lappend found $load
    }
  }
  return $found
}

# Latest late arrival (ps, slow corner) among the registers below a driver
proc latest_below {inst} {
  global below
  set latest ""
  foreach load [dict get $below [$inst getName]] {
    set time [late_arrival {*}$load]
    if {$latest eq "" || $time > $latest} {
      set latest $time
    }
  }
  return $latest
}

proc level_family {inst} {
  global level_masters
  return $level_masters
}

proc leaf_family {inst} {
  global gate_family buffer_family
  return [expr {[string match ICG* [[$inst getMaster] getName]] ? $gate_family : $buffer_family}]
}

# Register arrival below each driver with each master of its family:
# name, master name, arrival. Every master is tried on all drivers at once,
# because each try needs the parasitics estimated again (a swapped cell's
# nets lose their wire until then, about 20 ps on a long tap net) and the
# timer updated, which take seconds however small the change. The drivers
# keep their masters afterwards.
proc arrivals_by_master {drivers family measure} {
  set table [dict create]
  set originals [lmap inst $drivers {$inst getMaster}]
  set rounds [tcl::mathfunc::max {*}[lmap inst $drivers {llength [$family $inst]}]]
  for {set k 0} {$k < $rounds} {incr k} {
    set tried {}
    foreach inst $drivers {
      set masters [$family $inst]
      if {$k < [llength $masters]} {
        $inst swapMaster [lindex $masters $k]
        lappend tried $inst
      }
    }
    estimate_parasitics -placement
    foreach inst $tried {
      dict set table [$inst getName] [[$inst getMaster] getName] [$measure $inst]
    }
  }
  foreach inst $drivers original $originals {
    $inst swapMaster $original
  }
  return $table
}

# Each driver takes the master that brings its latest register nearest
# the target plus the driver's offset; returns the drivers that stay early
# by more than the step
proc choose_masters {drivers table target step} {
  global offsets
  set early {}
  foreach inst $drivers {
    set goal [expr {$target + [dict get $offsets [$inst getName]]}]
    set choice ""
    dict for {name time} [dict get $table [$inst getName]] {
      set miss [expr {abs($time - $goal)}]
      if {$choice eq "" || $miss < [lindex $choice 0]} {
        set choice [list $miss $name $time]
      }
    }
    lassign $choice miss name time
    $inst swapMaster [[ord::get_db] findMaster $name]
    if {$goal - $time > $step} {
      lappend early $inst
    }
  }
  return $early
}

# Delay buffer ahead of a clock input, beside it
proc delay_ahead {inst} {
  global delay_master delay_count
  set iterm [$inst findITerm [clock_input $inst]]
  set net [$iterm getNet]
  lassign [$iterm getAvgXY] found x y
  set buffer [clock_buffer clock_delay_$delay_count $delay_master $x $y]
  $iterm disconnect
  $iterm connect [[$buffer findITerm Y] getNet]
  [$buffer findITerm A] connect $net
  incr delay_count
}

if {$trunk} {
  set level_masters [lmap name $::env(CTS_LEVEL_BUFFERS) {[ord::get_db] findMaster $name}]
  set gate_family [lmap name $::env(CTS_LEAF_GATES) {[ord::get_db] findMaster $name}]
  set buffer_family [lmap name $::env(CTS_LEAF_BUFFERS) {[ord::get_db] findMaster $name}]
  set delay_master [setting_master CTS_DELAY_BUFFER]
  set delay_count 0
  set step $::env(CTS_DELAY_STEP)

  set below [dict create]
  set leaves {}
  foreach cluster [dict get $clock_levels cluster] {
    foreach load [clock_loads $cluster] {
      set leaf [lindex $load 0]
      set registers [registers_below $leaf]
      if {[llength $registers]} {
        dict set below [$leaf getName] $registers
        lappend leaves $leaf
      }
    }
  }
  foreach inst [concat [dict get $clock_levels rib] [dict get $clock_levels tap] \
    [dict get $clock_levels cluster]] {
    dict set below [$inst getName] [registers_below $inst]
  }

  # Port registers. Registers fed from an input port must be clocked at
  # or before the mean arrival and those feeding an output port at or
  # after it (section 3.1), so each leaf driver aims at the target plus the
  # offset of its registers' class, and a buffer above aims at the latest
  # of its leaf drivers' aims. scan_en and the scan ports carry no
  # functional data and are left out, as the clock check does.
  set clock_ports [lmap source [get_property [lindex [all_clocks] 0] sources] {get_full_name $source}]
  set data_inputs [lmap port [all_inputs] {
    set name [get_full_name $port]
    if {$name in $clock_ports || [regexp {^(scan_en|scan_in|scan_out)} $name]} continue
    set port
  }]
  set data_outputs [lmap port [all_outputs] {
    if {[regexp {^scan_out} [get_full_name $port]]} continue
    set port
  }]
  set register_side [dict create]
  foreach cell [get_fanout -from $data_inputs -endpoints_only -only_cells] {
    dict set register_side [get_full_name $cell] input
  }
  foreach cell [get_fanin -to $data_outputs -startpoints_only -only_cells] {
    set name [get_full_name $cell]
    dict set register_side $name [expr {[dict exists $register_side $name] ? "both" : "output"}]
  }
  set class_offsets $::env(CTS_PORT_OFFSETS)
  set offsets [dict create]
  set register_offset [dict create]
  foreach leaf $leaves {
    set sides {}
    foreach load [dict get $below [$leaf getName]] {
      set name [string map {\\ {}} [[lindex $load 0] getName]]
      if {[dict exists $register_side $name]} {
        lappend sides [dict get $register_side $name]
      }
    }
    set sides [lsort -unique $sides]
    if {![llength $sides]} {
      set class other
    } elseif {[llength $sides] == 1} {
      set class [lindex $sides 0]
    } else {
      set class both
    }
    set offset [dict get $class_offsets $class]
    dict set offsets [$leaf getName] $offset
    foreach load [dict get $below [$leaf getName]] {
      dict set register_offset [[lindex $load 0] getName] $offset
    }
  }
  foreach level {rib tap cluster} {
    foreach inst [dict get $clock_levels $level] {
      dict set offsets [$inst getName] [tcl::mathfunc::max {*}[lmap load [dict get $below [$inst getName]] {
        dict get $register_offset [[lindex $load 0] getName]
      }]]
    }
  }
  set counts [dict create]
  dict for {name offset} $offsets {
    dict incr counts $offset
  }
  puts "leaf driver and buffer offsets (ps, count): $counts"

  # Ribs, taps and clusters on the fastest master set the target: the
  # latest register arrival
  set fastest [lindex $level_masters end]
  foreach level {rib tap cluster} {
    foreach inst [dict get $clock_levels $level] {
      $inst swapMaster $fastest
    }
  }
  estimate_parasitics -placement
  set latest [lsort -real -decreasing -index 0 [lmap leaf $leaves {
    list [latest_below $leaf] [$leaf getName]
  }]]
  set target [lindex $latest 0 0]
  puts [format "balance target %.1f ps, earliest leaf %.1f ps" $target [lindex $latest end 0]]
  foreach entry [concat [lrange $latest 0 4] [lrange $latest end-4 end]] {
    puts [format "  %-64s %7.1f" [lindex $entry 1] [lindex $entry 0]]
  }

  # Measured balancing from the ribs down. Each driver takes the master
  # that brings its latest register nearest its aim, and one that is still
  # early by more than CTS_DELAY_STEP gets a delay buffer ahead and is
  # sized again, up to CTS_DELAY_CHAIN times, so that a whole early branch
  # is delayed once near the trunk rather than at each of its leaves. The
  # leaf drivers are sized twice, because each try moves a whole level at
  # once and so loads the cluster nets unlike the mix that is chosen (up
  # to 20 ps on run top-22's placement).
  foreach {level family} {rib level_family tap level_family cluster level_family \
    leaf leaf_family leaf leaf_family} {
    set drivers [expr {$level eq "leaf" ? $leaves : [dict get $clock_levels $level]}]
    set early [choose_masters $drivers [arrivals_by_master $drivers $family latest_below] $target $step]
    for {set round 0} {$round < $::env(CTS_DELAY_CHAIN) && [llength $early]} {incr round} {
      foreach inst $early {
        delay_ahead $inst
      }
      estimate_parasitics -placement
      set early [choose_masters $early [arrivals_by_master $early $family latest_below] $target $step]
    }
    puts "balance of level $level: [llength $drivers] sized, $delay_count delay buffers so far, [llength $early] still early"
  }

  set_placement_padding -global -left $::env(CELL_PAD_DETAIL) -right $::env(CELL_PAD_DETAIL)
  detailed_placement -max_displacement $::env(DETAIL_MAX_DISPLACEMENT)
  estimate_parasitics -placement
  set times [lsort -real [lmap leaf $leaves {latest_below $leaf}]]
  puts [format "balanced: latest register below each leaf driver %.1f to %.1f ps" [lindex $times 0] [lindex $times end]]
}

# The register tree before the macro taps. CTS_STOP_AFTER = trunk stops
# here, for trials of the register tree.
write_db $build/7_cts_trunk.odb
if {[info exists ::env(CTS_STOP_AFTER)] && $::env(CTS_STOP_AFTER) eq "trunk"} {
  exit
}

# =============================================================================
# Macro clock taps
# =============================================================================

# Clock-pin arrivals (ps, slow corner) of a list of instances
proc register_latencies {insts} {
  set times {}
  foreach inst $insts {
    set pin [get_pins -quiet -of_objects $inst -filter "lib_pin_name == CLK"]
    if {$pin eq ""} {
      continue
    }
    set arrival [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
    if {[dict exists $arrival clk slow]} {
      lappend times [sta::time_sta_ui [dict get $arrival clk slow]]
    }
  }
  return $times
}

proc mean_latency {insts} {
  set times [register_latencies $insts]
  if {![llength $times]} {
    return ""
  }
  return [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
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

# Each macro hangs on the tree net whose arrival is closest to its target
# less a shift, among the nets with a pin near its clock pin. A
# partition's lead is its own insertion delay.
proc tap_macro {macro {shift 0.0}} {
  global block drivers macro_registers
  sta::worst_slack_cmd max
  lassign $macro iterm old_net lead reach
  set reach [expr {$reach * [$block getDbUnitsPerMicron]}]
  set name [[$iterm getInst] getName]
  set writers [dict get $macro_registers $name]
  set writer_latency [mean_latency $writers]
  set target [expr {[macro_target $macro] - $shift}]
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

# A macro's tap: its clock pin on the tree net, behind a buffer beside the
# net's driver, so that the macro's wire does not load the tree. Unbuffered,
# four partition wires on the trunk moved the top's mean arrival by about
# 120 ps (run top-8), and an SRAM's 25 fF pin slowed the leaves below its
# net (runs/top_rebuild.rst, run 12).
set dbu [$block getDbUnitsPerMicron]
set tap_buffer [lindex $::env(CTS_BUF_LIST) 0]
if {[info exists ::env(CTS_TAP_BUFFER)] && $::env(CTS_TAP_BUFFER) ne ""} {
  set tap_buffer $::env(CTS_TAP_BUFFER)
}
# A pin more than half a trunk segment from the tap buffer gets a line of
# trunk buffers, the last beside the pin, so that no long wire ends on it.
#
# The tap's cells and nets are made at the top of the hierarchy with flat
# names. insert_buffer made them inside the macro's module under its full
# path again, and the timer found none of those nets in the SPEF (run
# top-34, STA-1650).
proc make_tap {iterm net driver_place} {
  global tap_buffer trunk trunk_master segment
  regsub -all {[\\/\[\].]+} [[$iterm getInst] getName] _ name
  lassign $driver_place x y
  set buffer [clock_buffer ${name}_clock_tap [[ord::get_db] findMaster $tap_buffer] $x $y]
  [$buffer findITerm A] connect $net
  $iterm disconnect
  $iterm connect [[$buffer findITerm Y] getNet]
  lassign [$iterm getAvgXY] found pin_x pin_y
  if {!$trunk || abs($pin_x - $x) + abs($pin_y - $y) <= $segment / 2} {
    return
  }
  set tap_net [$iterm getNet]
  $iterm disconnect
  set line_net [drive_line ${name}_clock_line $tap_net $trunk_master \
    [list $x $y] [list $pin_x $pin_y] macro_line xy 0 end]
  $iterm connect $line_net
}

# The buffers between a macro's clock pin and the free-running tree, from
# the pin back: repeaters, the tap buffer and any delay buffers ahead of it
proc tap_chain {iterm} {
  global free_nets
  set chain {}
  set net [$iterm getNet]
  while {$net ne "NULL" && ![dict exists $free_nets [$net getName]]} {
    set buffer ""
    foreach driver [$net getITerms] {
      if {[$driver isOutputSignal]} {
        set buffer [$driver getInst]
      }
    }
    if {$buffer eq ""} {
      break
    }
    lappend chain $buffer
    set net [[$buffer findITerm A] getNet]
  }
  return $chain
}

# A tap taken apart again. Its buffers and their nets are removed, which
# leaves the clock pin unconnected. Moving only the tap buffer beside the
# new net's driver, as the first complete stages did, left its repeaters
# where they were and a long unbuffered wire between them.
proc remove_tap {iterm} {
  set chain [tap_chain $iterm]
  $iterm disconnect
  foreach buffer $chain {
    set output_net [[$buffer findITerm Y] getNet]
    odb::dbInst_destroy $buffer
    if {$output_net ne "NULL" && [llength [$output_net getITerms]] == 0} {
      odb::dbNet_destroy $output_net
    }
  }
}

# Target arrival (ps, slow corner) of a macro's clock pin: its lead below
# its registers' mean, or for an SRAM below the middle of its writers'
# range, since every writer must stand within the lead window
proc macro_target {macro} {
  global macro_registers
  lassign $macro iterm old_net lead reach
  set name [[$iterm getInst] getName]
  set registers [dict get $macro_registers $name]
  if {[string match fakeram* [[[$iterm getInst] getMaster] getName]]} {
    set times [register_latencies $registers]
    set centre [expr {([tcl::mathfunc::min {*}$times] + [tcl::mathfunc::max {*}$times]) / 2.0}]
  } else {
    set centre [mean_latency $registers]
  }
  return [expr {$centre - $lead}]
}

# Partitions first, then the SRAMs on the tree as it then stands. A
# partition's long clock wire gets repeaters.
set macro_report {}
set sram_tap_buffer [expr {[info exists ::env(SRAM_CLOCK_TAP_BUFFER)] && $::env(SRAM_CLOCK_TAP_BUFFER) eq "1"}]
foreach kind {partition sram} {
  foreach macro $macro_clocks {
    set iterm [lindex $macro 0]
    set sram [string match fakeram* [[[$iterm getInst] getMaster] getName]]
    if {$sram != ($kind eq "sram")} {
      continue
    }
    set tap [tap_macro $macro]
    if {$sram && !$sram_tap_buffer} {
      $iterm connect [lindex $tap 4]
    } else {
      make_tap $iterm [lindex $tap 4] [lindex $tap 6]
    }
    dict set macro_nets [[$iterm getInst] getName] [list [lindex $tap 4] [lindex $tap 5]]
    lappend macro_report [report_tap $tap]
  }
  estimate_parasitics -placement
  repair_clock_nets
  estimate_parasitics -placement
}
sta::worst_slack_cmd max

# Two correction rounds. A tap's buffer, its wire and its repeaters put the
# pin later than the net's arrival (about 100 ps for a partition, 40 ps for
# an SRAM on run top-8's placement). Each macro that misses its target by
# more than 10 ps is tapped again, from the net whose arrival is nearest
# the target less that tap delay. The delay differs from level to level of
# the tree, so it is measured again on the second round: with one round,
# run top-trunk-3 left SRAM pins up to 33 ps off their targets.
for {set round 0} {$round < 2} {incr round} {
  set moved 0
  foreach macro $macro_clocks {
    sta::worst_slack_cmd max
    set iterm [lindex $macro 0]
    set name [[$iterm getInst] getName]
    set miss [expr {[pin_arrival $name] - [macro_target $macro]}]
    if {abs($miss) <= 10.0} {
      continue
    }
    lassign [dict get $macro_nets $name] net latency
    set tap_delay [expr {[pin_arrival $name] - $latency}]
    set tap [tap_macro $macro $tap_delay]
    if {[lindex $tap 4] eq $net} {
      continue
    }
    set sram [string match fakeram* [[[$iterm getInst] getMaster] getName]]
    if {$sram && !$sram_tap_buffer} {
      $iterm disconnect
      $iterm connect [lindex $tap 4]
    } else {
      remove_tap $iterm
      make_tap $iterm [lindex $tap 4] [lindex $tap 6]
    }
    dict set macro_nets $name [list [lindex $tap 4] [lindex $tap 5]]
    lappend macro_report "[report_tap $tap], again after a miss of [format %.1f $miss] ps"
    incr moved
  }
  if {!$moved} {
    break
  }
  estimate_parasitics -placement
  repair_clock_nets
  estimate_parasitics -placement
}

# A partition still early by more than CTS_DELAY_STEP gets delay buffers
# ahead of its tap buffer, one a round
for {set round 0} {$trunk && $round < $::env(CTS_DELAY_CHAIN)} {incr round} {
  set step $::env(CTS_DELAY_STEP)
  sta::worst_slack_cmd max
  set early 0
  foreach macro $macro_clocks {
    set iterm [lindex $macro 0]
    if {[string match fakeram* [[[$iterm getInst] getMaster] getName]]} {
      continue
    }
    set name [[$iterm getInst] getName]
    set miss [expr {[pin_arrival $name] - [macro_target $macro]}]
    if {$miss < -$step} {
      delay_ahead [lindex [tap_chain $iterm] end]
      incr early
    }
  }
  if {!$early} {
    break
  }
  estimate_parasitics -placement
}

# Arrival at each macro's clock pin once every tap is made
sta::worst_slack_cmd max
foreach macro $macro_clocks {
  set iterm [lindex $macro 0]
  set name [[$iterm getInst] getName]
  set arrival [pin_arrival $name]
  if {$arrival ne ""} {
    set arrival [format %.1f $arrival]
  }
  lappend macro_report [format "%-40s clock pin at %s ps, target %6.1f ps, registers at %6.1f ps" \
    $name $arrival [macro_target $macro] [mean_latency [dict get $macro_registers $name]]]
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

# CTS_STOP_AFTER = taps stops here, for trials of the tree
if {[info exists ::env(CTS_STOP_AFTER)] && $::env(CTS_STOP_AFTER) eq "taps"} {
  exit
}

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
