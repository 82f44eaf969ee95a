# =============================================================================
# final.tcl : fill, final database, netlist, parasitics and figures
# =============================================================================

set build $::env(FLOW_BUILD)
set design_input $build/9_eco.odb
set ::clock_tree_built 1
source flow/scripts/open.tcl
source flow/scripts/parasitics.tcl
set_propagated_clock [all_clocks]

# Threshold swaps on the repaired layout, where the level asks for them
if {[info exists ::env(FINAL_TRIM)] && $::env(FINAL_TRIM) eq "1"} {
  source flow/scripts/trim.tcl
}

# Fill and supplies
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

# The database and the DEF are written before extraction, which drops the
# router's patches.
write_db $build/10_final.odb
write_def $build/10_final.def
set physical {}
foreach library [[ord::get_db] getLibs] {
  foreach master [$library getMasters] {
    if {[$master isFiller] || [$master getType] in {CORE_WELLTAP ENDCAP}} {
      lappend physical [$master getName]
    }
  }
}
write_verilog -remove_cells $physical $build/10_final.v
write_sdc -no_timestamp $build/10_final.sdc

# Parasitics, read back for each corner
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $build/10_final.spef
foreach corner {slow fast} {
  read_parasitics -corner $corner $build/10_final.spef
}

set stage 10_final
source flow/scripts/report_timing.tcl
report_clock_skew -digits 1 > $build/logs/10_final_clock.rpt
