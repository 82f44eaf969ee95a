# =============================================================================
# trim.tcl : threshold swaps on the repaired layout, with every wire kept
# =============================================================================

# Sourced by final.tcl ahead of the fill where the level sets FINAL_TRIM.
# The caller has read the repair stage's database. A swap between the R, L
# and SL flavours of one cell keeps its footprint and pins, so the routed
# wires and the repair stage's extraction stay valid, and no route is run.
#
# The top's repair rounds route every net again, which moves slack by a few
# picoseconds on paths that no round touched: after run top-35's second
# round `signoff` read -4.3 ps of setup at SS on 8 endpoints and -7.5 ps of
# hold at FF on one path from a port. Each endpoint under the setup margin
# at SS takes a faster flavour of one cell of its worst path at a time, the
# swap that gains most first; each endpoint under the hold margin at FF,
# paths from ports included, takes a slower flavour the same way. A swap
# that takes any path through the cell under the other margin, or further
# under it than it was, is not made. A path's launching flip-flop is among
# its cells, since its flavour sets its clock-to-output: on run top-35 the
# one endpoint left after the swaps had every combinational cell in SL
# already. Clock cells, latches and clock gates are left as they are.
#
# Both corners are loaded, so a port's input delay counts from its reference
# pin's latency at the slow corner, about 5 ps more at FF than sign-off
# takes (run top-35, cmd_data[62]). The hold margin allows for that.

set trim_setup_margin 5.0
set trim_hold_margin  10.0
if {[info exists ::env(FINAL_TRIM_SETUP_MARGIN)]} {
  set trim_setup_margin $::env(FINAL_TRIM_SETUP_MARGIN)
}
if {[info exists ::env(FINAL_TRIM_HOLD_MARGIN)]} {
  set trim_hold_margin $::env(FINAL_TRIM_HOLD_MARGIN)
}

foreach corner {slow fast} {
  read_parasitics -corner $corner $build/9_eco.spef
}

# Flavours from slowest to fastest
set trim_flavours {R L SL}

proc trim_flavour {name} {
  if {[regexp {^(.*)_ASAP7_75t_(R|L|SL)$} $name -> base flavour]} {
    return [list $base $flavour]
  }
  return {}
}

proc trim_usable {name} {
  foreach pattern $::env(FLOW_DONT_USE) {
    if {[string match $pattern $name]} {
      return 0
    }
  }
  return [expr {[[ord::get_db] findMaster $name] ne "NULL"}]
}

# Other flavours of a cell's master, toward the faster (up 1) or the slower
# (up 0) end
proc trim_masters {name up} {
  global trim_flavours
  set parts [trim_flavour $name]
  if {![llength $parts]} {
    return {}
  }
  lassign $parts base flavour
  set rank [lsearch $trim_flavours $flavour]
  if {$up} {
    set others [lrange $trim_flavours [expr {$rank + 1}] end]
  } else {
    set others [lreverse [lrange $trim_flavours 0 [expr {$rank - 1}]]]
  }
  set found {}
  foreach other $others {
    set master_name ${base}_ASAP7_75t_$other
    if {[trim_usable $master_name]} {
      lappend found $master_name
    }
  }
  return $found
}

# Worst slack (ps) at an endpoint: max at the slow corner, min at the fast
proc trim_slack {pin kind} {
  if {$kind eq "max"} {
    set ends [find_timing_paths -to $pin -path_delay max -corner slow]
  } else {
    set ends [find_timing_paths -to $pin -path_delay min -corner fast]
  }
  if {![llength $ends]} {
    return 1e6
  }
  return [sta::time_sta_ui [[lindex $ends 0] slack]]
}

# Worst slack (ps) of the paths through a cell's outputs
proc trim_through {inst kind} {
  set worst 1e6
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      set slack [get_property [get_pins [$iterm getName]] slack_$kind]
      if {$slack ne "" && $slack < $worst} {
        set worst $slack
      }
    }
  }
  return $worst
}

# Cells of an endpoint's worst path: its combinational cells and its
# launching flip-flop
proc trim_path_cells {pin kind} {
  if {$kind eq "max"} {
    set ends [find_timing_paths -to $pin -path_delay max -corner slow]
  } else {
    set ends [find_timing_paths -to $pin -path_delay min -corner fast]
  }
  set found {}
  if {![llength $ends]} {
    return $found
  }
  foreach path_pin [[[lindex $ends 0] path] pins] {
    if {[get_property $path_pin direction] ne "output" || [$path_pin is_top_level_port]
        || [sta::is_clock $path_pin]} {
      continue
    }
    set inst [sta::sta_to_db_inst [$path_pin instance]]
    set master [$inst getMaster]
    set flop [regexp {^S?DF} [$master getName]]
    if {[$master isBlock] || ([$master isSequential] && !$flop) || $inst in $found
        || [regexp {^(DHL|DLL|ICG)} [$master getName]]} {
      continue
    }
    lappend found $inst
  }
  return $found
}

# Endpoints under a margin: setup at the slow corner (kind max) or hold at
# the fast one (kind min)
proc trim_endpoints {kind margin} {
  set corner [expr {$kind eq "max" ? "slow" : "fast"}]
  set names {}
  foreach end [find_timing_paths -path_delay $kind -corner $corner -group_path_count 1000 \
                 -endpoint_path_count 1 -slack_max $margin] {
    lappend names [get_full_name [$end pin]]
  }
  return $names
}

# Swaps on one endpoint until it reaches its margin or no swap gains
proc trim_endpoint {name kind margin other_margin} {
  set other [expr {$kind eq "max" ? "min" : "max"}]
  set up [expr {$kind eq "max"}]
  set pin [get_pins -quiet $name]
  if {![llength $pin]} {
    set pin [get_ports $name]
  }
  set start [trim_slack $pin $kind]
  set swaps {}
  while {[set slack [trim_slack $pin $kind]] < $margin && [llength $swaps] < 12} {
    set best ""
    foreach inst [trim_path_cells $pin $kind] {
      set original [[$inst getMaster] getName]
      set floor [expr {min([trim_through $inst $other], $other_margin)}]
      foreach master_name [trim_masters $original $up] {
        $inst swapMaster [[ord::get_db] findMaster $master_name]
        set gained [trim_slack $pin $kind]
        set kept [trim_through $inst $other]
        $inst swapMaster [[ord::get_db] findMaster $original]
        if {$kept >= $floor && $gained > $slack + 0.1
            && ($best eq "" || $gained > [lindex $best 0])} {
          set best [list $gained $inst $original $master_name]
        }
      }
    }
    if {$best eq ""} {
      break
    }
    lassign $best gained inst original master_name
    $inst swapMaster [[ord::get_db] findMaster $master_name]
    lappend swaps "[$inst getName] $original to $master_name"
  }
  set end [trim_slack $pin $kind]
  puts [format "trim %s: %s %.1f to %.1f ps: %s" \
    [expr {$kind eq "max" ? "setup" : "hold"}] $name $start $end [join $swaps ", "]]
  return [list [llength $swaps] $end]
}

set trim_swaps 0
set trim_left 0
foreach {kind margin other_margin} [list max $trim_setup_margin $trim_hold_margin \
                                          min $trim_hold_margin $trim_setup_margin] {
  foreach name [trim_endpoints $kind $margin] {
    lassign [trim_endpoint $name $kind $margin $other_margin] count end
    incr trim_swaps $count
    if {$end < 0} {
      incr trim_left
    }
  }
}
puts "trim: $trim_swaps swaps, $trim_left endpoints still negative"
