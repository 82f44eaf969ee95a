# =============================================================================
# open.tcl : libraries, views and design for one flow stage
# =============================================================================

# The caller sets design_input to a netlist or a database.

source $::env(PLATFORM_TCL)

# Timing views, slow and fast
define_corners slow fast
foreach file $::env(SLOW_LIB_FILES) {
  read_liberty -corner slow $file
}
foreach file $::env(FAST_LIB_FILES) {
  read_liberty -corner fast $file
}

# Layout views and design
if {[file extension $design_input] eq ".odb"} {
  read_db $design_input
} else {
  read_lef $::env(TECH_LEF)
  read_lef $::env(SC_LEF)
  foreach file $::env(ADDITIONAL_LEFS) {
    read_lef $file
  }
  read_verilog $design_input
  link_design $::env(DESIGN_NAME)
}

# Constraints, which must read without a warning: a name that matches
# nothing is only a warning to the timer.
utl::teeStringBegin
read_sdc $::env(SDC_FILE)
set sdc_messages [utl::teeStringEnd]
if {[regexp {WARNING|ERROR} $sdc_messages]} {
  error "$::env(SDC_FILE) reads with warnings"
}

# Wire models and cells barred from repair
source $::env(SET_RC_TCL)
set_dont_use $::env(FLOW_DONT_USE)
