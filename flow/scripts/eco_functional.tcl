# =============================================================================
# eco_functional.tcl : functional patch on the routed top
# =============================================================================

set build $::env(FLOW_BUILD)
set design_input $::env(ECO_BASE)
set ::clock_tree_built 1
source flow/scripts/open.tcl
source flow/scripts/parasitics.tcl
set_propagated_clock [all_clocks]

set block [ord::get_db_block]
set db    [ord::get_db]
set dbu   [$block getDbUnitsPerMicron]

remove_fillers

# The incremental global router follows every edit below when
# ECO_INCREMENTAL_GRT is 1. On the routed top, whose global route keeps an
# overflow of about 660, its closing maze route ran single-threaded for over
# 25 minutes on the patch's 2,000 nets and was stopped (run eco-1), so by
# default the global route is run in full, which routes only the nets
# without wires, as the repair round does.
source $::env(FASTROUTE_TCL)
set incremental 0
if {[info exists ::env(ECO_INCREMENTAL_GRT)] && $::env(ECO_INCREMENTAL_GRT)} {
  global_route -start_incremental -allow_congestion \
    -congestion_iterations $::env(CONGESTION_ITERATIONS)
  set incremental 1
}

# =============================================================================
# State before the patch
# =============================================================================

proc net_pins {net} {
  set pins [lmap iterm [$net getITerms] {$iterm getName}]
  lappend pins {*}[lmap bterm [$net getBTerms] {$bterm getName}]
  return [lsort $pins]
}
set pins_before [dict create]
foreach net [$block getNets] {
  dict set pins_before [$net getName] [net_pins $net]
}
set cells_before [dict create]
foreach inst [$block getInsts] {
  dict set cells_before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}

# Names in the patch are those of the flat netlist; the database escapes
# the brackets of names that were escaped identifiers.
proc find_net {name} {
  set block [ord::get_db_block]
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    set net [$block findNet [string map {[ \\[ ] \\]} $name]]
  }
  return $net
}
proc find_inst {name} {
  set block [ord::get_db_block]
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    set inst [$block findInst [string map {[ \\[ ] \\]} $name]]
  }
  return $inst
}
proc patch_net {name} {
  set net [find_net $name]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] $name]
  }
  return $net
}

# =============================================================================
# Patch
# =============================================================================

set added {}
set registers {}
set removed 0
set removals [dict create]
set handle [open $::env(ECO_PATCH)]
set lines [split [read $handle] "\n"]
close $handle

foreach line $lines {
  if {[llength $line] == 0} {
    continue
  }
  switch [lindex $line 0] {
    cell {
      lassign $line - name master_name kind
      set master [$db findMaster $master_name]
      if {$master eq "NULL"} {
        error "no master $master_name"
      }
      set inst [odb::dbInst_create $block $master $name]
      if {$inst eq "NULL"} {
        error "cannot create $name"
      }
      lappend added $inst
      if {$kind eq "register"} {
        lappend registers $inst
      }
    }
    connect {
      lassign $line - name pin net_name
      set iterm [[find_inst $name] findITerm $pin]
      if {[$iterm getNet] ne "NULL"} {
        $iterm disconnect
      }
      $iterm connect [patch_net $net_name]
    }
    rewire {
      lassign $line - name pin net_name old_name
      set inst [find_inst $name]
      if {$inst eq "NULL"} {
        error "no instance $name"
      }
      set iterm [$inst findITerm $pin]
      set old [$iterm getNet]
      if {$old eq "NULL" || [$old getName] ne [[find_net $old_name] getName]} {
        error "$name/$pin is not on $old_name"
      }
      $iterm disconnect
      $iterm connect [patch_net $net_name]
    }
    remove {
      set inst [find_inst [lindex $line 1]]
      if {$inst eq "NULL"} {
        error "no instance [lindex $line 1]"
      }
      dict set removals [$inst getName] $inst
    }
    default {
      error "unknown patch line: $line"
    }
  }
}

# Removed cells go after every rewire, and together, since a removed gate
# can drive a removed repair buffer.
dict for {name inst} $removals {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || ![$iterm isOutputSignal]} {
      continue
    }
    foreach load [$net getITerms] {
      if {[$load isInputSignal] && ![dict exists $removals [[$load getInst] getName]]} {
        error "$name still drives [$load getName]"
      }
    }
  }
}
dict for {name inst} $removals {
  set nets [lmap iterm [$inst getITerms] {$iterm getNet}]
  odb::dbInst_destroy $inst
  incr removed
  foreach net $nets {
    if {$net ne "NULL" && [$net getSigType] eq "SIGNAL" && \
          [llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
      odb::dbNet_destroy $net
    }
  }
}
puts "patch: [llength $added] cells added, [llength $registers] registers, $removed cells removed"

# =============================================================================
# Placement of the new cells
# =============================================================================

# Each new cell starts at the mean of the pins it shares nets with, inside
# the commit loop's fence, and joins the fence's group.
set region [$block findRegion commit_loop]
set fence [lindex [$region getBoundaries] 0]
set group [$block findGroup commit_loop]
proc clamp {value low high} {
  return [expr {max($low, min($high, $value))}]
}
for {set pass 0} {$pass < 3} {incr pass} {
  foreach inst $added {
    set sum_x 0
    set sum_y 0
    set count 0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
        continue
      }
      foreach other [$net getITerms] {
        set other_inst [$other getInst]
        if {$other_inst eq $inst || [$other_inst getPlacementStatus] eq "NONE"} {
          continue
        }
        if {$pass == 0 && [lsearch -exact $added $other_inst] >= 0} {
          continue
        }
        lassign [$other_inst getLocation] x y
        incr sum_x $x
        incr sum_y $y
        incr count
      }
    }
    if {$count} {
      set x [expr {$sum_x / $count}]
      set y [expr {$sum_y / $count}]
    } else {
      set x [expr {([$fence xMin] + [$fence xMax]) / 2}]
      set y [expr {([$fence yMin] + [$fence yMax]) / 2}]
    }
    $inst setLocation [clamp $x [$fence xMin] [expr {[$fence xMax] - [[$inst getMaster] getWidth]}]] \
      [clamp $y [$fence yMin] [expr {[$fence yMax] - [[$inst getMaster] getHeight]}]]
    $inst setPlacementStatus PLACED
  }
}
foreach inst $added {
  $group addInst $inst
}

# =============================================================================
# Clock, scan enable and scan chain of the new registers
# =============================================================================

# Leaves of the free-running tree, found by what they drive whatever the
# tree named them (clknet_leaf_* from the tree builder, clock_leaf_*_net from
# the designed trunk): nets reached from the clock port through buffers,
# and inverters in pairs, that reach a flip-flop's clock pin. A clock gate
# or a macro ends the walk, because the new registers run free.
set clock_port [get_full_name [lindex [get_property [lindex [all_clocks] 0] sources] 0]]
set frontier [list [list [[$block findBTerm $clock_port] getNet] 0]]
set free_nets [dict create]
while {[llength $frontier]} {
  set frontier [lassign $frontier entry]
  lassign $entry net inverted
  if {$net eq "NULL" || [dict exists $free_nets [$net getName]]} {
    continue
  }
  dict set free_nets [$net getName] $inverted
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set master_name [[$inst getMaster] getName]
    if {![$iterm isInputSignal] || ![regexp {^(BUF|HB|INV|CKINV)} $master_name]} {
      continue
    }
    foreach output [$inst getITerms] {
      if {[$output isOutputSignal]} {
        lappend frontier [list [$output getNet] [expr {$inverted ^ [string match *INV* $master_name]}]]
      }
    }
  }
}

set leaves [dict create]
foreach pin [all_registers -clock_pins -edge_triggered] {
  set iterm [sta::sta_to_db_pin $pin]
  set master [[$iterm getInst] getMaster]
  set net [$iterm getNet]
  if {$net eq "NULL" || [$master isBlock] || [string match ICG* [$master getName]]} {
    continue
  }
  if {[dict exists $free_nets [$net getName]] && ![dict get $free_nets [$net getName]]} {
    dict set leaves [$net getName] $net
  }
}
if {[llength $registers] && ![dict size $leaves]} {
  error "eco: no net of the free-running tree from $clock_port reaches a flip-flop's clock pin, so the new registers have no leaf to join"
}
puts "clock: free-running leaves from $clock_port: [dict size $leaves]"

# Place of a net's driver, a cell's output or the port
proc driver_place {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [lrange [$iterm getAvgXY] 1 2]
    }
  }
  set box [[lindex [$net getBTerms] 0] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Nearest scan flip-flop on a leaf whose QN feeds the next flop's scan
# input, and that input. A flop that ends its chain (QN into a lock-up
# latch) is passed over.
proc scan_position {leaf inst x y} {
  set best ""
  foreach iterm [$leaf getITerms] {
    set other [$iterm getInst]
    if {$other eq $inst || ![string match SDFH* [[$other getMaster] getName]]} {
      continue
    }
    set chain_net [[$other findITerm QN] getNet]
    if {$chain_net eq "NULL"} {
      continue
    }
    set successor ""
    foreach load [$chain_net getITerms] {
      if {[[$load getMTerm] getName] eq "SI" || [string match scan_lockup_* [[$load getInst] getName]]} {
        set successor $load
      }
    }
    if {$successor eq "" || [string match scan_lockup_* [[$successor getInst] getName]]} {
      continue
    }
    lassign [$other getLocation] other_x other_y
    set distance [expr {abs($other_x - $x) + abs($other_y - $y)}]
    if {$best eq "" || $distance < [lindex $best 0]} {
      set best [list $distance $other $successor]
    }
  }
  return [lrange $best 1 2]
}

# Each new register takes the nearest leaf, by its driver's place, that
# holds a flop inside a chain, and goes into the chain after the nearest
# such flop with that flop's scan enable.
set clock_joins {}
set scan_joins {}
foreach inst $registers {
  lassign [$inst getLocation] x y
  set ranked {}
  dict for {name net} $leaves {
    lassign [driver_place $net] leaf_x leaf_y
    lappend ranked [list [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}] $net]
  }
  set join ""
  foreach entry [lsort -integer -index 0 $ranked] {
    lassign $entry distance leaf
    set position [scan_position $leaf $inst $x $y]
    if {[llength $position]} {
      set join [list $distance $leaf {*}$position]
      break
    }
  }
  if {$join eq ""} {
    error "eco: no leaf of the free-running tree holds a scan flip-flop inside a chain for [$inst getName]"
  }
  lassign $join distance leaf previous successor
  [$inst findITerm CLK] connect $leaf
  lappend clock_joins [list [$inst getName] [$leaf getName] [expr {$distance / double($dbu)}]]

  [$inst findITerm SE] connect [[$previous findITerm SE] getNet]
  $successor disconnect
  [$inst findITerm SI] connect [[$previous findITerm QN] getNet]
  $successor connect [[$inst findITerm QN] getNet]
  lappend scan_joins [list [$inst getName] [$previous getName] [[$successor getInst] getName]]
}
foreach join $clock_joins {
  puts [format "clock: %s on %s, %.1f um from its driver" {*}$join]
}
foreach join $scan_joins {
  puts [format "scan: %s between %s and %s" {*}$join]
}
global_connect

# =============================================================================
# Legalisation of the new cells
# =============================================================================

# Unchanged cells are locked, so that only new cells move.
set locked {}
foreach inst [$block getInsts] {
  if {[lsearch -exact $added $inst] < 0 && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
set_placement_padding -global -left 0 -right 0
detailed_placement -max_displacement $::env(DETAIL_MAX_DISPLACEMENT)
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

set moved 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $cells_before $name] && \
        [lrange [dict get $cells_before $name] 1 2] ne [list [$inst getLocation] [$inst getOrient]]} {
    incr moved
  }
}

# =============================================================================
# Route of the touched nets
# =============================================================================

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
set wires 0
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr wires
  }
}
puts "cells added: [llength $added], removed: $removed, moved: $moved"
puts "nets touched: [dict size $touched], wires removed: $wires"

set congestion $build/logs/9_patch_congestion.rpt
file delete -force $congestion
if {$incremental} {
  global_route -end_incremental -congestion_report_file $congestion
} else {
  global_route -congestion_iterations $::env(CONGESTION_ITERATIONS) \
    -congestion_report_file $congestion -verbose -allow_congestion
}

# With the level's ECO_ROUTE_ALL, as in its repair round, every signal net
# loses its wires once the global route has given the touched nets their
# guides, and the detailed router routes the whole layout on the guides to
# its end: on run top-35 a route that kept the other nets' wires stopped
# with DRT-1231 on kept pins (runs/port_faults.rst). Otherwise the router
# runs ECO_ROUTE_ITERATIONS rounds, in which it routes the touched nets
# first.
set rounds $::env(DETAILED_ROUTE_ITERATIONS)
if {[info exists ::env(ECO_ROUTE_ALL)] && $::env(ECO_ROUTE_ALL)} {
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
} elseif {[info exists ::env(ECO_ROUTE_ITERATIONS)]} {
  set rounds $::env(ECO_ROUTE_ITERATIONS)
}
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set violations $build/logs/9_patch_drc.rpt
detailed_route \
  -output_drc $violations \
  -droute_end_iter $rounds \
  -verbose 1
check_antennas -report_file $build/logs/9_patch_antennas.rpt

# The patched and routed top takes the detailed route's name in the ECO's
# build folder, with its extraction and figures, because the repair stage
# that follows (eco.tcl, with the top's repair settings) reads the routed
# database, parasitics and figures of that name.
write_db $build/9_drt.odb

# Cells of the routed base top, which the repair stage keeps at their size
# (ECO_FROZEN_CELLS)
set handle [open $build/9_drt.start_cells w]
foreach name [lsort [dict keys $cells_before]] {
  if {[$block findInst $name] ne "NULL"} {
    puts $handle $name
  }
}
close $handle

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $build/9_drt.spef
foreach corner {slow fast} {
  read_parasitics -corner $corner $build/9_drt.spef
}
set stage 9_drt
source flow/scripts/report_timing.tcl

# Figures of the patch, after the timing figures of the same file
set markers 0
if {[file exists $violations]} {
  set handle [open $violations]
  set markers [regexp -all {violation type:} [read $handle]]
  close $handle
}
set handle [open $build/9_drt.figures a]
puts $handle [format "%-18s %s" cells_added [llength $added]]
puts $handle [format "%-18s %s" cells_removed $removed]
puts $handle [format "%-18s %s" cells_moved $moved]
puts $handle [format "%-18s %s" nets_rerouted [dict size $touched]]
puts $handle [format "%-18s %s" drc $markers]
close $handle
