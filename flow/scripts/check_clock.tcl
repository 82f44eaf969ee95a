# =============================================================================
# check_clock.tcl : built clock tree against latency and offset targets
# =============================================================================

proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

proc fail {message} {
  puts "CLOCK CHECK FAIL: $message"
  exit 1
}

set level [setting DESIGN_NAME ""]
set build $::env(FLOW_BUILD)
set block_file [setting CLOCK_DB $build/[setting CHECK_STAGE 7_cts].odb]
if {![file readable $block_file]} {
  fail "$block_file is missing"
}

# Limits in ps
set sram_lead_min  [setting SRAM_LEAD_MIN 30.0]
set sram_lead_max  [setting SRAM_LEAD_MAX 50.0]
set port_window    [setting PORT_WINDOW 30.0]
set slew_limit     [setting CLOCK_SLEW_LIMIT 60.0]
# Register skew and latest register arrival at the slow corner, judged where
# the level sets them (the top's tree targets of the architecture plan,
# section on the top clock tree: skew within 50 ps, insertion below 500 ps)
set skew_max       [setting CLOCK_SKEW_MAX ""]
set latency_max    [setting CLOCK_LATENCY_MAX ""]

# =============================================================================
# Views, parasitics and constraints
# =============================================================================

# The standard cells come at each corner. The SRAMs have only a typical view,
# and a hardened block that lacks one takes its slow view at typical.
source $::env(PLATFORM_TCL)
source flow/scripts/parasitics.tcl
set corners {slow typical fast}
define_corners {*}$corners

set platform_libs [concat $::env(WC_NLDM_LIB_FILES) $::env(BC_NLDM_LIB_FILES) $::env(ADDITIONAL_LIBS)]
set block_views {}
foreach file $::env(SLOW_LIB_FILES) {
  if {$file ni $platform_libs} {
    lappend block_views $file
  }
}
set corner_libs [dict create \
  slow    $::env(SLOW_LIB_FILES) \
  typical [concat $::env(TC_NLDM_LIB_FILES) $::env(ADDITIONAL_LIBS) $block_views] \
  fast    $::env(FAST_LIB_FILES) \
]
dict for {corner files} $corner_libs {
  foreach file $files {
    if {![file readable $file]} {
      fail "Liberty file $file is missing"
    }
    read_liberty -corner $corner $file
  }
}
if {[llength $block_views]} {
  puts "note: [join [lmap file $block_views {file tail $file}] {, }] stand in at typical"
}

read_db $block_file
set block [ord::get_db_block]

set ::env(SIGNOFF_MODE) func
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]

# Extracted parasitics from a sign-off parasitics folder, which names the
# corners SS, TT and FF, otherwise the placement estimate of the flow
set spef_folder [setting CLOCK_SPEF_FOLDER ""]
if {$spef_folder ne ""} {
  foreach corner $corners spef {SS TT FF} {
    if {![file readable $spef_folder/$spef.spef]} {
      fail "$spef_folder/$spef.spef is missing"
    }
    read_parasitics -corner $corner $spef_folder/$spef.spef
  }
} else {
  source $::env(SET_RC_TCL)
  set clock_wire_layer [setting CTS_CLOCK_WIRE_LAYER ""]
  if {[llength $clock_wire_layer] == 1} {
    set_wire_rc -clock -layer $clock_wire_layer
  } elseif {[llength $clock_wire_layer] == 2} {
    set_wire_rc -clock -layers $clock_wire_layer
  }
  estimate_parasitics -placement
  puts "note: clock wires from the placement estimate ([expr {$clock_wire_layer eq "" ? "platform model" : $clock_wire_layer}]), not from extraction"
}

# =============================================================================
# Sinks
# =============================================================================

# Flip-flops are the edge-triggered registers other than macros. SRAM clock
# pins are those of fakeram instances.
set flops {}
foreach pin [sta::all_registers -clock_pins -edge_triggered] {
  if {![[[sta::sta_to_db_inst [$pin instance]] getMaster] isBlock]} {
    lappend flops $pin
  }
}
if {![llength $flops]} {
  fail "no flip-flop clock pins in $block_file"
}

set srams {}
set blocks {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    continue
  }
  foreach pin [get_pins -of_objects [get_cells [$inst getName]]] {
    if {[sta::is_clock $pin]} {
      if {[string match fakeram* [$master getName]]} {
        lappend srams $pin
      } else {
        lappend blocks $pin
      }
    }
  }
}

# =============================================================================
# Arrivals
# =============================================================================

# One search fills every arrival before the paths are read.
sta::worst_slack_cmd max

# Rising-edge arrival at a clock pin, midway between early and late, in ps
# for each corner
proc arrival {pin} {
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

set arrivals [dict create]
foreach pin [concat $flops $srams $blocks] {
  set times [arrival $pin]
  foreach corner $corners {
    if {![dict exists $times $corner]} {
      fail "[get_full_name $pin] has no propagated clock at $corner"
    }
  }
  dict set arrivals [get_full_name $pin] $times
}

proc spread {names corner} {
  global arrivals
  set times [lmap name $names {dict get $arrivals $name $corner}]
  set low  [tcl::mathfunc::min {*}$times]
  set high [tcl::mathfunc::max {*}$times]
  set mean [expr {[tcl::mathop::+ {*}$times] / double([llength $times])}]
  return [list $low $high $mean]
}

set flop_names [lmap pin $flops {get_full_name $pin}]
foreach pin $flops name $flop_names {
  set flop_of([get_full_name [$pin instance]]) $name
}
set mean [dict create]
foreach corner $corners {
  dict set mean $corner [lindex [spread $flop_names $corner] 2]
}

# =============================================================================
# Clock gate groups
# =============================================================================

# Each flip-flop is traced up its clock net through buffers and inverters to
# the clock gate or the clock port that drives it.
proc clock_source {iterm} {
  global source_of
  set net [$iterm getNet]
  set visited {}
  while {$net ne "NULL"} {
    if {[info exists source_of($net)]} {
      set source $source_of($net)
      break
    }
    lappend visited $net
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
      }
    }
    if {$driver eq ""} {
      set source "[join [lmap port [$net getBTerms] {$port getName}]] (ungated)"
      break
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      set source [string map {\\ {}} [$inst getName]]
      break
    }
    if {![regexp {^(BUF|INV|HB|CKINV)} $master]} {
      set source "[$inst getName] ($master)"
      break
    }
    set net [[$inst findITerm A] getNet]
  }
  foreach net $visited {
    set source_of($net) $source
  }
  return $source
}

set groups [dict create]
foreach pin $flops name $flop_names {
  dict lappend groups [clock_source [sta::sta_to_db_pin $pin]] $name
}

# =============================================================================
# Registers of a patch
# =============================================================================

# A revision made by a patch on a routed top (CHECK_PATCH) must put each
# new register on a leaf of the free-running tree that already clocks
# flip-flops of the base, since the tree is frozen. The timer names cells
# without the escapes that the database keeps before brackets.
set patch_rows {}
set patch [setting CHECK_PATCH ""]
if {$patch ne ""} {
  if {![file readable $patch]} {
    fail "$patch is missing"
  }
  set added [split [exec awk {$1 == "cell" && $4 == "register" {print $2}} $patch] \n]
  foreach name $added {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      set inst [$block findInst [string map {[ \\[ ] \\]} $name]]
    }
    set pin_name [expr {$inst eq "NULL" ? "" : "[string map {\\ {}} [$inst getName]]/CLK"}]
    if {$pin_name eq "" || ![dict exists $arrivals $pin_name]} {
      lappend patch_rows [list $name - - 0 "" "" 0]
      continue
    }
    set clock_pin [$inst findITerm CLK]
    set leaf [$clock_pin getNet]
    set mates {}
    foreach iterm [$leaf getITerms] {
      set other [string map {\\ {}} [[$iterm getInst] getName]]
      if {[info exists flop_of($other)] && $other ni $added} {
        lappend mates $flop_of($other)
      }
    }
    set source [clock_source $clock_pin]
    set arrival [dict get $arrivals $pin_name slow]
    set offset ""
    if {[llength $mates]} {
      set offset [expr {$arrival - [lindex [spread $mates slow] 2]}]
    }
    lappend patch_rows [list $name [$leaf getName] $source [llength $mates] $arrival $offset \
      [expr {[string match "* (ungated)" $source] && [llength $mates] > 0}]]
  }
}

# =============================================================================
# SRAM clock offset
# =============================================================================

# Every input of an SRAM is compared with the flip-flops that launch into it:
# the SRAM must be clocked between the two limits ahead of each.
proc launching_flops {pin} {
  global flop_of
  set found {}
  foreach cell [get_fanin -to $pin -startpoints_only -only_cells] {
    set name [get_full_name $cell]
    if {[info exists flop_of($name)]} {
      lappend found $flop_of($name)
    }
  }
  return $found
}

set offset_rows {}
foreach pin $srams {
  set sram_name [get_full_name $pin]
  set inputs 0
  set unlaunched 0
  set leads [dict create]
  foreach input [get_pins -of_objects [$pin instance] -filter "direction == input"] {
    if {[sta::is_clock $input]} {
      continue
    }
    incr inputs
    set launchers [launching_flops $input]
    if {![llength $launchers]} {
      incr unlaunched
    }
    foreach corner $corners {
      set sram_time [dict get $arrivals $sram_name $corner]
      foreach launcher $launchers {
        dict lappend leads $corner [expr {[dict get $arrivals $launcher $corner] - $sram_time}]
      }
    }
  }
  foreach corner $corners {
    set values [expr {[dict exists $leads $corner] ? [dict get $leads $corner] : {}}]
    set outside 0
    foreach lead $values {
      if {$lead < $sram_lead_min || $lead > $sram_lead_max} {
        incr outside
      }
    }
    lappend offset_rows [list $sram_name $corner $inputs $unlaunched [llength $values] $outside \
      [expr {[llength $values] ? [tcl::mathfunc::min {*}$values] : ""}] \
      [expr {[llength $values] ? [tcl::mathfunc::max {*}$values] : ""}]]
  }
}

# =============================================================================
# Port registers
# =============================================================================

# scan_en is held at 0 in func and reaches every flip-flop, and the scan
# ports carry data only at the 10 ns shift period, so they are left out.
proc data_ports {ports} {
  set clock_ports {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      lappend clock_ports [get_full_name $source]
    }
  }
  set found {}
  foreach port $ports {
    set name [get_full_name $port]
    if {$name in $clock_ports || [regexp {^(scan_en|scan_in|scan_out)} $name]} {
      continue
    }
    lappend found $port
  }
  return $found
}

set port_side [dict create]
foreach cell [get_fanout -from [data_ports [all_inputs]] -endpoints_only -only_cells] {
  set name [get_full_name $cell]
  if {[info exists flop_of($name)]} {
    dict set port_side $flop_of($name) input
  }
}
foreach cell [get_fanin -to [data_ports [all_outputs]] -startpoints_only -only_cells] {
  set name [get_full_name $cell]
  if {[info exists flop_of($name)]} {
    if {[dict exists $port_side $flop_of($name)]} {
      dict set port_side $flop_of($name) both
    } else {
      dict set port_side $flop_of($name) output
    }
  }
}

# A register on paths from an input and to an output can only be held to the
# window on both sides.
set port_classes [dict create input {} output {} both {}]
dict for {name class} $port_side {
  dict lappend port_classes $class $name
}

set port_rows {}
foreach corner $corners {
  set centre [dict get $mean $corner]
  dict for {class names} $port_classes {
    switch $class {
      input  { set low [expr {-$port_window}]; set high 0.0 }
      output { set low 0.0; set high $port_window }
      both   { set low [expr {-$port_window}]; set high $port_window }
    }
    set outside 0
    set offsets {}
    foreach name $names {
      set offset [expr {[dict get $arrivals $name $corner] - $centre}]
      lappend offsets $offset
      if {$offset < $low || $offset > $high} {
        incr outside
      }
    }
    lappend port_rows [list $corner $class [llength $names] $outside $low $high \
      [expr {[llength $offsets] ? [tcl::mathfunc::min {*}$offsets] : ""}] \
      [expr {[llength $offsets] ? [tcl::mathfunc::max {*}$offsets] : ""}]]
  }
}

# =============================================================================
# Clock pin slew at typical
# =============================================================================

set typical [sta::find_scenes typical]
set worst_slew 0.0
set worst_slew_pin ""
set slow_pins 0
set gate_pins {}
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    lappend gate_pins [get_pins [$inst getName]/CLK]
  }
}
foreach pin [concat $flops $srams $blocks $gate_pins] {
  set vertex [lindex [$pin vertices] 0]
  set slew [tcl::mathfunc::max \
    [$vertex slew_scenes_string rise $typical max 0 3] \
    [$vertex slew_scenes_string fall $typical max 0 3]]
  if {$slew > $worst_slew} {
    set worst_slew $slew
    set worst_slew_pin [get_full_name $pin]
  }
  if {$slew > $slew_limit} {
    incr slow_pins
  }
}

# =============================================================================
# Report
# =============================================================================

proc ps {value} {
  if {$value eq ""} {
    return -
  }
  return [format %.1f $value]
}

set failed 0
proc verdict {passed} {
  global failed
  if {!$passed} {
    incr failed
    return FAIL
  }
  return PASS
}

puts ""
puts "Latency of the flip-flops ([llength $flops]) and skew, ps"
puts [format "  %-8s %8s %8s %8s %8s" corner min max mean skew]
foreach corner $corners {
  lassign [spread $flop_names $corner] low high centre
  puts [format "  %-8s %8s %8s %8s %8s" $corner [ps $low] [ps $high] [ps $centre] [ps [expr {$high - $low}]]]
}
lassign [spread $flop_names slow] low high centre
if {$skew_max ne ""} {
  puts [format "  register skew at slow %s ps, at most %s ps: %s" \
    [ps [expr {$high - $low}]] $skew_max [verdict [expr {$high - $low <= $skew_max}]]]
}
if {$latency_max ne ""} {
  puts [format "  latest register arrival at slow %s ps, below %s ps: %s" \
    [ps $high] $latency_max [verdict [expr {$high < $latency_max}]]]
}

puts ""
puts "Latency by clock gate, ps"
set columns "  %-56s %6s %8s %8s %8s %8s %8s %8s %8s %8s"
puts [format $columns "" "" slow "" "" "" typical "" "" ""]
puts [format $columns gate flops min max mean skew min max mean skew]
foreach source [lsort [dict keys $groups]] {
  set names [dict get $groups $source]
  set figures {}
  foreach corner {slow typical} {
    lassign [spread $names $corner] low high centre
    lappend figures [ps $low] [ps $high] [ps $centre] [ps [expr {$high - $low}]]
  }
  puts [format $columns $source [llength $names] {*}$figures]
}

if {[llength $blocks]} {
  puts ""
  puts "Clock pins of hardened blocks against the flip-flop mean, ps"
  puts [format "  %-40s %-8s %8s %8s" pin corner arrival offset]
  foreach pin $blocks {
    set name [get_full_name $pin]
    foreach corner $corners {
      set time [dict get $arrivals $name $corner]
      puts [format "  %-40s %-8s %8s %8s" $name $corner [ps $time] [ps [expr {$time - [dict get $mean $corner]}]]]
    }
  }
}

puts ""
puts "SRAM clock lead on the launching flip-flops, from $sram_lead_min to $sram_lead_max ps"
puts "(inputs without a launching flip-flop, such as tied ones, are counted as free)"
puts [format "  %-44s %-8s %6s %6s %6s %6s %8s %8s %s" pin corner inputs free pairs out min max verdict]
foreach row $offset_rows {
  lassign $row name corner inputs unlaunched pairs outside low high
  set state [verdict [expr {$pairs > 0 && $outside == 0}]]
  puts [format "  %-44s %-8s %6d %6d %6d %6d %8s %8s %s" \
    $name $corner $inputs $unlaunched $pairs $outside [ps $low] [ps $high] $state]
}
if {![llength $srams]} {
  puts "  no SRAM in $level"
}

puts ""
puts "Port registers against the flip-flop mean, window $port_window ps"
puts [format "  %-8s %-7s %6s %6s %8s %8s %8s %8s %s" corner class flops out from to min max verdict]
foreach row $port_rows {
  lassign $row corner class count outside low high least most
  set state [verdict [expr {$outside == 0}]]
  puts [format "  %-8s %-7s %6d %6d %8s %8s %8s %8s %s" $corner $class $count $outside [ps $low] [ps $high] [ps $least] [ps $most] $state]
}

if {$patch ne ""} {
  puts ""
  puts "Registers of $patch on the free-running tree, slow corner, ps"
  puts "(offset from the mean of the base flip-flops on the same leaf)"
  puts [format "  %-48s %-20s %-16s %6s %8s %8s %s" register leaf source mates arrival offset verdict]
  foreach row $patch_rows {
    lassign $row name leaf source mates arrival offset passed
    puts [format "  %-48s %-20s %-16s %6d %8s %8s %s" $name $leaf $source $mates [ps $arrival] [ps $offset] [verdict $passed]]
  }
  if {![llength $patch_rows]} {
    puts "  no register in the patch"
  }
}

puts ""
puts [format "Clock pin slew at typical: worst %.1f ps at %s, %d pins over %.0f ps (figure only)" \
  $worst_slew $worst_slew_pin $slow_pins $slew_limit]

puts ""
if {$failed} {
  puts "CLOCK CHECK FAIL: $failed targets missed in $block_file"
  exit 1
}
puts "CLOCK CHECK PASS: $block_file"
