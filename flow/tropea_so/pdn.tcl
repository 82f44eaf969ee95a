# =============================================================================
# pdn.tcl : top power grid, M1 to M7, joined to the partitions
# =============================================================================

set build $::env(FLOW_BUILD)
set design_input $build/2_floorplan.odb
source flow/scripts/open.tcl

# Supply nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -power VDD -ground VSS

# Rails and straps over the whole die. The M7 straps are the top's supply
# pins, where the chip's M8 straps would cross them.
define_pdn_grid -name core -pins M7
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
foreach strap $::env(PDN_STRAPS) {
  lassign $strap layer width spacing pitch offset
  add_pdn_stripe -grid core -layer $layer -width $width -spacing $spacing \
    -pitch $pitch -offset $offset
}
# Denser straps over one zone, between the straps of the whole die: layer,
# width, spacing, pitch, offset and count of each strap pair
if {[info exists ::env(PDN_ZONE_STRAPS)]} {
  foreach strap $::env(PDN_ZONE_STRAPS) {
    lassign $strap layer width spacing pitch offset count
    add_pdn_stripe -grid core -layer $layer -width $width -spacing $spacing \
      -pitch $pitch -offset $offset -number_of_straps $count
  }
}
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# pdngen's own V6 arrays stand 34 nm apart where the rules want 45, so the
# cut pitch is given.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.078 0.078}

# SRAMs: their M4 supply stripes run east to west under the M5 straps.
define_pdn_grid -name srams -macro -cells fakeram7_64x256 \
  -halo [lrepeat 4 $::env(MACRO_HALO)]
add_pdn_connect -grid srams -layers {M4 M5}

# Partitions: their M5 straps are their supply pins. Over each partition
# the core's M6 straps give way to this grid's own, which are placed from
# the partition's edge so that one pair crosses the pins at mid-height.
# Sign-off draws each pin's whole current at the pin's middle, and with
# the core's straps that point lay 2.3 to 3.6 um of 0.12 um M5 from the
# nearest crossing, which was half of the top's drop.
define_pdn_grid -name partitions -macro -cells so_cluster \
  -halo [lrepeat 4 $::env(MACRO_HALO)]
lassign $::env(PDN_PARTITION_STRAPS) layer width spacing pitch offset
add_pdn_stripe -grid partitions -layer $layer -width $width -spacing $spacing \
  -pitch $pitch -offset $offset
add_pdn_connect -grid partitions -layers {M5 M6}
add_pdn_connect -grid partitions -layers {M6 M7} -cut_pitch {0.078 0.078}

pdngen

check_power_grid -net VDD
check_power_grid -net VSS

write_db $build/3_pdn.odb
