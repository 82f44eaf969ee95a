# =============================================================================
# pdn.tcl : partition power grid, M1 and M2 rails, M5 straps
# =============================================================================

set build $::env(FLOW_BUILD)
set design_input $build/2_floorplan.odb
source flow/scripts/open.tcl

# Supply nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -power VDD -ground VSS

# Rails and straps. The M5 straps are the partition's supply pins, which the
# top joins from its M6 straps.
define_pdn_grid -name core -pins M5
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
foreach strap $::env(PDN_STRAPS) {
  lassign $strap layer width spacing pitch offset
  add_pdn_stripe -grid core -layer $layer -width $width -spacing $spacing \
    -pitch $pitch -offset $offset
}
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}

# Banks: their M4 supply stripes run east to west, and the M5 straps cross
# them.
define_pdn_grid -name banks -macro -cells fakeram_256x128 \
  -halo [lrepeat 4 $::env(MACRO_HALO)]
add_pdn_connect -grid banks -layers {M4 M5}

pdngen

check_power_grid -net VDD
check_power_grid -net VSS

write_db $build/3_pdn.odb
