# =============================================================================
# check_floorplan.tcl : placed level against floorplan and scan targets
# =============================================================================

# Reads build/LEVEL/CHECK_STAGE.odb with the level's flow settings and holds
# them to the plan: outline and utilisation, macro rows, orientations and
# halos, pin edges, scan flip-flops and chains, routing layers, SLVT share.

set level $::env(DESIGN_NAME)
if {[info exists ::env(CHECK_DATABASE)]} {
  set block_file $::env(CHECK_DATABASE)
} else {
  set block_file $::env(FLOW_BUILD)/$::env(CHECK_STAGE).odb
}
read_db $block_file

set block [ord::get_db_block]
set tech  [[ord::get_db] getTech]
set dbu   [$block getDbUnitsPerMicron]
set results {}

proc check {name passed detail} {
  global results
  lappend results [list $name $passed $detail]
}

proc um {value} {
  global dbu
  return [expr {$value / double($dbu)}]
}

# Area (dbu2) of a box inside x0 y0 x1 y1
proc overlap {box x0 y0 x1 y1} {
  set dx [expr {min([$box xMax], $x1) - max([$box xMin], $x0)}]
  set dy [expr {min([$box yMax], $y1) - max([$box yMin], $y0)}]
  if {$dx <= 0 || $dy <= 0} {
    return 0.0
  }
  return [expr {double($dx) * $dy}]
}

# =============================================================================
# Targets of the plan
# =============================================================================

switch $level {
  so_cluster {
    set target_aspect      1.3
    set target_utilisation 47.0
    set top_layer          M5
    set scan_chains        4
    set macro_master       fakeram_256x128
    set pin_edges {
      att_*       north
      cfg_*       south
      out_*       south
      clk         south
      rst_n       south
      scan_*      south
    }
  }
  tropea_so {
    set target_aspect      1.6
    set target_utilisation 0.0
    set top_layer          M7
    set scan_chains        16
    set macro_master       fakeram7_64x256
    set pin_edges {
      cl0_*       north
      cl1_*       north
      cl2_*       south
      cl3_*       south
      cmd_*       west
      pos_in_*    west
      clk         west
      rst_n       west
      scan_in*    west
      scan_en     west
      axi_*       east
      pos_out_*   east
      scan_out*   east
    }
  }
  default {
    error "no floorplan targets for $level"
  }
}

set die  [$block getDieArea]
set core [$block getCoreArea]

# =============================================================================
# Outline and utilisation
# =============================================================================

set aspect [expr {double([$die dx]) / [$die dy]}]
check outline_aspect [expr {abs($aspect - $target_aspect) <= 0.1}] \
  [format "die %.1f x %.1f um, aspect %.2f against %.1f" [um [$die dx]] [um [$die dy]] $aspect $target_aspect]

# Fill cells are left out, so that a filled layout reads as placed.
set area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isFiller]} {
    continue
  }
  set area [expr {$area + [$master getWidth] * double([$master getHeight])}]
}
set utilisation [expr {100.0 * $area / ([$core dx] * double([$core dy]))}]
if {$target_utilisation > 0} {
  check utilisation [expr {abs($utilisation - $target_utilisation) <= 8.0}] \
    [format "%.1f%% of the core against %.0f%% +- 8" $utilisation $target_utilisation]
} else {
  check utilisation [expr {$utilisation <= 70.0}] \
    [format "%.1f%% of the core, at most 70%%" $utilisation]
}

# =============================================================================
# Macros
# =============================================================================

set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $macro_master} {
    lappend macros $inst
  }
}
set macros [lsort -command {apply {{a b} {expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}}}} $macros]

# Halo: no standard-cell row comes within the halo of a macro
set halo [expr {round($::env(MACRO_HALO) * $dbu)}]
set intrusions 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  foreach row [$block getRows] {
    set row_box [$row getBBox]
    if {[$box xMin] - $halo < [$row_box xMax] && [$row_box xMin] < [$box xMax] + $halo &&
        [$box yMin] - $halo < [$row_box yMax] && [$row_box yMin] < [$box yMax] + $halo} {
      incr intrusions
    }
  }
}
check macro_halo [expr {$intrusions == 0}] "$intrusions rows inside a [um $halo] um halo"

if {$level eq "so_cluster"} {
  # Four banks in one row along the north edge, B0 MY, B1 R0, B2 MY, B3 R0
  set orients [lmap inst $macros {$inst getOrient}]
  check macro_orientation [expr {$orients eq {MY R0 MY R0}}] "west to east: $orients"

  set row_ok [expr {[llength $macros] == 4}]
  foreach inst $macros {
    if {[um [expr {[$core yMax] - [[$inst getBBox] yMax]}]] > 0.5} {
      set row_ok 0
    }
  }
  check macro_row [expr {$row_ok}] "[llength $macros] banks, each within 0.5 um of the core's north edge"

  # Facing banks share a pin channel of about 45 um, and the middle pair
  # leaves a gap of about 12 um for the attribute wires
  if {[llength $macros] == 4} {
    set west [um [expr {[[[lindex $macros 1] getBBox] xMin] - [[[lindex $macros 0] getBBox] xMax]}]]
    set east [um [expr {[[[lindex $macros 3] getBBox] xMin] - [[[lindex $macros 2] getBBox] xMax]}]]
    set back [um [expr {[[[lindex $macros 2] getBBox] xMin] - [[[lindex $macros 1] getBBox] xMax]}]]
    check pin_channels [expr {abs($west - 45) <= 5 && abs($east - 45) <= 5 && abs($back - 12) <= 1}] \
      [format "channels %.1f and %.1f um, middle pair %.1f um apart" $west $east $back]
  }
} else {
  # The eight reorder SRAMs in one row in the spine, the line store pair in
  # the east zone
  set spine_y [lsort -unique [lmap inst $macros {[[$inst getBBox] yMin]}]]
  check macro_count [expr {[llength $macros] == 10}] "[llength $macros] fakeram7_64x256"

  set partitions {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "so_cluster"} {
      lappend partitions $inst
    }
  }
  set partitions [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $partitions]
  set orients [lmap inst $partitions {$inst getOrient}]
  check partition_orientation [expr {$orients eq {R0 R0 MX MX}}] "clusters 0 to 3: $orients"

  set edge_ok [expr {[llength $partitions] == 4}]
  foreach inst $partitions index {0 1 2 3} {
    set box [$inst getBBox]
    if {$index < 2} {
      set gap [um [expr {[$die yMax] - [$box yMax]}]]
    } else {
      set gap [um [expr {[$box yMin] - [$die yMin]}]]
    }
    if {$gap > 5.0} {
      set edge_ok 0
    }
  }
  check partition_edges $edge_ok "each partition at most 5 um from its north or south edge"

  if {[llength $partitions] == 4} {
    set channel [um [expr {[[[lindex $partitions 1] getBBox] xMin] - [[[lindex $partitions 0] getBBox] xMax]}]]
    check partition_channel [expr {$channel >= 0 && $channel <= 10.0}] \
      [format "%.1f um between the west and east partitions, at most 10" $channel]
  }

  # Reorder SRAMs: one row, each queue's low half MY west of its high half R0
  set queue_srams {}
  foreach inst $macros {
    if {[string match *u_reorder/* [$inst getName]]} {
      lappend queue_srams $inst
    }
  }
  set rows [lsort -unique [lmap inst $queue_srams {[[$inst getBBox] yMin]}]]
  set pairs_ok [expr {[llength $queue_srams] == 8 && [llength $rows] == 1}]
  for {set index 0} {$index + 1 < [llength $queue_srams]} {incr index 2} {
    set low  [lindex $queue_srams $index]
    set high [lindex $queue_srams [expr {$index + 1}]]
    if {[$low getOrient] ne "MY" || [$high getOrient] ne "R0" ||
        ![string match *_lo* [$low getName]] || ![string match *_hi* [$high getName]]} {
      set pairs_ok 0
    }
  }
  check spine_srams $pairs_ok "[llength $queue_srams] reorder SRAMs in [llength $rows] row, pairs facing their pin channel"

  # Commit loop: every member in its fence, and the fence's free area at
  # most half filled, because the ECO places its new cells there. The limit
  # and the box (x0 y0 x1 y1 in um) can be overridden to try the check.
  set region_limit 50.0
  if {[info exists ::env(COMMIT_REGION_LIMIT)]} {
    set region_limit $::env(COMMIT_REGION_LIMIT)
  }
  set region [$block findRegion commit_loop]
  set group  [$block findGroup commit_loop]
  if {$region eq "NULL" || $group eq "NULL"} {
    check commit_region 0 "no commit_loop fence"
  } else {
    set box [lindex [$region getBoundaries] 0]
    lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x0 y0 x1 y1
    if {[info exists ::env(COMMIT_REGION_BOX)]} {
      lassign [lmap value $::env(COMMIT_REGION_BOX) {expr {round($value * $dbu)}}] x0 y0 x1 y1
    }

    set outside 0
    foreach inst [$group getInsts] {
      set inst_box [$inst getBBox]
      if {[$inst_box xMin] < $x0 || [$inst_box yMin] < $y0 ||
          [$inst_box xMax] > $x1 || [$inst_box yMax] > $y1} {
        incr outside
      }
    }

    # Free area: rows inside the box, less macros and placement blockages
    set obstacles {}
    foreach inst [$block getInsts] {
      if {[[$inst getMaster] isBlock] && [overlap [$inst getBBox] $x0 $y0 $x1 $y1] > 0} {
        lappend obstacles [$inst getBBox]
      }
    }
    foreach blockage [$block getBlockages] {
      if {[overlap [$blockage getBBox] $x0 $y0 $x1 $y1] > 0} {
        lappend obstacles [$blockage getBBox]
      }
    }
    set free 0.0
    foreach row [$block getRows] {
      set row_box [$row getBBox]
      set rx0 [expr {max([$row_box xMin], $x0)}]
      set ry0 [expr {max([$row_box yMin], $y0)}]
      set rx1 [expr {min([$row_box xMax], $x1)}]
      set ry1 [expr {min([$row_box yMax], $y1)}]
      if {$rx1 <= $rx0 || $ry1 <= $ry0} {
        continue
      }
      set free [expr {$free + double($rx1 - $rx0) * ($ry1 - $ry0)}]
      foreach obstacle $obstacles {
        set free [expr {$free - [overlap $obstacle $rx0 $ry0 $rx1 $ry1]}]
      }
    }

    # Standard cells, fill left out, counted by the part inside the box
    set cells 0.0
    foreach inst [$block getInsts] {
      set master [$inst getMaster]
      if {[$master isFiller] || [$master isBlock]} {
        continue
      }
      set cells [expr {$cells + [overlap [$inst getBBox] $x0 $y0 $x1 $y1]}]
    }
    if {$free <= 0} {
      check commit_region 0 [format "no free area in the box %.1f %.1f %.1f %.1f um" \
        [um $x0] [um $y0] [um $x1] [um $y1]]
    } else {
      set share [expr {100.0 * $cells / $free}]
      check commit_region [expr {$share <= $region_limit && $outside == 0}] \
        [format "%.1f x %.1f um at %.1f %.1f, cells %.1f of %.1f um2 free, %.1f%% full against %.0f%%, %d of %d members outside" \
          [um [expr {$x1 - $x0}]] [um [expr {$y1 - $y0}]] [um $x0] [um $y0] [um [um $cells]] [um [um $free]] \
          $share $region_limit $outside [llength [$group getInsts]]]
    }
  }
}

# =============================================================================
# Pins
# =============================================================================

proc edge_of {box} {
  global die
  if {[$box yMax] == [$die yMax]} { return north }
  if {[$box yMin] == [$die yMin]} { return south }
  if {[$box xMin] == [$die xMin]} { return west }
  if {[$box xMax] == [$die xMax]} { return east }
  return inside
}

set misplaced {}
set placed 0
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set wanted ""
  foreach {pattern edge} $pin_edges {
    if {[string match $pattern $name]} {
      set wanted $edge
      break
    }
  }
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set edge [edge_of $box]
      incr placed
      if {$edge ne $wanted} {
        lappend misplaced "$name on $edge"
      }
    }
  }
}
check pin_edges [expr {![llength $misplaced]}] \
  "$placed pins, [llength $misplaced] off their edge [lrange $misplaced 0 4]"

if {$level eq "so_cluster" && [llength $macros] == 4} {
  # The attribute stream stands over B1 and B2
  set left  [[[lindex $macros 1] getBBox] xMin]
  set right [[[lindex $macros 2] getBBox] xMax]
  set outside 0
  foreach bterm [$block getBTerms] {
    if {[string match att_* [$bterm getName]]} {
      set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
      if {[$box xMin] < $left || [$box xMax] > $right} {
        incr outside
      }
    }
  }
  check attribute_pins [expr {$outside == 0}] "$outside att_ pins beyond B1 and B2"
}

# =============================================================================
# Scan
# =============================================================================

set plain 0
set scan_flops {}
set scan_enable_net [[$block findBTerm scan_en] getNet]
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[regexp {^DFF} $master]} {
    incr plain
  }
  if {[regexp {^SDFH} $master]} {
    lappend scan_flops $inst
  }
}
check flop_swap [expr {$plain == 0 && [llength $scan_flops] > 0}] \
  "[llength $scan_flops] scan flip-flops, $plain plain flip-flops"

# Scan enable: every SE pin is reached from scan_en through buffers alone
proc buffer_tree_root {net} {
  while {1} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq ""} {
      return $net
    }
    set inst [$driver getInst]
    if {![string match BUF* [[$inst getMaster] getName]]} {
      return ""
    }
    set net [[$inst findITerm A] getNet]
  }
}
set stray 0
foreach inst $scan_flops {
  set net [[$inst findITerm SE] getNet]
  if {$net eq "NULL" || [buffer_tree_root $net] ne $scan_enable_net} {
    incr stray
  }
}
check scan_enable [expr {$stray == 0}] "$stray scan flip-flops with SE not on scan_en"

# Chains, traced back from scan_out[k] through a lock-up latch and each
# flop's SI to scan_in[k]
proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

# Start port, lock-up latches behind the last flop and the level's own scan
# flip-flops from scan_in[k] on, or nothing when scan_out[k] is open
proc trace_chain {block chain} {
  set bterm [$block findBTerm "scan_out\[$chain\]"]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    return {}
  }
  set net [$bterm getNet]
  set flops {}
  set latch 0
  set start ""
  for {set step 0} {$step < 100000} {incr step} {
    set driver [driver_of $net]
    if {$driver eq ""} {
      foreach port [$net getBTerms] {
        if {[$port getIoType] eq "INPUT"} {
          set start [$port getName]
        }
      }
      break
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match SDFH* $master]} {
      lappend flops [$inst getName]
      set pin SI
    } elseif {[string match DLL* $master]} {
      if {![llength $flops]} {
        incr latch
      }
      set pin D
    } elseif {[[$inst getMaster] isBlock]} {
      set pin [string map {scan_out scan_in} [[$driver getMTerm] getName]]
    } elseif {[regexp {^(BUF|INV|HB)} $master]} {
      set pin A
    } else {
      break
    }
    set net [[$inst findITerm $pin] getNet]
    if {$net eq "NULL"} {
      break
    }
  }
  return [list $start $latch [lreverse $flops]]
}

set in_chain 0
set broken {}
set chain_flops {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set traced [trace_chain $block $chain]
  if {![llength $traced]} {
    lappend broken "scan_out\[$chain\] unconnected"
    lappend chain_flops {}
    continue
  }
  lassign $traced start latch flops
  if {$start ne "scan_in\[$chain\]" || $latch != 1} {
    lappend broken "chain $chain from '$start' with $latch lock-up latches"
  }
  incr in_chain [llength $flops]
  lappend chain_flops $flops
}
check scan_chains [expr {![llength $broken] && $in_chain == [llength $scan_flops]}] \
  "$scan_chains chains holding $in_chain of [llength $scan_flops] scan flip-flops [lrange $broken 0 3]"

# A revision made by a patch on a routed top (CHECK_PATCH, that top as
# CHECK_BASE_DATABASE) keeps the base's flip-flops on each chain in the
# base's order, with only the patch's new registers between them.
if {[info exists ::env(CHECK_PATCH)]} {
  set added [split [exec awk {$1 == "cell" && $4 == "register" {print $2}} $::env(CHECK_PATCH)] \n]
  set base_file $::env(CHECK_BASE_DATABASE)
  if {![file readable $base_file]} {
    error "base database $base_file is missing"
  }
  set base_db [odb::dbDatabase_create]
  odb::read_db $base_db $base_file
  set base_block [[$base_db getChip] getBlock]

  set joined [dict create]
  set changed {}
  set lengths {}
  for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set base_flops [lmap name [lindex [trace_chain $base_block $chain] 2] {string map {\\ {}} $name}]
    set flops [lmap name [lindex $chain_flops $chain] {string map {\\ {}} $name}]
    set kept {}
    foreach name $flops {
      if {$name in $added} {
        dict lappend joined $name $chain
      } else {
        lappend kept $name
      }
    }
    if {$kept ne $base_flops} {
      lappend changed $chain
    }
    if {[llength $flops] != [llength $base_flops]} {
      lappend lengths "chain $chain from [llength $base_flops] to [llength $flops] flip-flops"
    }
  }
  set missing [lmap name $added {expr {[dict exists $joined $name] ? [continue] : $name}}]
  odb::dbDatabase_destroy $base_db

  set detail [list "[llength $added] new registers" {*}$lengths]
  if {[llength $changed]} {
    lappend detail "chains $changed not the base's without them"
  } else {
    lappend detail "every chain the base's without them"
  }
  if {[llength $missing]} {
    lappend detail "on no chain [lrange $missing 0 1]"
  }
  check eco_chains [expr {![llength $changed] && ![llength $missing]}] [join $detail {, }]
}

# =============================================================================
# Routing layers
# =============================================================================

set top_level [[$tech findLayer $top_layer] getRoutingLevel]
check routing_setting [expr {$::env(MAX_ROUTING_LAYER) eq $top_layer}] \
  "MAX_ROUTING_LAYER $::env(MAX_ROUTING_LAYER), plan $top_layer"

set high 0
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getRoutingLevel] > $top_level} {
        incr high
      }
    }
  }
}
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[[$box getTechLayer] getRoutingLevel] > $top_level} {
        incr high
      }
    }
  }
}
check layer_use [expr {$high == 0}] "$high supply or pin shapes above $top_layer"

# =============================================================================
# Threshold voltage
# =============================================================================

# SLVT share of the standard cells, with taps, fill and macros left out
set cells 0
set slvt  0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master isFiller] || [$master getType] eq "CORE_WELLTAP"} {
    continue
  }
  incr cells
  if {[string match *_SL [$master getName]]} {
    incr slvt
  }
}
set slvt_share [expr {100.0 * $slvt / max(1, $cells)}]
check slvt_share [expr {$cells > 0 && $slvt_share <= 28.0}] \
  [format "%d of %d standard cells SLVT, %.1f%% against at most 28%%" $slvt $cells $slvt_share]

# =============================================================================
# Verdict
# =============================================================================

set failed 0
foreach result $results {
  lassign $result name passed detail
  puts [format "%-4s %-22s %s" [expr {$passed ? "PASS" : "FAIL"}] $name $detail]
  if {!$passed} {
    incr failed
  }
}
if {$failed} {
  error "$failed floorplan checks failed on $block_file"
}
