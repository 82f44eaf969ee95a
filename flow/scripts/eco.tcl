# =============================================================================
# eco.tcl : repair round on the routed layout
# =============================================================================

set build $::env(FLOW_BUILD)
set design_input $build/9_drt.odb
set design_spef  $build/9_drt.spef

# Level settings, each off or at its default when the level leaves it out
proc eco_setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

# A round whose detailed route is retried runs that route in a session of
# its own, which reads the globally routed database named by
# ECO_ROUTE_INPUT and does only the steps from the detailed route on.
set route_only [expr {[info exists ::env(ECO_ROUTE_INPUT)] && $::env(ECO_ROUTE_INPUT) ne ""}]
if {$route_only} {
  set design_input $::env(ECO_ROUTE_INPUT)
}

# =============================================================================
# Rounds
# =============================================================================

# With ECO_ROUNDS above 1, each round runs in a session of its own on the
# routed database and extracted parasitics of the round before, and the
# rounds stop early once one finds nothing to change. A new route changes
# the slew and coupling of the nets that it touches, so the misses that it
# leaves are judged only on the next round's extraction.
set rounds [eco_setting ECO_ROUNDS 1]
set round  [eco_setting ECO_ROUND 0]
if {!$route_only && $rounds > 1 && !$round} {
  for {set round 1} {$round <= $rounds} {incr round} {
    set ::env(ECO_ROUND) $round
    set log $build/logs/9_eco_round_$round.log
    if {[catch {
      exec [info nameofexecutable] -threads $::env(NUM_CORES) -no_splash -exit \
        flow/scripts/eco.tcl >& $log
    }]} {
      error "round $round of the repair stopped, see $log"
    }
    set edits 0
    set handle [open $build/9_eco.figures]
    regexp -line {^edits\s+(\d+)} [read $handle] -> edits
    close $handle
    puts "round $round: $edits edits"
    if {!$edits} {
      break
    }
    foreach kind {odb spef figures} {
      file copy -force $build/9_eco.$kind $build/9_eco_round_$round.$kind
    }
  }
  exit
}
if {!$route_only && $round > 1} {
  set design_input $build/9_eco_round_[expr {$round - 1}].odb
  set design_spef  $build/9_eco_round_[expr {$round - 1}].spef
}
set ::clock_tree_built 1
source flow/scripts/open.tcl
source flow/scripts/port_nets.tcl
source flow/scripts/parasitics.tcl
set_propagated_clock [all_clocks]

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# Detailed route, extraction and figures of the round
proc route_round {} {
  global build
  set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
  set violations $build/logs/9_eco_drc.rpt
  detailed_route \
    -output_drc $violations \
    -droute_end_iter $::env(DETAILED_ROUTE_ITERATIONS) \
    -verbose 1
  check_antennas -report_file $build/logs/9_eco_antennas.rpt

  write_db $build/9_eco.odb

  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $build/9_eco.spef
  foreach corner {slow fast} {
    read_parasitics -corner $corner $build/9_eco.spef
  }

  set stage 9_eco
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
}

if {$route_only} {
  route_round
  exit
}

set repair       [eco_setting ECO_REPAIR 0]
set clock_reach  [eco_setting ECO_CLOCK_REACH 0]
set setup_margin [eco_setting ECO_SETUP_MARGIN 0]
set hold_margin  [eco_setting ECO_HOLD_MARGIN 0]
set clock_skew   [eco_setting ECO_CLOCK_SKEW 0]

# Extracted parasitics of the detailed route at both corners. The placement
# estimate stands for every net that the repair changes: with the stored
# route guides, the resizer's global-route estimate stops with RSZ-0074.
estimate_parasitics -placement

# =============================================================================
# State before the round
# =============================================================================

# Pins of every net and master and place of every cell, to find afterwards
# the cells to legalise and the nets to route again
proc net_pins {net} {
  set pins [lmap iterm [$net getITerms] {$iterm getName}]
  lappend pins {*}[lmap bterm [$net getBTerms] {$bterm getName}]
  return [lsort $pins]
}
set pins_before [dict create]
if {$repair} {
  foreach net [$block getNets] {
    dict set pins_before [$net getName] [net_pins $net]
  }
}

# A cell swapped to another threshold flavour keeps its footprint and pin
# shapes, so its wires stay valid and it counts as unchanged.
proc cell_state {inst} {
  regsub {_ASAP7_75t_(L|R|SL)$} [[$inst getMaster] getName] {} footprint
  return [list $footprint [$inst getLocation] [$inst getOrient]]
}
set cells_before [dict create]
if {$repair} {
  foreach inst [$block getInsts] {
    dict set cells_before [$inst getName] [cell_state $inst]
  }
}

# =============================================================================
# Port registers in their window
# =============================================================================

# With ECO_PORT_WINDOW (ps), input port registers are clocked at most that
# much before the mean flip-flop arrival and output port registers at most
# that much after it, at both corners, as the specification's clock targets
# ask. A register outside its window moves to a leaf of the same tree, with a
# pin within ECO_PORT_REACH um, whose flip-flops arrive inside the window by
# ECO_PORT_GUARD ps. The moves are chosen on the placement estimate of the
# clock wires, as the clock-target check reads them, and are made before the
# extracted parasitics are read: a net changed after that stops the
# resizer with EST-0104. The moved pins then have no extracted wire until
# the round's own extraction.
set port_window [eco_setting ECO_PORT_WINDOW 0]
set port_reach  [eco_setting ECO_PORT_REACH 30]
set port_guard  [eco_setting ECO_PORT_GUARD 5]
set port_moves  {}

# Rising-edge clock arrival midway between early and late (ps), by corner
proc clock_pin_arrival {pin} {
  set vertex [lindex [$pin vertices] 0]
  set found {}
  foreach side {min max} {
    set paths [$vertex path_iterator rise $side]
    while {[$paths has_next]} {
      set path [$paths next]
      if {[regexp {^\S+ (\S+) \S+ \S+ \^ \(clock prop\)} [$path tag] -> corner]} {
        dict lappend found $corner [expr {[$path arrival] * 1e12}]
      }
    }
    $paths finish
  }
  return [dict map {corner times} $found {
    expr {([tcl::mathfunc::min {*}$times] + [tcl::mathfunc::max {*}$times]) / 2.0}
  }]
}

# Clock gate or port that a clock net is reached from through repeaters
proc clock_root {net} {
  while {1} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq ""} {
      return [$net getName]
    }
    set inst [$driver getInst]
    if {![regexp {^(BUF|INV|HB|CKINV)} [[$inst getMaster] getName]]} {
      return [$driver getName]
    }
    set net [[$inst findITerm A] getNet]
  }
}

if {$repair && $port_window > 0} {
  set flop_pins {}
  foreach pin [sta::all_registers -clock_pins -edge_triggered] {
    if {![[[sta::sta_to_db_inst [$pin instance]] getMaster] isBlock]} {
      lappend flop_pins $pin
    }
  }
  foreach pin $flop_pins {
    set flop_of([get_full_name [$pin instance]]) $pin
  }

  # Port registers by side, without the clock and scan ports
  set clock_sources {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      lappend clock_sources [get_full_name $source]
    }
  }
  set data_inputs {}
  set data_outputs {}
  foreach port [concat [all_inputs] [all_outputs]] {
    set name [get_full_name $port]
    if {$name in $clock_sources || [regexp {^(scan_en|scan_in|scan_out)} $name]} {
      continue
    }
    if {[get_property $port direction] eq "input"} {
      lappend data_inputs $port
    } else {
      lappend data_outputs $port
    }
  }
  set port_side [dict create]
  foreach cell [get_fanout -from $data_inputs -endpoints_only -only_cells] {
    set name [get_full_name $cell]
    if {[info exists flop_of($name)]} {
      dict set port_side $name input
    }
  }
  foreach cell [get_fanin -to $data_outputs -startpoints_only -only_cells] {
    set name [get_full_name $cell]
    if {[info exists flop_of($name)]} {
      if {[dict exists $port_side $name]} {
        dict set port_side $name both
      } else {
        dict set port_side $name output
      }
    }
  }

  for {set pass 1} {$pass <= 10} {incr pass} {
    estimate_parasitics -placement
    sta::worst_slack_cmd max
    set arrivals [dict create]
    set total [dict create slow 0.0 fast 0.0]
    set leaves [dict create]
    foreach pin $flop_pins {
      set times [clock_pin_arrival $pin]
      dict set arrivals $pin $times
      foreach corner {slow fast} {
        dict set total $corner [expr {[dict get $total $corner] + [dict get $times $corner]}]
      }
      dict lappend leaves [[[sta::sta_to_db_pin $pin] getNet] getName] $pin
    }
    set mean [dict map {corner sum} $total {expr {$sum / [llength $flop_pins]}}]

    # Each leaf: root, mean arrival of its flip-flops and pin places
    set leaf_data [dict create]
    dict for {name pins} $leaves {
      set net [$block findNet $name]
      set offsets {}
      foreach corner {slow fast} {
        set sum 0.0
        foreach pin $pins {
          set sum [expr {$sum + [dict get $arrivals $pin $corner]}]
        }
        lappend offsets [expr {$sum / [llength $pins] - [dict get $mean $corner]}]
      }
      set places {}
      foreach iterm [$net getITerms] {
        lassign [$iterm getAvgXY] found x y
        if {$found} {
          lappend places [list $x $y]
        }
      }
      dict set leaf_data $name [list [clock_root $net] $offsets $places 0 [llength $pins]]
    }

    set outside 0
    set moved 0
    dict for {name side} $port_side {
      switch $side {
        input  { set low [expr {-$port_window}]; set high 0.0 }
        output { set low 0.0; set high $port_window }
        both   { set low [expr {-$port_window}]; set high $port_window }
      }
      # A register within 1 ps of its window's edge counts as outside,
      # because the moves of others shift the mean and their leaves by
      # about that much.
      set pin $flop_of($name)
      set fits 1
      foreach corner {slow fast} {
        set offset [expr {[dict get $arrivals $pin $corner] - [dict get $mean $corner]}]
        if {$offset < $low + 1.0 || $offset > $high - 1.0} {
          set fits 0
        }
      }
      if {$fits} {
        continue
      }
      incr outside
      set iterm [sta::sta_to_db_pin $pin]
      set own [[$iterm getNet] getName]
      set own_data [dict get $leaf_data $own]
      set root [lindex $own_data 0]
      if {[lindex $own_data 4] < 2} {
        continue
      }
      lassign [$iterm getAvgXY] found x y
      set best ""
      dict for {leaf data} $leaf_data {
        lassign $data leaf_root offsets places added
        if {$leaf eq $own || $leaf_root ne $root || $added >= 3} {
          continue
        }
        lassign $offsets slow_offset fast_offset
        if {$slow_offset < $low + $port_guard || $slow_offset > $high - $port_guard
            || $fast_offset < $low + $port_guard || $fast_offset > $high - $port_guard} {
          continue
        }
        set distance [expr {[tcl::mathfunc::min {*}[lmap place $places {
          expr {abs([lindex $place 0] - $x) + abs([lindex $place 1] - $y)}
        }]] / double($dbu)}]
        if {$distance <= $port_reach && ($best eq "" || $distance < [lindex $best 0])} {
          set best [list $distance $leaf]
        }
      }
      if {$best eq ""} {
        continue
      }
      set target [lindex $best 1]
      $iterm disconnect
      $iterm connect [$block findNet $target]
      lappend port_moves [list $iterm $own $target]
      set data [dict get $leaf_data $target]
      lset data 3 [expr {[lindex $data 3] + 1}]
      dict set leaf_data $target $data
      set data [dict get $leaf_data $own]
      lset data 4 [expr {[lindex $data 4] - 1}]
      dict set leaf_data $own $data
      incr moved
    }
    puts "port registers, pass $pass: $outside outside the window, $moved moved"
    if {!$moved} {
      break
    }
  }
  estimate_parasitics -placement
}

foreach corner {slow fast} {
  read_parasitics -corner $corner $design_spef
}

set port_targets [dict create]
foreach move $port_moves {
  lassign $move iterm from to
  dict set port_targets [$iterm getName] $to
}
if {[dict size $port_targets]} {
  puts "port registers moved to another leaf: [dict size $port_targets]"
}

puts [format "before the round: setup %.1f ps at SS, hold %.1f ps at FF, %d slew violations" \
  [sta::worst_slack -max -corner slow] [sta::worst_slack -min -corner fast] \
  [sta::max_slew_violation_count]]

# With the round switched off, the routed layout passes through unchanged.
if {!$repair} {
  write_db $build/9_eco.odb
  set stage 9_eco
  source flow/scripts/report_timing.tcl
  exit
}

# =============================================================================
# Port buffers
# =============================================================================

# A signal port whose net reaches anything but one buffer gets a buffer of
# the master that most port buffers have, placed at the pin.
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_ports [get_full_name $source]
  }
}
set masters [dict create]
foreach net [port_buffer_nets $block] {
  dict incr masters [[[[lindex [$net getITerms] 0] getInst] getMaster] getName]
}
set port_buffer [lindex [lsort -stride 2 -index 1 -integer -decreasing $masters] 0]

set added_ports {}
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [$bterm getName] in $clock_ports} {
    continue
  }
  set iterms [$net getITerms]
  if {![llength $iterms]} {
    continue
  }
  if {[llength $iterms] == 1} {
    set master [[[lindex $iterms 0] getInst] getMaster]
    set cell [lindex [get_lib_cells -quiet */[$master getName]] 0]
    if {$cell ne "" && [$cell is_buffer]} {
      continue
    }
  }
  set box [$bterm getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
  set index [llength $added_ports]
  insert_buffer -net [$net getName] -buffer_cell $port_buffer -location [list $x $y] \
    -buffer_name eco_port_buffer_$index -net_name eco_port_net_$index
  lappend added_ports [$bterm getName]
}
puts "port buffers added: [llength $added_ports] $added_ports"

# =============================================================================
# Clock sinks far from their leaf driver
# =============================================================================

# The tree builder can cluster a sink with a distant leaf: its clock pin
# then sees a long wire and a slow edge, and a clock gate there delays its
# whole branch. Such a sink moves to the leaf of the same tree, within
# reach, whose driver's arrival is closest to that of its own driver, and
# stays where it is when that leaf is more than ECO_CLOCK_SKEW ps off. A
# tree is followed back through buffers and inverters only, so a sink
# never moves across a clock gate. Macro clock pins keep the taps that the
# clock tree stage chose for them.
set ::repeaters [dict create]
proc repeater {inst} {
  set master [[$inst getMaster] getName]
  if {![dict exists $::repeaters $master]} {
    set cell [lindex [get_lib_cells -quiet */$master] 0]
    dict set ::repeaters $master [expr {$cell ne "" && ([$cell is_buffer] || [$cell is_inverter])}]
  }
  return [dict get $::repeaters $master]
}

proc driver_iterm {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc tree_root {net} {
  while {1} {
    set driver [driver_iterm $net]
    if {$driver eq "NULL"} {
      return [$net getName]
    }
    set inst [$driver getInst]
    if {![repeater $inst]} {
      return [$driver getName]
    }
    set input NULL
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        set input [$iterm getNet]
      }
    }
    if {$input eq "NULL"} {
      return [$driver getName]
    }
    set net $input
  }
}

proc driver_arrival {iterm} {
  set pin [get_pins -quiet [$iterm getName]]
  set times [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
  set total 0.0
  set count 0
  dict for {clock corners} $times {
    if {[dict exists $corners slow]} {
      set total [expr {$total + [dict get $corners slow]}]
      incr count
    }
  }
  if {!$count} {
    return ""
  }
  return [expr {$total / $count}]
}

set moved_sinks {}
if {$clock_reach > 0} {
  sta::worst_slack_cmd max
  set reach [expr {round($clock_reach * $dbu)}]

  # Leaves: clock nets driven by a buffer or an inverter, with their sinks
  set leaves [dict create]
  set sinks {}
  foreach net [$block getNets] {
    if {[$net getSigType] ni {SIGNAL CLOCK}} {
      continue
    }
    set driver [driver_iterm $net]
    if {$driver eq "NULL" || ![repeater [$driver getInst]]} {
      continue
    }
    set pin [get_pins -quiet [$driver getName]]
    if {$pin eq "" || ![sta::is_clock $pin]} {
      continue
    }
    set loads {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isInputSignal] && ![repeater $inst] && ![[$inst getMaster] isBlock]} {
        lappend loads $iterm
      }
    }
    if {![llength $loads]} {
      continue
    }
    lassign [$driver getAvgXY] found x y
    dict set leaves [$net getName] [list $net $driver $x $y [tree_root $net]]
    lappend sinks {*}$loads
  }

  set emptied [dict create]
  foreach iterm $sinks {
    if {[dict exists $port_targets [$iterm getName]]} {
      continue
    }
    set net [$iterm getNet]
    lassign [dict get $leaves [$net getName]] net driver driver_x driver_y root
    lassign [$iterm getAvgXY] found x y
    if {abs($x - $driver_x) + abs($y - $driver_y) <= $reach} {
      continue
    }
    set arrival [driver_arrival $driver]
    set best ""
    dict for {name leaf} $leaves {
      lassign $leaf other other_driver other_x other_y other_root
      if {$other_root ne $root || $name eq [$net getName]} {
        continue
      }
      if {abs($x - $other_x) + abs($y - $other_y) > $reach} {
        continue
      }
      set other_arrival [driver_arrival $other_driver]
      if {$other_arrival eq "" || $arrival eq ""} {
        continue
      }
      set miss [expr {abs($other_arrival - $arrival)}]
      if {$best eq "" || $miss < [lindex $best 0]} {
        set best [list $miss $other $other_arrival]
      }
    }
    if {$best eq "" || [sta::time_sta_ui [lindex $best 0]] > $clock_skew} {
      puts "no leaf within reach of [$iterm getName] on [$net getName]"
      continue
    }
    lassign $best miss other other_arrival
    $iterm disconnect
    $iterm connect $other
    lappend moved_sinks [$iterm getName]
    dict set emptied [$net getName] $net
    sta::worst_slack_cmd max
    puts [format "clock sink %s moved from %s (%.1f ps) to %s (%.1f ps)" [$iterm getName] \
      [$net getName] [sta::time_sta_ui $arrival] [$other getName] [sta::time_sta_ui $other_arrival]]
  }

  # A leaf left without sinks is removed with its driver and the tree
  # builder's dummy loads, which would otherwise drive nothing.
  dict for {name net} $emptied {
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        lappend loads [$iterm getInst]
      }
    }
    set dummies {}
    foreach inst $loads {
      set driven 0
      foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
          set driven 1
        }
      }
      if {[repeater $inst] && !$driven} {
        lappend dummies $inst
      }
    }
    if {[llength $dummies] != [llength $loads]} {
      continue
    }
    set driver [[driver_iterm $net] getInst]
    foreach inst [list {*}$dummies $driver] {
      puts "removed [$inst getName]"
      odb::dbInst_destroy $inst
    }
    odb::dbNet_destroy $net
  }
  sta::worst_slack_cmd max
}

# =============================================================================
# Repair
# =============================================================================

# With ECO_EXACT, the drivers of the slew misses are resized, the setup
# misses get threshold swaps and resizing on their own paths, and each hold
# miss gets one delay cell, all judged on the extracted parasitics. The
# repair tools would instead buffer and resize across the block, and the
# rerouted nets lost setup (cluster-19, cluster-20).
if {[eco_setting ECO_EXACT 0]} {
  source flow/scripts/eco_exact.tcl
} else {
  set utilization $::env(MAX_UTILIZATION)
  repair_design -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN)

  set kept [keep_port_buffers $block 1]
  puts "port nets kept through timing repair: $kept"
  repair_timing -setup -setup_margin $setup_margin \
    -repair_tns $::env(TNS_END_PERCENT) -max_utilization $utilization

  set before [llength [$block getInsts]]
  repair_timing -hold -hold_margin $hold_margin \
    -max_utilization $utilization -max_buffer_percent $::env(HOLD_BUFFER_PERCENT)
  set hold_buffers [expr {[llength [$block getInsts]] - $before}]
  keep_port_buffers $block 0
}

# A path end lasts only until the next search.
set setup_worst [sta::time_sta_ui [[lindex [find_timing_paths -path_delay max -corner slow] 0] slack]]
set hold_worst  [sta::time_sta_ui [[lindex [find_timing_paths -path_delay min -corner fast] 0] slack]]
puts [format "after the edits: setup %.1f ps at SS, hold %.1f ps at FF, %d slew violations" \
  $setup_worst $hold_worst [sta::max_slew_violation_count]]

# A round that finds nothing to change passes its input through with its
# extraction and figures.
set edit_count [expr {[info exists edits] ? [llength $edits] : -1}]
if {!$edit_count} {
  write_db $build/9_eco.odb
  file copy -force $design_spef $build/9_eco.spef
  file copy -force [file rootname $design_input].figures $build/9_eco.figures
  set handle [open $build/9_eco.figures a]
  puts $handle [format "%-18s %s" edits 0]
  close $handle
  exit
}

# =============================================================================
# Legalisation of new and resized cells
# =============================================================================

# Unchanged cells are locked, so that only new and resized cells move.
set locked {}
set changed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $cells_before $name] && [dict get $cells_before $name] eq [cell_state $inst]} {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  } else {
    lappend changed $inst
  }
}
set_placement_padding -global -left $::env(CELL_PAD_DETAIL) -right $::env(CELL_PAD_DETAIL)
detailed_placement -max_displacement $::env(DETAIL_MAX_DISPLACEMENT)
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
global_connect
check_placement -verbose

# =============================================================================
# Route of the touched nets
# =============================================================================

# Nets whose pins changed or that reach a new, resized or moved cell lose
# their wires and are routed again, and the detailed router keeps the wires
# of every other net. The incremental global router stops with GRT-0703 on
# the guides stored with the routed database, so the global route is run in
# full, which routes only the nets without wires. It counts the kept wires
# against its capacity, so each touched net is a possible detour, and the
# nets of cells that only changed flavour keep their wires.
set touched [dict create]
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$net getName]
  if {![dict exists $pins_before $name] || [dict get $pins_before $name] ne [net_pins $net]} {
    dict set touched $name $net
  }
}
foreach inst $changed {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      dict set touched [$net getName] $net
    }
  }
}

set wires 0
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr wires
  }
}
puts "cells changed: [llength $changed], nets touched: [dict size $touched], wires removed: $wires"

# Threshold swaps alone keep every wire, so such a round is not routed.
if {![dict size $touched]} {
  write_db $build/9_eco.odb
  file copy -force $design_spef $build/9_eco.spef
  set stage 9_eco
  source flow/scripts/report_timing.tcl
  set handle [open $build/9_eco.figures a]
  puts $handle [format "%-18s %s" edits $edit_count]
  close $handle
  exit
}

# The detailed router computes the access points of the whole layout
# again, so the stage runs no pin access of its own, which took as long.
# ECO_LAYER_ADJUSTMENTS replaces the level's reductions here: the kept
# wires already take their tracks, so the stage's reductions count them
# twice and send the touched nets round (cluster-19).
source $::env(FASTROUTE_TCL)
foreach adjustment [eco_setting ECO_LAYER_ADJUSTMENTS $::env(GRT_LAYER_ADJUSTMENTS)] {
  lassign $adjustment layer value
  set_global_routing_layer_adjustment $layer $value
}
set congestion $build/logs/9_eco_congestion.rpt
file delete -force $congestion
global_route -congestion_iterations $::env(CONGESTION_ITERATIONS) \
  -congestion_report_file $congestion -verbose -allow_congestion
set overflow 0
if {[file exists $congestion]} {
  set handle [open $congestion]
  foreach {match count} [regexp -all -inline {overflow:(\d+)} [read $handle]] {
    incr overflow $count
  }
  close $handle
}
if {$overflow > $::env(GRT_OVERFLOW_LIMIT)} {
  error "global route overflow $overflow exceeds $::env(GRT_OVERFLOW_LIMIT)"
}

# With ECO_ROUTE_ALL, every signal net loses its wires once the global route
# has given the touched nets their guides, and the detailed router routes
# the whole layout again on the guides. Its first iteration reroutes every
# net whether or not its wires are kept: on run top-35's first round it
# stood at 31,000 markers after 12.5 minutes at 90%, against 53,700 after
# 20 minutes in the stage's own full route. With wires kept, that round
# stopped with DRT-1231 on a kept scan-enable pin at each of four attempts,
# while the full route of the same cells had stopped on none.
if {[eco_setting ECO_ROUTE_ALL 0]} {
  set freed 0
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
      continue
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
      incr freed
    }
  }
  puts "every net routed again: wires removed from $freed more nets"
}

# The detailed router can stop with DRT-1231 (a pin without access point)
# on a net that kept its wires, even one that no change is near. With
# ECO_ROUTE_RETRIES, the route runs in a session of its own, and after such
# a stop the wires of every net on the named pin's cell, and on each
# standard cell within ECO_ROUTE_RETRY_RADIUS um of it, are removed too, the global route
# is run again, and so is the detailed route. Freeing the named cell alone,
# the top's first round stopped four times on four flip-flops 5 to 70 um
# from any change (run top-34). Freed within 15 um of those four, it routed.
set retries [eco_setting ECO_ROUTE_RETRIES 0]
set retry_radius [expr {round([eco_setting ECO_ROUTE_RETRY_RADIUS 0] * $dbu)}]
if {!$retries} {
  route_round
} else {
  set attempt 0
  while {1} {
    write_db $build/9_eco_guides.odb
    file delete $build/9_eco.figures
    set log $build/logs/9_eco_route_$attempt.log
    if {$round} {
      set log $build/logs/9_eco_round_${round}_route_$attempt.log
    }
    set ::env(ECO_ROUTE_INPUT) $build/9_eco_guides.odb
    set failed [catch {
      exec [info nameofexecutable] -threads $::env(NUM_CORES) -no_splash -exit \
        flow/scripts/eco.tcl >& $log
    }]
    unset ::env(ECO_ROUTE_INPUT)
    set handle [open $log]
    set text [read $handle]
    close $handle
    if {!$failed && [file exists $build/9_eco.figures]} {
      break
    }
    if {![regexp {Pin (\S+) does not have access point} $text -> pin_name] || $attempt >= $retries} {
      error "detailed route of the round failed (attempt $attempt), see $log"
    }
    incr attempt
    regexp {^(.*)/([^/]+)$} $pin_name -> inst_name terminal
    set inst [$block findInst $inst_name]
    if {$inst eq "NULL"} {
      set inst [$block findInst [string map {\\ {}} $inst_name]]
    }
    if {$inst eq "NULL"} {
      error "no cell $inst_name for DRT-1231 on $pin_name"
    }
    set cells [list $inst]
    if {$retry_radius > 0} {
      set box [$inst getBBox]
      foreach other [$block getInsts] {
        set other_box [$other getBBox]
        set dx [expr {max(0, max([$box xMin] - [$other_box xMax], [$other_box xMin] - [$box xMax]))}]
        set dy [expr {max(0, max([$box yMin] - [$other_box yMax], [$other_box yMin] - [$box yMax]))}]
        if {$other ne $inst && $dx + $dy <= $retry_radius && ![[$other getMaster] isBlock]} {
          lappend cells $other
        }
      }
    }
    set cleared {}
    foreach cell $cells {
      foreach iterm [$cell getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
          continue
        }
        set wire [$net getWire]
        if {$wire ne "NULL"} {
          odb::dbWire_destroy $wire
        }
        dict set touched [$net getName] $net
        lappend cleared [$net getName]
      }
    }
    set cleared [lsort -unique $cleared]
    if {[llength $cleared] > 10} {
      set cleared "[llength $cleared] nets on [llength $cells] cells"
    }
    puts "detailed route stopped on $pin_name, wires removed from: $cleared"
    global_route -congestion_iterations $::env(CONGESTION_ITERATIONS) \
      -congestion_report_file $congestion -verbose -allow_congestion
  }
  file delete $build/9_eco_guides.odb
  puts "detailed route of the round: [expr {$attempt + 1}] attempts"
}

set handle [open $build/9_eco.figures a]
puts $handle [format "%-18s %s" grt_overflow $overflow]
puts $handle [format "%-18s %s" port_buffers [llength $added_ports]]
puts $handle [format "%-18s %s" clock_sinks_moved [llength $moved_sinks]]
puts $handle [format "%-18s %s" port_registers_moved [dict size $port_targets]]
puts $handle [format "%-18s %s" hold_buffers $hold_buffers]
puts $handle [format "%-18s %s" nets_rerouted [dict size $touched]]
puts $handle [format "%-18s %s" edits $edit_count]
close $handle
