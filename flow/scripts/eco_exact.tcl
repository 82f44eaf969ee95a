# =============================================================================
# eco_exact.tcl : slew, setup and hold edits on extracted parasitics
# =============================================================================

# Sourced by eco.tcl in place of the repair tools. The caller has read the
# routed database and its extracted parasitics at both corners, and sets
# setup_margin and hold_margin (ps).

set slew_margin    [eco_setting ECO_SLEW_MARGIN 5]
set reroute_margin [eco_setting ECO_SLEW_REROUTE_MARGIN 20]
set hold_cells     [eco_setting ECO_HOLD_CELLS {HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R}]
set flavours       {R L SL}

# ECO_FROZEN_CELLS names a file of cells, one a line, that keep their size:
# they may take another threshold flavour, which keeps the footprint, but
# no larger cell, which legalisation would move. The ECO revision lists the
# cells of the routed base top there, since its [frozen] placement allows
# no such cell to move; the patch's cells and the cells that a round adds
# may take any size.
set ::eco_frozen [dict create]
set frozen_file [eco_setting ECO_FROZEN_CELLS ""]
if {$frozen_file ne ""} {
  set handle [open $frozen_file]
  foreach name [split [read -nonewline $handle] "\n"] {
    dict set ::eco_frozen $name 1
  }
  close $handle
  puts "cells that keep their size: [dict size $::eco_frozen]"
}

proc keeps_size {inst} {
  return [dict exists $::eco_frozen [$inst getName]]
}

proc dont_use {name} {
  foreach pattern $::env(FLOW_DONT_USE) {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  return 0
}

proc flavour_of {name} {
  if {[regexp {_ASAP7_75t_(R|L|SL)$} $name -> flavour]} {
    return $flavour
  }
  return ""
}

# Masters of the same function as a cell, in order of preference: the same
# footprint in faster flavours first, then each larger size from its own
# flavour up to the fastest
proc larger_masters {name} {
  global flavours
  if {![regexp {^([A-Z0-9]+)x(\d+)(f?)_ASAP7_75t_(R|L|SL)$} $name -> family size fast flavour]} {
    return {}
  }
  set rank [lsearch $flavours $flavour]
  set sizes {}
  foreach library [[ord::get_db] getLibs] {
    foreach master [$library getMasters] {
      if {[regexp "^${family}x(\\d+)(f?)_ASAP7_75t_$flavour\$" [$master getName] -> other other_fast]} {
        if {$other > $size || ($other == $size && $other_fast ne "" && $fast eq "")} {
          lappend sizes [list $other $other_fast]
        }
      }
    }
  }
  set found {}
  foreach candidate [concat [list [list $size $fast]] [lsort -unique -index 0 -integer [lsort -index 1 $sizes]]] {
    lassign $candidate other other_fast
    foreach faster [lrange $flavours $rank end] {
      set master_name ${family}x${other}${other_fast}_ASAP7_75t_$faster
      if {$master_name eq $name || [dont_use $master_name]} {
        continue
      }
      set master [[ord::get_db] findMaster $master_name]
      if {$master ne "NULL" && $master_name ni $found} {
        lappend found $master_name
      }
    }
  }
  return $found
}

proc footprint {name} {
  regsub {_ASAP7_75t_(R|L|SL)$} $name {} footprint
  return $footprint
}

proc swap {inst master_name} {
  $inst swapMaster [[ord::get_db] findMaster $master_name]
}

# Worst slew over a net's pins at every loaded corner (ps)
proc net_slew {net} {
  set worst 0.0
  foreach pin [get_pins -quiet -of_objects $net] {
    set slew [get_property $pin slew_max]
    if {$slew > $worst} {
      set worst $slew
    }
  }
  return $worst
}

# Pins whose slew at any loaded corner exceeds a bound (ps)
proc slew_violators {bound} {
  set pins {}
  foreach pin [get_pins -hierarchical *] {
    set slew [get_property $pin slew_max]
    if {$slew ne "" && $slew > $bound} {
      lappend pins $pin
    }
  }
  return $pins
}

proc setup_slack {pin} {
  set ends [find_timing_paths -to $pin -path_delay max -corner slow]
  if {![llength $ends]} {
    return 1e6
  }
  return [sta::time_sta_ui [[lindex $ends 0] slack]]
}

proc hold_slack {pin} {
  set ends [find_timing_paths -to $pin -path_delay min -corner fast]
  if {![llength $ends]} {
    return 1e6
  }
  return [sta::time_sta_ui [[lindex $ends 0] slack]]
}

# A cell between a net and some of its loads, made in the database: the
# resizer's insert_buffer stops with EST-0104 once extracted parasitics are
# read. A name that an earlier round or stage has taken gets a suffix.
proc insert_cell {loads master_name inst_name x y} {
  set block [ord::get_db_block]
  set net [[lindex $loads 0] getNet]
  set base_name $inst_name
  set index 0
  while {[$block findInst $inst_name] ne "NULL" || [$block findNet ${inst_name}_net] ne "NULL"} {
    incr index
    set inst_name ${base_name}_$index
  }
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master_name] $inst_name]
  set output [odb::dbNet_create $block ${inst_name}_net]
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $output
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      $iterm connect $net
    } elseif {[$iterm isOutputSignal]} {
      $iterm connect $output
    }
  }
  $inst setLocation [expr {round($x)}] [expr {round($y)}]
  $inst setPlacementStatus PLACED
  return $inst
}

proc edit {text} {
  lappend ::edits $text
  puts $text
}

# Worst hold slack of the paths through a cell's outputs (ps)
proc hold_through {inst} {
  set worst 1e6
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      set slack [get_property [get_pins [$iterm getName]] slack_min]
      if {$slack ne "" && $slack < $worst} {
        set worst $slack
      }
    }
  }
  return $worst
}

set edits {}

# =============================================================================
# Slew
# =============================================================================

# Nets with a pin within ECO_SLEW_MARGIN percent of the limit are taken,
# since a new wire beside them moves their coupling by about 2%. A driver
# swapped to a faster flavour keeps its wires and must bring every pin of
# its net under that margin. A larger size of its family gets a new route,
# so it must reach ECO_SLEW_REROUTE_MARGIN: the new routes of 14 resized
# drivers read from 55% lower to 23% higher slew than the old wires did.
# Neither may take a path through the driver under ECO_HOLD_MARGIN for
# hold, or further where it was under already. Only where nothing serves is
# a buffer added, at the middle of the wire to the farthest loads.
set slew_limit [sta::max_slew_check_limit]
set kept_target [expr {$slew_limit * (1.0 - $slew_margin / 100.0)}]
set reroute_target [expr {$slew_limit * (1.0 - $reroute_margin / 100.0)}]
set unserved {}
set drivers {}
foreach pin [slew_violators $kept_target] {
  set net [get_nets -of_objects $pin]
  set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
  if {$driver eq "" || [get_full_name $driver] in $drivers} {
    continue
  }
  lappend drivers [get_full_name $driver]
  set inst [sta::sta_to_db_inst [$driver instance]]
  set original [[$inst getMaster] getName]
  set before [net_slew $net]
  set chosen ""
  set hold_floor [expr {min([hold_through $inst], $hold_margin)}]
  foreach master_name [larger_masters $original] {
    if {[footprint $master_name] eq [footprint $original]} {
      set target $kept_target
    } elseif {[keeps_size $inst]} {
      continue
    } else {
      set target $reroute_target
    }
    swap $inst $master_name
    if {[net_slew $net] <= $target && [hold_through $inst] >= $hold_floor} {
      set chosen $master_name
      break
    }
  }
  if {$chosen eq ""} {
    swap $inst $original
    lappend unserved [list $inst $net]
    continue
  }
  edit [format "slew: %s %s to %s, %.1f to %.1f ps" \
    [$inst getName] $original $chosen $before [net_slew $net]]
}

foreach item $unserved {
  lassign $item inst net
  set db_net [sta::sta_to_db_net $net]
  set driver NULL
  set loads {}
  foreach iterm [$db_net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    } else {
      lappend loads $iterm
    }
  }
  lassign [$driver getAvgXY] found driver_x driver_y
  set far {}
  set reach 0
  foreach iterm $loads {
    lassign [$iterm getAvgXY] found x y
    set distance [expr {abs($x - $driver_x) + abs($y - $driver_y)}]
    lappend far [list $iterm $distance $x $y]
    set reach [expr {max($reach, $distance)}]
  }
  set pins {}
  set sum_x 0.0
  set sum_y 0.0
  foreach load $far {
    lassign $load iterm distance x y
    if {$distance >= $reach / 2} {
      lappend pins $iterm
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
    }
  }
  set x [expr {($driver_x + $sum_x / [llength $pins]) / 2.0}]
  set y [expr {($driver_y + $sum_y / [llength $pins]) / 2.0}]
  set master_name [[$inst getMaster] getName]
  if {![string match BUF* $master_name]} {
    set master_name [eco_setting ECO_SLEW_BUFFER BUFx4f_ASAP7_75t_L]
  }
  set before [net_slew $net]
  set name eco_slew_buffer_[llength $edits]
  insert_cell $pins $master_name $name $x $y
  edit [format "slew: %s added on %s at (%.1f, %.1f) um for %d of %d loads, no size of %s served (%.1f ps)" \
    $name [$db_net getName] [expr {$x / $dbu}] [expr {$y / $dbu}] [llength $pins] [llength $loads] \
    [[$inst getMaster] getName] $before]
}

# =============================================================================
# Setup
# =============================================================================

# On each endpoint under ECO_SETUP_MARGIN, the cell of its worst path whose
# change gains the most is changed, until the endpoint reaches the margin.
# Swaps to the fastest flavour, which keep the wires, come first, and a cell
# is upsized by one step only once no swap gains. A change that takes any
# path through the cell under ECO_HOLD_MARGIN for hold is not made, and the
# clock tree is left as it is.
proc path_cells {pin} {
  set ends [find_timing_paths -to $pin -path_delay max -corner slow]
  set found {}
  foreach path_pin [[[lindex $ends 0] path] pins] {
    if {[get_property $path_pin direction] ne "output" || [$path_pin is_top_level_port]
        || [sta::is_clock $path_pin]} {
      continue
    }
    set inst [sta::sta_to_db_inst [$path_pin instance]]
    if {![[$inst getMaster] isBlock] && $inst ni $found} {
      lappend found $inst
    }
  }
  return $found
}

proc setup_changes {pin} {
  set fastest [lindex $::flavours end]
  set swaps {}
  set sizes {}
  foreach inst [path_cells $pin] {
    set name [[$inst getMaster] getName]
    set flavour [flavour_of $name]
    if {$flavour eq ""} {
      continue
    }
    set faster [footprint $name]_ASAP7_75t_$fastest
    if {$flavour ne $fastest && [[ord::get_db] findMaster $faster] ne "NULL" && ![dont_use $faster]} {
      lappend swaps [list $inst $name $faster]
    }
    foreach larger [larger_masters $name] {
      if {[footprint $larger] ne [footprint $name] && [flavour_of $larger] eq $flavour
          && ![keeps_size $inst]} {
        lappend sizes [list $inst $name $larger]
        break
      }
    }
  }
  return [list $swaps $sizes]
}

set endpoints {}
foreach end [find_timing_paths -path_delay max -corner slow -group_path_count 1000 \
               -endpoint_path_count 1 -slack_max $setup_margin] {
  lappend endpoints [get_full_name [$end pin]]
}
# An endpoint can be an output port, whose path cells are changed the same
# way.
foreach name $endpoints {
  set pin [get_pins -quiet $name]
  if {![llength $pin]} {
    set pin [get_ports $name]
  }
  set start [setup_slack $pin]
  set changes {}
  while {[set slack [setup_slack $pin]] < $setup_margin} {
    set best ""
    foreach candidates [setup_changes $pin] {
      foreach candidate $candidates {
        lassign $candidate inst original master_name
        swap $inst $master_name
        set gained [setup_slack $pin]
        set hold [hold_through $inst]
        swap $inst $original
        if {$hold >= $hold_margin && $gained > $slack + 0.1
            && ($best eq "" || $gained > [lindex $best 0])} {
          set best [list $gained $inst $original $master_name]
        }
      }
      if {$best ne ""} {
        break
      }
    }
    if {$best eq ""} {
      break
    }
    lassign $best gained inst original master_name
    swap $inst $master_name
    lappend changes "[$inst getName] $original to $master_name"
  }
  if {[llength $changes]} {
    edit [format "setup: %s %.1f to %.1f ps: %s" $name $start [setup_slack $pin] [join $changes ", "]]
  }
}

# =============================================================================
# Hold
# =============================================================================

# Each endpoint that misses hold at the fast corner on a path from a
# register gets one delay cell ahead of its pin, the first of
# ECO_HOLD_CELLS that takes it to ECO_HOLD_MARGIN. Paths from ports are left
# out: in a session with both corners, the port delays count from a
# reference pin that is exact at the slow corner only.
set endpoints {}
foreach end [find_timing_paths -path_delay min -corner fast -group_path_count 1000 \
               -endpoint_path_count 1 -slack_max 0] {
  if {[[get_property $end startpoint] is_top_level_port]} {
    continue
  }
  lappend endpoints [get_full_name [$end pin]]
}
foreach name $endpoints {
  set pin [get_pins $name]
  set before [hold_slack $pin]
  set iterm [sta::sta_to_db_pin $pin]
  lassign [$iterm getAvgXY] found x y
  set cell eco_hold_cell_[llength $edits]
  set inst ""
  foreach master_name $hold_cells {
    if {$inst eq ""} {
      set inst [insert_cell [list $iterm] $master_name $cell $x $y]
    } else {
      swap $inst $master_name
    }
    if {[hold_slack $pin] >= $hold_margin} {
      break
    }
  }
  edit [format "hold: %s %.1f to %.1f ps at FF (setup %.1f ps at SS), %s" \
    $name $before [hold_slack $pin] [setup_slack $pin] [[$inst getMaster] getName]]
}
set hold_buffers [llength $endpoints]

# The trial swaps leave the timer's worst slack stale (-1,184.3 ps on a
# layout at +4.9 ps in run cluster-24), so every delay is found again.
sta::delays_invalid
