# =============================================================================
# synth_blocks.tcl : strip parameters from hardened block instances
# =============================================================================

# The front end copies a black box's generate indices onto its instances as
# parameters, which the timer's netlist reader does not accept on a cell.
foreach cell_type [env_var_or_empty SYNTH_BLACKBOXES] {
  set names {}
  foreach line [split [tee -q -s result.string dump t:$cell_type] "\n"] {
    if {[regexp {^\s*parameter\s+\\(\S+)} $line -> name]} {
      lappend names $name
    }
  }
  foreach name [lsort -unique $names] {
    setparam -unset $name t:$cell_type
  }
}
