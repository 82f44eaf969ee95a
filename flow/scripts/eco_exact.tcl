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
# read.
proc insert_cell {loads master_name inst_name x y} {
  set block [ord::get_db_block]
  set net [[lindex $loads 0] getNet]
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
      if {[footprint $larger] ne [footprint $name] && [flavour_of $larger] eq $flavour} {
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
# Useful skew
# =============================================================================

# With ECO_SKEW_REACH (um), a register that still misses setup after the
# swaps moves to a later leaf of its own tree within that reach, and
# otherwise the register that launches its worst path moves to an earlier
# one. A leaf's shift is the mean arrival of its flip-flops against the
# register's own, at each corner. It may not exceed the worst setup slack
# of the paths that the move shortens, less ECO_SKEW_MARGIN, nor take the
# register's own hold paths under ECO_HOLD_MARGIN at either corner. Port
# registers stay on their leaves, because sign-off holds them near the mean
# arrival.
#
# The moved pin keeps no extracted wire until the round's route, so its
# leaf's driver is timed at the load that the extraction saw. Each move is
# therefore judged on the timer and undone when it leaves the worst setup or
# hold slack worse, and a leaf takes at most two new sinks in a round.
set skew_reach  [eco_setting ECO_SKEW_REACH 0]
set skew_margin [eco_setting ECO_SKEW_MARGIN 5]
set skew_moves  {}

proc path_slack {args} {
  set ends [find_timing_paths {*}$args]
  if {![llength $ends]} {
    return 1e6
  }
  return [sta::time_sta_ui [[lindex $ends 0] slack]]
}

proc worst_slacks {} {
  return [list [path_slack -path_delay max -corner slow] \
    [path_slack -path_delay min -corner fast] [path_slack -path_delay min -corner slow]]
}

# Slacks that a move of a register's clock changes: setup of the paths it
# launches and receives, and hold of the same, at FF and SS
proc register_slacks {inst} {
  return [dict create \
    setup_from [path_slack -from $inst -path_delay max -corner slow] \
    setup_to   [path_slack -to $inst -path_delay max -corner slow] \
    hold_from  [list [path_slack -from $inst -path_delay min -corner fast] \
                     [path_slack -from $inst -path_delay min -corner slow]] \
    hold_to    [list [path_slack -to $inst -path_delay min -corner fast] \
                     [path_slack -to $inst -path_delay min -corner slow]]]
}

if {$skew_reach > 0} {
  sta::delays_invalid
  sta::worst_slack_cmd max
  sta::worst_slack_cmd min

  # Flip-flops and leaves
  set flop_pin [dict create]
  set leaf_pins [dict create]
  foreach pin [sta::all_registers -clock_pins -edge_triggered] {
    set iterm [sta::sta_to_db_pin $pin]
    if {[[[$iterm getInst] getMaster] isBlock]} {
      continue
    }
    dict set flop_pin [get_full_name [$pin instance]] $pin
    dict lappend leaf_pins [[$iterm getNet] getName] $pin
  }

  # Port registers, with the reset among the ports
  set port_registers [dict create]
  set clock_sources {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      lappend clock_sources [get_full_name $source]
    }
  }
  set port_inputs {}
  foreach port [all_inputs] {
    set name [get_full_name $port]
    if {$name ni $clock_sources && ![regexp {^scan_} $name]} {
      lappend port_inputs $port
    }
  }
  set port_outputs {}
  foreach port [all_outputs] {
    if {![regexp {^scan_} [get_full_name $port]]} {
      lappend port_outputs $port
    }
  }
  foreach cell [concat [get_fanout -from $port_inputs -endpoints_only -only_cells] \
                  [get_fanin -to $port_outputs -startpoints_only -only_cells]] {
    dict set port_registers [get_full_name $cell] 1
  }

  # Each leaf: tree, mean arrival by corner and pin places
  set skew_arrival [dict create]
  set skew_leaves [dict create]
  dict for {name pins} $leaf_pins {
    set net [$block findNet $name]
    set sums [dict create slow 0.0 fast 0.0]
    set timed 0
    foreach pin $pins {
      set times [clock_pin_arrival $pin]
      if {![dict exists $times slow] || ![dict exists $times fast]} {
        continue
      }
      dict set skew_arrival $pin $times
      foreach corner {slow fast} {
        dict set sums $corner [expr {[dict get $sums $corner] + [dict get $times $corner]}]
      }
      incr timed
    }
    if {!$timed} {
      continue
    }
    set mean [dict map {corner sum} $sums {expr {$sum / $timed}}]
    set places {}
    foreach iterm [$net getITerms] {
      lassign [$iterm getAvgXY] found x y
      if {$found} {
        lappend places [list $x $y]
      }
    }
    dict set skew_leaves $name [dict create root [tree_root $net] mean $mean places $places \
      flops [llength $pins] added 0]
  }

  # Leaves for a register, shifted by direction (1 later, -1 earlier) by at
  # most the room at SS and within the hold room at each corner, those whose
  # shift comes nearest the need first, and then the nearest
  proc skew_leaves_for {pin direction need room hold_room} {
    global skew_leaves skew_arrival skew_reach dbu
    set iterm [sta::sta_to_db_pin $pin]
    set own [[$iterm getNet] getName]
    set root [dict get $skew_leaves $own root]
    lassign [$iterm getAvgXY] found x y
    set leaves {}
    dict for {name data} $skew_leaves {
      if {$name eq $own || [dict get $data root] ne $root || [dict get $data added] >= 2} {
        continue
      }
      set shift_slow [expr {$direction * ([dict get $data mean slow] - [dict get $skew_arrival $pin slow])}]
      set shift_fast [expr {$direction * ([dict get $data mean fast] - [dict get $skew_arrival $pin fast])}]
      if {$shift_slow < 1.0 || $shift_slow > $room
          || max($shift_fast, 0.0) > [lindex $hold_room 0] || $shift_slow > [lindex $hold_room 1]} {
        continue
      }
      set distance [tcl::mathfunc::min {*}[lmap place [dict get $data places] {
        expr {abs([lindex $place 0] - $x) + abs([lindex $place 1] - $y)}
      }]]
      if {$distance > $skew_reach * $dbu} {
        continue
      }
      set gain [expr {round(min($shift_slow, $need))}]
      lappend leaves [list $gain $distance $name $shift_slow $shift_fast]
    }
    return [lsort -integer -decreasing -index 0 [lsort -real -index 1 $leaves]]
  }

  set endpoints {}
  foreach end [find_timing_paths -path_delay max -corner slow -group_path_count 1000 \
                 -endpoint_path_count 1 -slack_max $setup_margin] {
    if {![[$end pin] is_top_level_port]} {
      lappend endpoints [get_full_name [$end pin]]
    }
  }
  set skew_moved [dict create]
  foreach name $endpoints {
    set pin [get_pins $name]
    foreach side {capture launch} {
      set slack [setup_slack $pin]
      if {$slack >= $setup_margin} {
        break
      }
      if {$side eq "capture"} {
        set inst [$pin instance]
        set direction 1
      } else {
        set start [get_property [lindex [find_timing_paths -to $pin -path_delay max -corner slow] 0] startpoint]
        if {[$start is_top_level_port]} {
          break
        }
        set inst [$start instance]
        set direction -1
      }
      set register [get_full_name $inst]
      if {![dict exists $flop_pin $register] || [dict exists $port_registers $register]
          || [dict exists $skew_moved $register]} {
        continue
      }
      set clock_pin [dict get $flop_pin $register]
      set iterm [sta::sta_to_db_pin $clock_pin]
      set own [[$iterm getNet] getName]
      if {![dict exists $skew_arrival $clock_pin] || [dict get $skew_leaves $own flops] < 2} {
        continue
      }

      # A later capture takes from the paths that the register launches and
      # from its own hold paths in, an earlier launch from the paths that it
      # receives and its hold paths out.
      if {$direction > 0} {
        set gained_side setup_to
        set taken_side setup_from
        set hold_side hold_to
      } else {
        set gained_side setup_from
        set taken_side setup_to
        set hold_side hold_from
      }
      set before [register_slacks $inst]
      set room [expr {[dict get $before $taken_side] - $skew_margin}]
      set hold_room [lmap value [dict get $before $hold_side] {expr {$value - $hold_margin}}]
      set candidates [skew_leaves_for $clock_pin $direction [expr {$setup_margin - $slack}] $room $hold_room]
      if {![llength $candidates]} {
        continue
      }

      # The shared clock path, and with it the pessimism removed, changes
      # with the leaf, so up to four leaves are tried on the timer and the
      # best that keeps every bound is taken. A launching register is judged
      # by all the paths it launches, since an endpoint can miss from
      # several.
      lassign [worst_slacks] setup_worst hold_fast_worst hold_slow_worst
      set gained_before [dict get $before $gained_side]
      set best ""
      foreach candidate [lrange $candidates 0 3] {
        lassign $candidate gain distance target shift_slow shift_fast
        $iterm disconnect
        $iterm connect [$block findNet $target]
        set after [register_slacks $inst]
        set gained [dict get $after $gained_side]
        set reason ""
        if {$gained <= $gained_before + 0.5 || ($best ne "" && $gained <= [lindex $best 0])} {
          set reason [format "%s %.1f ps" [string map {_ " "} $gained_side] $gained]
        } else {
          set taken [dict get $after $taken_side]
          set hold_now [dict get $after $hold_side]
          if {$taken < $skew_margin || [tcl::mathfunc::min {*}$hold_now] < $hold_margin} {
            set reason [format "other side %.1f ps, hold %.1f / %.1f ps" $taken {*}$hold_now]
          } else {
            lassign [worst_slacks] setup_now hold_fast_now hold_slow_now
            if {$setup_now < $setup_worst - 0.05 || $hold_fast_now < $hold_fast_worst - 0.05
                || $hold_slow_now < $hold_slow_worst - 0.05} {
              set reason [format "worst %.1f / %.1f / %.1f ps" $setup_now $hold_fast_now $hold_slow_now]
            }
          }
        }
        $iterm disconnect
        $iterm connect [$block findNet $own]
        if {$reason ne ""} {
          puts [format "skew: %s not to %s (%+.1f ps): %s" $register $target \
            [expr {$direction * $shift_slow}] $reason]
          continue
        }
        set best [list $gained $target $distance $shift_slow $shift_fast $taken $hold_now]
      }
      if {$best eq ""} {
        continue
      }

      lassign $best gained target distance shift_slow shift_fast taken hold_now
      $iterm disconnect
      $iterm connect [$block findNet $target]
      set new_slack [setup_slack $pin]
      dict set skew_moved $register 1
      dict set skew_leaves $target added [expr {[dict get $skew_leaves $target added] + 1}]
      dict set skew_leaves $own flops [expr {[dict get $skew_leaves $own flops] - 1}]
      lappend skew_moves [list $register $own $target]
      edit [format "skew: %s %s from %s to %s (%.1f um), %+.1f ps at SS, %+.1f ps at FF: %s %.1f to %.1f ps, %s %.1f to %.1f ps, other side %.1f to %.1f ps, hold %.1f / %.1f ps" \
        $side $register $own $target [expr {$distance / $dbu}] [expr {$direction * $shift_slow}] \
        [expr {$direction * $shift_fast}] $name $slack $new_slack [string map {_ " "} $gained_side] \
        $gained_before $gained [dict get $before $taken_side] $taken {*}$hold_now]
    }
  }
  puts "useful skew: [llength $skew_moves] registers moved"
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
