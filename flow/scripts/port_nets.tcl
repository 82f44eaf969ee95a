# =============================================================================
# port_nets.tcl : nets between signal ports and their buffers
# =============================================================================

# Nets that join a signal port to its only load or driver, where that cell
# is a buffer. Timing repair removes a buffer whose nets are free, so these
# nets are marked do-not-touch around it: the port buffer can then still be
# resized but never removed, and every port keeps the buffer that sign-off
# requires. The buffers themselves stay free, because the resizer stops
# with RSZ-3006 on a net that ends on a do-not-touch cell.
proc port_buffer_nets {block} {
  set nets {}
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
      continue
    }
    set iterms [$net getITerms]
    if {[llength $iterms] != 1} {
      continue
    }
    set master [[[lindex $iterms 0] getInst] getMaster]
    set cell [lindex [get_lib_cells -quiet */[$master getName]] 0]
    if {$cell ne "" && [get_property $cell is_buffer]} {
      lappend nets $net
    }
  }
  return $nets
}

proc keep_port_buffers {block keep} {
  set nets [port_buffer_nets $block]
  foreach net $nets {
    $net setDoNotTouch $keep
  }
  return [llength $nets]
}
