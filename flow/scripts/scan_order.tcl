# =============================================================================
# scan_order.tcl : scan chains stitched again by clock leaf
# =============================================================================

# Each chain keeps its members, its ports and its lock-up latch, and a
# partition's pass keeps its place at the head of a top chain.

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

set branch_levels $::env(SCAN_ORDER_BRANCH_LEVELS)
set tolerance     $::env(SCAN_ORDER_TOLERANCE)

# =============================================================================
# Chains as stitched
# =============================================================================

# Scan inputs on a net and the buffers passed on the way
proc scan_loads {net} {
  set found {}
  set buffers {}
  set pending [list $net]
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [$inst getMaster]
      set pin [[$iterm getMTerm] getName]
      if {[string match SDFH* [$master getName]] && $pin eq "SI"} {
        lappend found [list $inst $pin]
      } elseif {[string match DLL* [$master getName]] && $pin eq "D"} {
        lappend found [list $inst $pin]
      } elseif {[$master isBlock] && [string match scan_in* $pin]} {
        lappend found [list $inst $pin]
      } elseif {[regexp {^(BUF|HB)} [$master getName]]} {
        set output [[$inst findITerm Y] getNet]
        if {$output ne "NULL"} {
          lappend buffers $inst
          lappend pending $output
        }
      }
    }
  }
  return [list $found $buffers]
}

# Flop fed from rst_n through buffers
proc fed_from_reset {inst} {
  set net [[$inst findITerm D] getNet]
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getName] eq "rst_n"} {
        return 1
      }
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal] && [string match BUF* [[[$iterm getInst] getMaster] getName]]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      return 0
    }
    set net [[$driver findITerm A] getNet]
  }
  return 0
}

# Each chain as {head_net elements latch}
set chains {}
set scan_buffers {}
for {set chain 0} {$chain < $::env(SCAN_CHAINS)} {incr chain} {
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set head_net ""
  set elements {}
  set latch ""
  while {$latch eq ""} {
    lassign [scan_loads $net] found buffers
    if {[llength $found] != 1} {
      error "scan chain $chain: [llength $found] scan inputs after net [$net getName]"
    }
    lappend scan_buffers {*}$buffers
    lassign [lindex $found 0] inst pin
    if {$head_net eq ""} {
      set head_net [[$inst findITerm $pin] getNet]
    }
    if {[string match DLL* [[$inst getMaster] getName]]} {
      set latch $inst
    } elseif {[[$inst getMaster] isBlock]} {
      set output [string map {scan_in scan_out} $pin]
      lappend elements [list $inst $pin $output]
      set net [[$inst findITerm $output] getNet]
    } else {
      lappend elements [list $inst SI QN]
      set net [[$inst findITerm QN] getNet]
    }
    if {$net eq "NULL"} {
      error "scan chain $chain: open scan output at [$inst getName]"
    }
  }
  lappend chains [list $head_net $elements $latch]
}

# =============================================================================
# Figures of the chains
# =============================================================================

# Centre of an instance
proc element_place {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Scan inputs missing hold at a corner
proc hold_misses {pins corner} {
  set paths [find_timing_paths -path_delay min -corner $corner -to $pins \
    -group_path_count [llength $pins] -endpoint_path_count 1 -slack_max 0]
  set worst 0.0
  foreach path $paths {
    set worst [expr {min($worst, [sta::time_sta_ui [$path slack]])}]
  }
  return [list [llength $paths] $worst]
}

# Hold misses, hop lengths and leaf changes
proc chain_report {chains label} {
  global dbu
  set pins {}
  set length 0.0
  set longest 0.0
  set changes 0
  foreach chain $chains {
    lassign $chain head_net elements latch
    set previous ""
    set previous_leaf ""
    foreach element [concat $elements [list [list $latch D Q]]] {
      lassign $element inst pin
      if {![[$inst getMaster] isBlock]} {
        lappend pins [get_pins [$inst getName]/$pin]
      }
      set leaf [expr {[[$inst getMaster] isBlock] ? "" : [[$inst findITerm CLK] getNet]}]
      set place [element_place $inst]
      if {$previous ne ""} {
        set hop [expr {(abs([lindex $place 0] - [lindex $previous 0])
          + abs([lindex $place 1] - [lindex $previous 1])) / double($dbu)}]
        set length [expr {$length + $hop}]
        set longest [expr {max($longest, $hop)}]
        if {$leaf ne $previous_leaf} {
          incr changes
        }
      }
      set previous $place
      set previous_leaf $leaf
    }
  }
  sta::worst_slack_cmd max
  lassign [hold_misses $pins fast] fast_count fast_worst
  lassign [hold_misses $pins slow] slow_count slow_worst
  puts [format "scan chains %-7s hold misses %4d at FF (worst %6.1f ps), %4d at SS (worst %6.1f ps)" \
    $label $fast_count $fast_worst $slow_count $slow_worst]
  puts [format "scan chains %-7s hops %6.0f um, longest %5.1f um, %5d leaf changes" \
    $label $length $longest $changes]
}

chain_report $chains before

# =============================================================================
# Leaves and branches
# =============================================================================

# Clock arrival at FF of each flop
sta::worst_slack_cmd max
set arrival [dict create]
foreach chain $chains {
  foreach element [lindex $chain 1] {
    set inst [lindex $element 0]
    if {[[$inst getMaster] isBlock]} {
      continue
    }
    set pin [get_pins [$inst getName]/CLK]
    set times [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
    if {![dict exists $times clk fast]} {
      error "no fast clock arrival at [$inst getName]"
    }
    dict set arrival [$inst getName] [sta::time_sta_ui [dict get $times clk fast]]
  }
}

# Tree net branch_levels drivers above a leaf
proc branch_of {leaf} {
  global branch_levels
  set net $leaf
  for {set level 0} {$level < $branch_levels} {incr level} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      break
    }
    set input [$driver findITerm A]
    if {$input eq "NULL"} {
      set input [$driver findITerm CLK]
    }
    if {$input eq "NULL" || [$input getNet] eq "NULL"} {
      break
    }
    set net [$input getNet]
  }
  return [$net getName]
}

# =============================================================================
# New order
# =============================================================================

# Index of the nearest of a list of instances
proc nearest {insts from} {
  set best 0
  set best_distance -1
  set index 0
  foreach inst $insts {
    lassign [element_place $inst] x y
    set distance [expr {abs($x - [lindex $from 0]) + abs($y - [lindex $from 1])}]
    if {$best_distance < 0 || $distance < $best_distance} {
      set best $index
      set best_distance $distance
    }
    incr index
  }
  return $best
}

# Flops of one leaf, nearest first
proc walk_leaf {flops from} {
  set order {}
  while {[llength $flops]} {
    set best [nearest $flops $from]
    set inst [lindex $flops $best]
    lappend order $inst
    set from [element_place $inst]
    set flops [lreplace $flops $best $best]
  }
  return $order
}

# Flops are grouped by leaf and leaves by branch. Branches are taken in the
# order in which the chain as stitched reaches them, so that the chain keeps
# its path from scan_in to scan_out. Inside a branch the leaves go from the
# latest arrival at FF to the earliest, in steps of SCAN_ORDER_TOLERANCE ps,
# and the leaves of one step nearest first. Hops inside a branch share the
# clock path down to its driver, so they lose little to the derates.
set new_chains {}
foreach chain $chains {
  lassign $chain head_net elements latch

  # Partition passes
  set head {}
  foreach element $elements {
    if {![[[lindex $element 0] getMaster] isBlock]} {
      break
    }
    lappend head $element
  }

  # Leaves and branches
  set leaves [dict create]
  set branches [dict create]
  foreach element [lrange $elements [llength $head] end] {
    set inst [lindex $element 0]
    set leaf [[$inst findITerm CLK] getNet]
    set name [$leaf getName]
    if {![dict exists $leaves $name]} {
      dict lappend branches [branch_of $leaf] $name
    }
    dict lappend leaves $name $inst
  }

  # Leaves from late to early
  set order $head
  set from [element_place [lindex $elements 0 0]]
  if {[llength $head]} {
    set from [element_place [lindex $head end 0]]
  }
  dict for {branch names} $branches {
    set steps [dict create]
    foreach name $names {
      set flops [dict get $leaves $name]
      set total 0.0
      foreach inst $flops {
        set total [expr {$total + [dict get $arrival [$inst getName]]}]
      }
      dict lappend steps [expr {int(floor($total / [llength $flops] / $tolerance))}] $name
    }
    foreach step [lsort -integer -decreasing [dict keys $steps]] {
      set pending [dict get $steps $step]
      while {[llength $pending]} {
        set closest [lmap name $pending {
          set flops [dict get $leaves $name]
          lindex $flops [nearest $flops $from]
        }]
        set best [nearest $closest $from]
        set name [lindex $pending $best]
        set pending [lreplace $pending $best $best]
        foreach inst [walk_leaf [dict get $leaves $name] $from] {
          lappend order [list $inst SI QN]
          set from [element_place $inst]
        }
      }
    }
  }

  # A chain must not end on a reset synchroniser's first stage, so such
  # flops lead the last leaf's run
  set leaf [[[lindex $order end 0] findITerm CLK] getNet]
  set first [llength $order]
  while {$first > [llength $head] && [[[lindex $order $first-1 0] findITerm CLK] getNet] eq $leaf} {
    incr first -1
  }
  set leading {}
  set trailing {}
  foreach element [lrange $order $first end] {
    if {[fed_from_reset [lindex $element 0]]} {
      lappend leading $element
    } else {
      lappend trailing $element
    }
  }
  if {![llength $trailing]} {
    error "scan chain [llength $new_chains] would end on a reset synchroniser's first stage"
  }
  set order [concat [lrange $order 0 $first-1] $leading $trailing]

  if {[llength $order] != [llength $elements]} {
    error "scan chain reorder lost elements: [llength $order] of [llength $elements]"
  }
  lappend new_chains [list $head_net $order $latch]
}

# =============================================================================
# Stitch
# =============================================================================

foreach chain_data $new_chains {
  lassign $chain_data net order latch
  foreach element $order {
    lassign $element inst input_pin output_pin
    set iterm [$inst findITerm $input_pin]
    $iterm disconnect
    $iterm connect $net
    set net [[$inst findITerm $output_pin] getNet]
  }
  set iterm [$latch findITerm D]
  $iterm disconnect
  $iterm connect $net

  # Lock-up latch beside the last flop, on its leaf
  set last [lindex $order end 0]
  if {![[$last getMaster] isBlock]} {
    set clock [$latch findITerm CLK]
    $clock disconnect
    $clock connect [[$last findITerm CLK] getNet]
    lassign [$last getLocation] x y
    $latch setLocation $x $y
    $latch setPlacementStatus PLACED
  }
}

# Buffers on the old hops left without a load
set scan_buffers [lsort -unique $scan_buffers]
set removed 0
set found 1
while {$found} {
  set found 0
  set kept {}
  foreach buffer $scan_buffers {
    set output [[$buffer findITerm Y] getNet]
    set loaded [expr {[llength [$output getBTerms]] > 0}]
    foreach iterm [$output getITerms] {
      if {[$iterm isInputSignal]} {
        set loaded 1
      }
    }
    if {$loaded} {
      lappend kept $buffer
      continue
    }
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $output
    incr removed
    set found 1
  }
  set scan_buffers $kept
}

estimate_parasitics -placement
chain_report $new_chains after
puts "scan chains by clock leaf: $removed buffers removed from old hops"
