# =============================================================================
# pins.tcl : ordered pin rows on die edges, clear of straps
# =============================================================================

# Names of the block's ports that match the patterns, pattern by pattern,
# each group in index order.
proc ports_matching {patterns} {
  set block [ord::get_db_block]
  set found {}
  foreach pattern $patterns {
    set group {}
    foreach bterm [$block getBTerms] {
      set name [$bterm getName]
      if {[string match $pattern $name] && $name ni $found} {
        lappend group $name
      }
    }
    if {![llength $group]} {
      error "no port matches $pattern"
    }
    lappend found {*}[lsort -dictionary $group]
  }
  return $found
}

# Places the named pins in order from low to high coordinate along one die
# edge, spread evenly over the tracks between from and to (um). North and
# south pins go on the vertical layer, east and west pins on the horizontal
# one. Tracks under a power strap of that layer, or within its spacing, are
# skipped.
proc place_edge_pins {edge from to names} {
  set block [ord::get_db_block]
  set tech  [[ord::get_db] getTech]
  set dbu   [$block getDbUnitsPerMicron]
  set die   [$block getDieArea]

  if {$edge in {north south}} {
    set layer_name $::env(PIN_LAYER_VERTICAL)
  } else {
    set layer_name $::env(PIN_LAYER_HORIZONTAL)
  }
  set layer [$tech findLayer $layer_name]
  set width [expr {[$layer getWidth] / double($dbu)}]
  set depth [expr {4 * [$layer getPitch] / double($dbu)}]

  # Track positions across the edge
  set grid [$block findTrackGrid $layer]
  if {$edge in {north south}} {
    set tracks [$grid getGridX]
  } else {
    set tracks [$grid getGridY]
  }

  # Power straps of this layer already in the design or planned for it
  set blocked [strap_intervals $layer_name]

  set usable {}
  foreach track $tracks {
    set position [expr {$track / double($dbu)}]
    if {$position < $from || $position > $to} {
      continue
    }
    set free 1
    foreach interval $blocked {
      lassign $interval low high
      if {$position + $width / 2 > $low && $position - $width / 2 < $high} {
        set free 0
        break
      }
    }
    if {$free} {
      lappend usable $position
    }
  }

  set count [llength $names]
  if {$count > [llength $usable]} {
    error "$count pins need more than the [llength $usable] free tracks on the $edge edge from $from to $to um"
  }

  set die_left   [expr {[$die xMin] / double($dbu)}]
  set die_right  [expr {[$die xMax] / double($dbu)}]
  set die_bottom [expr {[$die yMin] / double($dbu)}]
  set die_top    [expr {[$die yMax] / double($dbu)}]

  for {set index 0} {$index < $count} {incr index} {
    set position [lindex $usable [expr {int(($index + 0.5) * [llength $usable] / $count)}]]
    switch $edge {
      north {set location [list $position [expr {$die_top - $depth / 2}]]}
      south {set location [list $position [expr {$die_bottom + $depth / 2}]]}
      east  {set location [list [expr {$die_right - $depth / 2}] $position]}
      west  {set location [list [expr {$die_left + $depth / 2}] $position]}
    }
    if {$edge in {north south}} {
      set size [list $width $depth]
    } else {
      set size [list $depth $width]
    }
    place_pin -pin_name [lindex $names $index] -layer $layer_name \
      -location $location -pin_size $size -placed_status
  }
}

# Keep-out intervals (um) across the straps that the power grid puts on a
# layer, from the grid settings of the level. Each strap pair is a VDD and a
# VSS strap with the strap spacing between them, plus that spacing outside.
# The offset counts from the core edge to the first strap's centre line.
proc strap_intervals {layer_name} {
  set intervals {}
  foreach strap $::env(PDN_STRAPS) {
    lassign $strap layer width spacing pitch offset
    if {$layer ne $layer_name} {
      continue
    }
    set block [ord::get_db_block]
    set dbu   [$block getDbUnitsPerMicron]
    set core  [$block getCoreArea]
    set die   [$block getDieArea]
    if {[[[[ord::get_db] getTech] findLayer $layer] getDirection] eq "VERTICAL"} {
      set start [expr {[$core xMin] / double($dbu)}]
      set end   [expr {[$die xMax] / double($dbu)}]
    } else {
      set start [expr {[$core yMin] / double($dbu)}]
      set end   [expr {[$die yMax] / double($dbu)}]
    }
    for {set x [expr {$start + $offset - $width / 2}]} {$x < $end} {set x [expr {$x + $pitch}]} {
      lappend intervals [list [expr {$x - $spacing}] [expr {$x + 2 * $width + 2 * $spacing}]]
    }
  }
  return $intervals
}

# Places the named pins on a north or south die edge, each on the free track
# nearest to the pin of the hardened block that it connects to, so that the
# wire between them runs straight across the gap. Pins keep their order.
proc place_pins_over_block {edge inst names} {
  set block [ord::get_db_block]
  set tech  [[ord::get_db] getTech]
  set dbu   [$block getDbUnitsPerMicron]
  set die   [$block getDieArea]
  set layer_name $::env(PIN_LAYER_VERTICAL)
  set layer [$tech findLayer $layer_name]
  set width [expr {[$layer getWidth] / double($dbu)}]
  set depth [expr {4 * [$layer getPitch] / double($dbu)}]

  # Free tracks
  set blocked [strap_intervals $layer_name]
  set usable {}
  foreach track [[$block findTrackGrid $layer] getGridX] {
    set position [expr {$track / double($dbu)}]
    set free 1
    foreach interval $blocked {
      lassign $interval low high
      if {$position + $width / 2 > $low && $position - $width / 2 < $high} {
        set free 0
        break
      }
    }
    if {$free} {
      lappend usable $position
    }
  }

  # Targets: the block pin on each port's net
  set targets {}
  foreach name $names {
    set net [[$block findBTerm $name] getNet]
    set target ""
    foreach iterm [$net getITerms] {
      if {[$iterm getInst] eq $inst} {
        set box [$iterm getBBox]
        set target [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
      }
    }
    if {$target eq ""} {
      error "port $name does not reach [$inst getName]"
    }
    lappend targets [list $name $target]
  }

  # Nearest free track at or beyond the last one taken
  set next 0
  set y [expr {$edge eq "north" ? [$die yMax] / double($dbu) - $depth / 2 : [$die yMin] / double($dbu) + $depth / 2}]
  foreach pair [lsort -real -index 1 $targets] {
    lassign $pair name target
    while {$next < [llength $usable] - 1 &&
           abs([lindex $usable [expr {$next + 1}]] - $target) <= abs([lindex $usable $next] - $target)} {
      incr next
    }
    if {$next >= [llength $usable]} {
      error "no free track left on the $edge edge for $name"
    }
    place_pin -pin_name $name -layer $layer_name \
      -location [list [lindex $usable $next] $y] -pin_size [list $width $depth] -placed_status
    incr next
  }
}
