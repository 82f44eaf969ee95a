# =============================================================================
# flat_timing.tcl : one corner of the top and partitions timed flat
# =============================================================================

proc fail {message} {
  puts "FLAT TIMING FAIL: $message"
  exit 1
}

proc setting {name {default ""}} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

proc need_file {path what} {
  if {$path eq ""} {
    fail "no $what given"
  }
  if {![file readable $path]} {
    fail "$what $path is missing"
  }
  return $path
}

# =============================================================================
# Inputs
# =============================================================================

# One corner a session, slow for setup and hold at SS and fast for hold at FF
set corner [setting FLAT_CORNER]
if {$corner ni {slow fast}} {
  fail "FLAT_CORNER must be slow or fast, not '$corner'"
}
set top       $::env(DESIGN_NAME)
set partition [setting FLAT_PARTITION so_cluster]
set build     [setting FLAT_BUILD build/sta]
set ::env(SIGNOFF_MODE) [setting SIGNOFF_MODE func]
file mkdir $build

# Each level's sign-off folder, or single files named instead
set top_out     [setting TOP_OUT]
set cluster_out [setting CLUSTER_OUT]
set top_netlist     [setting TOP_NETLIST [expr {$top_out ne "" ? "$top_out/layout/final.v" : ""}]]
set cluster_netlist [setting CLUSTER_NETLIST [expr {$cluster_out ne "" ? "$cluster_out/layout/final.v" : ""}]]
need_file $top_netlist "top netlist"
need_file $cluster_netlist "partition netlist"

# Netlists from before routing and the tree can be timed with
# FLAT_NO_SPEF=1 and FLAT_IDEAL_CLOCKS=1, for development only.
set no_spef [expr {[setting FLAT_NO_SPEF 0] eq "1"}]
set ideal   [expr {[setting FLAT_IDEAL_CLOCKS 0] eq "1"}]

# Sign-off names the kit's corners SS, TT and FF.
if {!$no_spef} {
  set spef [dict get {slow SS fast FF} $corner].spef
  set top_spef     [setting TOP_SPEF [expr {$top_out ne "" ? "$top_out/parasitics/$spef" : ""}]]
  set cluster_spef [setting CLUSTER_SPEF [expr {$cluster_out ne "" ? "$cluster_out/parasitics/$spef" : ""}]]
  need_file $top_spef "top $corner SPEF"
  need_file $cluster_spef "partition $corner SPEF"
}

# =============================================================================
# Libraries and link
# =============================================================================

# The partition's own Liberty view is left out, because its netlist stands
# in for it.
foreach file $::env([string toupper $corner]_LIB_FILES) {
  if {[string match ${partition}_* [file tail $file]]} {
    continue
  }
  read_liberty [need_file $file "Liberty file"]
}

# Netlists
read_verilog $cluster_netlist
read_verilog $top_netlist
if {[catch {link_design -no_black_boxes $top}] || ![sta::network_is_linked]} {
  fail "$top does not link without black boxes, see the warnings above"
}

set copies [get_cells -quiet -filter "ref_name == $partition" *]
if {![llength $copies]} {
  fail "$top holds no instance of $partition"
}
set copy_names [lsort [lmap copy $copies {get_full_name $copy}]]

# A leaf without a Liberty cell is a black box, whatever the link said.
set black_boxes {}
foreach inst [get_cells -hierarchical *] {
  if {![get_property $inst is_hierarchical] && [$inst liberty_cell] eq "NULL"} {
    lappend black_boxes "[get_full_name $inst] ([get_property $inst ref_name])"
  }
}
if {[llength $black_boxes]} {
  fail "[llength $black_boxes] black boxes after the link: [lrange $black_boxes 0 4]"
}
puts "linked $top with $partition as [join $copy_names {, }]"

# =============================================================================
# Parasitics
# =============================================================================

source flow/scripts/parasitics.tcl

if {!$no_spef} {
  read_parasitics $top_spef
  foreach copy $copy_names {
    read_parasitics -path $copy $cluster_spef
  }

  # A driver without a load, such as a spare buffer output, is not
  # extracted, so only loaded nets must be annotated.
  sta::redirect_string_begin
  report_parasitic_annotation -report_unannotated
  set annotation [sta::redirect_string_end]
  set unannotated {}
  foreach line [split $annotation \n] {
    set name [string trim $line]
    if {$name eq "" || [string match Found* $name]} {
      continue
    }
    set pin [get_pins -quiet $name]
    if {$pin eq ""} {
      set pin [get_ports -quiet $name]
    }
    set net [get_nets -quiet -of_objects $pin]
    if {[llength [get_pins -quiet -of_objects $net]] + [llength [get_ports -quiet -of_objects $net]] > 1} {
      lappend unannotated $name
    }
  }
  if {[llength $unannotated]} {
    fail "[llength $unannotated] loaded nets without parasitics, from [lrange $unannotated 0 9]"
  }
}

# =============================================================================
# Constraints
# =============================================================================

# The constraints must read without a warning, as in the flow.
if {!$ideal} {
  set ::clock_tree_built 1
}
sta::redirect_string_begin
read_sdc $::env(SDC_FILE)
set sdc_messages [sta::redirect_string_end]
puts -nonewline $sdc_messages
if {[regexp {Warning|Error} $sdc_messages]} {
  fail "$::env(SDC_FILE) reads with warnings"
}

# The partition's banks have only a typical view. The top's constraints
# derate only the top's SRAMs, so the partition's 10% is set here.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x128]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells */fakeram_256x128]
if {!$ideal} {
  set_propagated_clock [all_clocks]
}

# =============================================================================
# Reports
# =============================================================================

# Checks and crossings of the partition boundary
if {$corner eq "slow"} {
  set checks {setup max hold min}
} else {
  set checks {hold min}
}

set boundary [lmap copy $copy_names {string cat $copy /*}]
set crossings [list \
  all    {} \
  into   [list -through [get_pins -filter "direction == input" $boundary]] \
  out_of [list -through [get_pins -filter "direction == output" $boundary]] \
]

# Totals, then the worst paths of each kind
set paths $build/flat_$corner.rpt
file delete $paths
set rows {}

foreach {check side} $checks {
  lappend rows [list $check all [sta::worst_slack -$side] \
    [sta::total_negative_slack -$side] [sta::endpoint_violation_count $side]]

  foreach {name through} $crossings {
    sta::redirect_string_begin
    report_checks {*}$through -path_delay $side -group_path_count 10 \
      -fields {slew cap fanout} -digits 1
    set report [sta::redirect_string_end]

    if {$name eq "all"} {
      set title "$check at $corner, every path"
    } else {
      set title "$check at $corner, paths [string map {_ " "} $name] the partitions"
      set worst ""
      regexp {(-?[0-9.]+)\s+slack} $report -> worst
      lappend rows [list $check $name $worst "" ""]
    }
    set handle [open $paths a]
    puts $handle "\n$title\n$report"
    close $handle
  }
}

# =============================================================================
# Verdict
# =============================================================================

set columns "%-6s %-6s %-8s %10s %14s %9s"
set handle [open $build/flat_$corner.figures w]
set failed 0
puts ""
puts [format $columns check paths verdict worst_ps tns_ps failing]
foreach row $rows {
  lassign $row check name worst total failing
  if {$worst eq "" || $worst > 1e6} {
    set verdict FAIL
    set worst "no path"
    incr failed
  } elseif {$worst < 0} {
    set verdict FAIL
    set worst [format %.1f $worst]
    incr failed
  } else {
    set verdict PASS
    set worst [format %.1f $worst]
  }
  if {$total ne ""} {
    set total [format %.1f $total]
  }
  set line [format $columns $check $name $verdict $worst $total $failing]
  puts $line
  puts $handle $line
}
close $handle
puts "paths in $paths"

if {$no_spef || $ideal} {
  puts "NOTE: timed without parasitics or with ideal clocks, so these are not sign-off figures"
}
if {$failed} {
  puts "FLAT TIMING FAIL: $failed of [llength $rows] checks with negative slack or no path at $corner"
  exit 1
}
puts "FLAT TIMING PASS at $corner"
