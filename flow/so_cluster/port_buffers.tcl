# =============================================================================
# port_buffers.tcl : attribute port buffers fixed below the bank gap
# =============================================================================

# Sourced by global placement after buffer_ports. The attribute pins stand
# over the gap between B1 and B2. Left to the placer, their buffers and the
# intake went to the tops of the pin channels, and every pin net had to
# cross a bank sideways, where no layer runs east to west. Each buffer is
# fixed in the band straight below its pin, so that its pin net drops down
# the gap and the intake follows it into the band.

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# Band rows below the two middle banks
set banks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeram_256x128"} {
    lappend banks [$inst getName]
  }
}
set banks [lsort -dictionary $banks]
set b1 [[$block findInst [lindex $banks 1]] getBBox]
set b2 [[$block findInst [lindex $banks 2]] getBBox]
set band_top   [expr {[$b1 yMin] - round($::env(MACRO_HALO) * $dbu)}]
set band_left  [$b1 xMin]
set band_right [$b2 xMax]

set rows {}
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMax] <= $band_top && [$box xMin] <= $band_left && [$box xMax] >= $band_right} {
    lappend rows [list [$box yMin] $row]
  }
}
set rows [lrange [lsort -integer -decreasing -index 0 $rows] 0 5]

# Cells already fixed in those rows (taps), as intervals per row
set site_width [[[lindex $rows 0 1] getSite] getWidth]
set taken [dict create]
foreach entry $rows {
  dict set taken [lindex $entry 0] {}
}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    continue
  }
  set box [$inst getBBox]
  if {[dict exists $taken [$box yMin]]} {
    dict lappend taken [$box yMin] [list [$box xMin] [$box xMax]]
  }
}

# Buffer of each attribute port, by pin position
set buffers {}
foreach bterm [$block getBTerms] {
  if {![string match att_* [$bterm getName]]} {
    continue
  }
  set net [$bterm getNet]
  set iterms [$net getITerms]
  if {[llength $iterms] != 1} {
    error "port [$bterm getName] is not buffered"
  }
  set box [$bterm getBBox]
  lappend buffers [list [expr {([$box xMin] + [$box xMax]) / 2}] [[lindex $iterms 0] getInst]]
}

# Nearest free site to the pin in any of the rows, in pin order
proc free_site {intervals x width} {
  foreach interval [lsort -integer -index 0 $intervals] {
    lassign $interval low high
    if {$x < $high && $x + $width > $low} {
      set x $high
    }
  }
  return $x
}

# Supplies first: global_connect skips cells marked do-not-touch.
global_connect

set cursor [dict create]
foreach entry $rows {
  dict set cursor [lindex $entry 0] $band_left
}
foreach pair [lsort -integer -index 0 $buffers] {
  lassign $pair pin_x inst
  set width  [[$inst getMaster] getWidth]
  set target [expr {(($pin_x - $width / 2) / $site_width) * $site_width}]
  set best ""
  foreach entry $rows {
    lassign $entry y row
    set origin [[$row getBBox] xMin]
    set x [expr {max($target, [dict get $cursor $y])}]
    set x [expr {$origin + (($x - $origin + $site_width - 1) / $site_width) * $site_width}]
    set x [free_site [dict get $taken $y] $x $width]
    set cost [expr {abs($x - $target)}]
    if {$best eq "" || $cost < [lindex $best 0]} {
      set best [list $cost $x $y $row]
    }
  }
  lassign $best cost x y row
  $inst setOrient [$row getOrient]
  $inst setLocation $x $y
  $inst setPlacementStatus FIRM
  $inst setDoNotTouch 1
  dict set cursor $y [expr {$x + $width}]
}
puts "fixed [llength $buffers] attribute port buffers in [llength $rows] band rows"
