# =============================================================================
# floorplan.tcl : partition outline, bank row, pins and taps
# =============================================================================

set build $::env(FLOW_BUILD)
set design_input $build/1_synth.v
source flow/scripts/open.tcl
source flow/scripts/pins.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# =============================================================================
# Outline
# =============================================================================

set die_width  $::env(DIE_WIDTH)
set die_height $::env(DIE_HEIGHT)
set margin     $::env(CORE_MARGIN)
initialize_floorplan -site $::env(PLACE_SITE) \
  -die_area  [list 0 0 $die_width $die_height] \
  -core_area [list $margin $margin [expr {$die_width - $margin}] [expr {$die_height - $margin}]]
source $::env(MAKE_TRACKS)

set core [$block getCoreArea]
set core_left   [expr {[$core xMin] / double($dbu)}]
set core_right  [expr {[$core xMax] / double($dbu)}]
set core_top    [expr {[$core yMax] / double($dbu)}]

# =============================================================================
# Banks
# =============================================================================

# The four banks stand in one row along the north edge, in bank order from
# west to east. B0 and B1 face each other across the west pin channel, B2
# and B3 across the east one, and B1 and B2 stand back to back. Bank pins
# are on the master's west edge, so MY turns them east.
#
# B1 and B2 stand BANK_GAP apart. The global router counts M5 over a bank
# as blocked, so the attribute nets drop to the intake through this gap
# instead of over the banks.
set banks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeram_256x128"} {
    lappend banks [$inst getName]
  }
}
set banks [lsort -dictionary $banks]
if {[llength $banks] != 4} {
  error "expected 4 fakeram_256x128 banks, found [llength $banks]"
}

set master [[$block findInst [lindex $banks 0]] getMaster]
set bank_width  [expr {[$master getWidth] / double($dbu)}]
set bank_height [expr {[$master getHeight] / double($dbu)}]
set gap [expr {double($::env(BANK_GAP))}]
set channel [expr {($core_right - $core_left - 4 * $bank_width - $gap) / 2.0}]

# Bank origins sit on the M4 pitch (0.048 um), so that every bank pin lies
# on an M4 track, and on the placement site in x.
set bank_y [expr {floor(($core_top - $bank_height) / 0.048) * 0.048}]
set bank_x [list \
  $core_left \
  [expr {$core_left + $bank_width + $channel}] \
  [expr {$core_left + 2 * $bank_width + $channel + $gap}] \
  [expr {$core_right - $bank_width}]]
set bank_orient {MY R0 MY R0}

foreach name $banks x $bank_x orient $bank_orient {
  set inst [$block findInst $name]
  set x [expr {round(floor($x / 0.054) * 0.054 * $dbu)}]
  set y [expr {round($bank_y * $dbu)}]
  $inst setOrient $orient
  $inst setLocation $x $y
  $inst setPlacementStatus FIRM
  puts [format "bank %-40s %-3s at %8.3f %8.3f" $name $orient [expr {$x / double($dbu)}] $bank_y]
}

set b1_box [[$block findInst [lindex $banks 1]] getBBox]
set b2_box [[$block findInst [lindex $banks 2]] getBBox]

# =============================================================================
# Tie cells
# =============================================================================

# Synthesis leaves one tie cell per module, which can drive hundreds of
# pins across the die. Each load gets its own tie cell beside it.
foreach {cell port} [concat $::env(TIELO_CELL_AND_PORT) $::env(TIEHI_CELL_AND_PORT)] {
  set library [get_name [get_property [lindex [get_lib_cells $cell] 0] library]]
  repair_tie_fanout $library/$cell/$port
}

# =============================================================================
# Rows and taps
# =============================================================================

# Rows stop at a halo around each bank, which keeps the banks' pin edges free
# for access and the tap rule intact at row ends.
set halo $::env(MACRO_HALO)
tapcell -distance 25 \
  -tapcell_master $::env(TAP_CELL_NAME) \
  -endcap_master $::env(TAP_CELL_NAME) \
  -halo_width_x $halo \
  -halo_width_y $halo

# The gap between B1 and B2 carries routes only, so its short rows go, with
# their end caps.
#
# The channels open only to the band, so a net between them runs down one,
# under B1 and B2 and up the other. The placer's estimates cross the banks
# straight, and the global route of run 12 found paths 557 ps short on such
# detours. Rows in the channels therefore end CHANNEL_CELL_HEIGHT above the
# band, which bounds the detour, and the upper channels carry only the wires
# to the bank pins.
set channel_top [expr {round(($bank_y + $::env(CHANNEL_CELL_HEIGHT)) * $dbu)}]
set cut_rows {}
set gap_bottom [$b1_box yMax]
foreach row [$block getRows] {
  set box [$row getBBox]
  set in_gap [expr {[$box xMin] >= [$b1_box xMax] && [$box xMax] <= [$b2_box xMin]}]
  if {$in_gap || [$box yMax] > $channel_top} {
    lappend cut_rows $row
  }
  if {$in_gap} {
    set gap_bottom [expr {min($gap_bottom, [$box yMin])}]
  }
}
foreach inst [$block getInsts] {
  set cell [$inst getBBox]
  if {![$inst isPlaced] || [[$inst getMaster] isBlock]} {
    continue
  }
  set in_gap [expr {[$cell xMin] >= [$b1_box xMax] && [$cell xMax] <= [$b2_box xMin] && [$cell yMin] >= $gap_bottom}]
  if {$in_gap || [$cell yMax] > $channel_top} {
    odb::dbInst_destroy $inst
  }
}
foreach row $cut_rows {
  odb::dbRow_destroy $row
}
puts "removed [llength $cut_rows] rows from the bank gap and the upper channels"

# =============================================================================
# Pins
# =============================================================================

# The attribute stream enters from the cluster on the north edge over the
# gap between B1 and B2 and runs down it to the intake in the band.
set att_left  [expr {[$b1_box xMax] / double($dbu) + 0.5}]
set att_right [expr {[$b2_box xMin] / double($dbu) - 0.5}]
place_edge_pins north $att_left $att_right [ports_matching {
  att_valid att_ready att_last_attr att_last_vtx att_draw* att_seq* att_data*
}]

# Configuration, reset and scan come from the top's west zone, so they stand
# at the west end of the south edge. The clock pin is in the middle.
place_edge_pins south 2.0 24.0 [ports_matching {
  cfg_valid cfg_set cfg_addr* cfg_data* rst_n scan_en scan_in* scan_out*
}]
set middle [expr {$die_width / 2.0}]
place_edge_pins south [expr {$middle - 0.5}] [expr {$middle + 0.5}] clk

# The draw sets' sequence windows come from the reorder store in the spine
# and end in the intake below the bank gap, so they stand just west of the
# clock pin. At the west end their 68 wires along the band overflowed the
# global route by 112 on M2 and M4 in the band under the gap.
place_edge_pins south [expr {$middle - 9.0}] [expr {$middle - 1.0}] [ports_matching {cfg_win_*}]

# Output words go south to the top's reorder queue in dword order, the low
# half over its low SRAM and the high half with the sideband over its high
# SRAM.
set word [ports_matching {out_data*}]
place_edge_pins south 26.0 [expr {$middle - 10.0}] [lrange $word 0 255]
place_edge_pins south [expr {$middle + 1.0}] [expr {$die_width - 2.0}] [concat \
  [lrange $word 256 end] \
  [ports_matching {out_strb* out_count* out_seq* out_nvert* out_last out_valid out_credit}]]

write_db $build/2_floorplan.odb
