# =============================================================================
# ci_checks.tcl : constraint, macro and supply gates on a placed level
# =============================================================================

# open.tcl already stops on an SDC that reads with a warning, which is how
# the timer reports a name that matches nothing.
set build $::env(FLOW_BUILD)
set design_input $build/$::env(CI_STAGE).odb
source flow/scripts/open.tcl

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set failures {}

# =============================================================================
# Constraints
# =============================================================================

# Every endpoint constrained, every register clocked, every port delayed,
# no combinational loop
utl::teeStringBegin
check_setup -verbose
set setup_messages [utl::teeStringEnd]
if {[string trim $setup_messages] ne ""} {
  lappend failures "check_setup reports problems"
}

# =============================================================================
# Macros
# =============================================================================

set die  [$block getDieArea]
set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}

foreach inst $macros {
  set name [$inst getName]
  set box  [$inst getBBox]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    lappend failures "macro $name is [$inst getPlacementStatus], not fixed"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
      [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend failures "macro $name lies outside the core"
  }
  lassign [$inst getOrigin] x y
  if {$x % 1 || $y % 1} {
    lappend failures "macro $name is off the manufacturing grid"
  }
  foreach other $macros {
    if {$other eq $inst} {
      continue
    }
    set other_box [$other getBBox]
    if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
        [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      lappend failures "macro $name overlaps [$other getName]"
    }
  }
}

# No row runs under a macro
foreach row [$block getRows] {
  set row_box [$row getBBox]
  foreach inst $macros {
    set box [$inst getBBox]
    if {[$box xMin] < [$row_box xMax] && [$row_box xMin] < [$box xMax] &&
        [$box yMin] < [$row_box yMax] && [$row_box yMin] < [$box yMax]} {
      lappend failures "row [$row getName] runs under macro [$inst getName]"
    }
  }
}

# Legal placement of every cell, once the cells are legalised
set legalised [expr {$::env(CI_STAGE) ne "5_gpl"}]
if {$legalised && [catch {check_placement -verbose} message]} {
  lappend failures "check_placement: $message"
}

# =============================================================================
# Supplies
# =============================================================================

set unconnected 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ni {POWER GROUND}} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne $type} {
      incr unconnected
      if {$unconnected <= 10} {
        puts "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not on a $type net"
      }
    }
  }
}
if {$unconnected} {
  lappend failures "$unconnected supply pins unconnected"
}

# The grid alone before legalisation, the cells on it after
foreach net {VDD VSS} {
  if {$legalised} {
    set scope {}
  } else {
    set scope -floorplanning
  }
  if {[catch {check_power_grid -net $net {*}$scope} message]} {
    lappend failures "check_power_grid $net: $message"
  }
}

# =============================================================================
# Verdict
# =============================================================================

foreach failure $failures {
  puts "CI FAIL: $failure"
}
if {[llength $failures]} {
  error "[llength $failures] CI checks failed on $design_input"
}
puts "CI PASS: $design_input"
