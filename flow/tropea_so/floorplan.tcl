# =============================================================================
# floorplan.tcl : top outline, partitions, spine SRAMs, regions, pins
# =============================================================================

set build $::env(FLOW_BUILD)
set design_input $build/1_synth.v
source flow/scripts/open.tcl
source flow/scripts/pins.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Lower-left corner of an instance, in um, snapped down to the grid (um)
proc place_fixed {inst x y orient grid} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set step [expr {round($grid * $dbu)}]
  set x [expr {int(floor($x * $dbu / $step)) * $step}]
  set y [expr {int(floor($y * $dbu / $step)) * $step}]
  $inst setOrient $orient
  $inst setLocation $x $y
  $inst setPlacementStatus FIRM
  puts [format "%-44s %-3s at %8.3f %8.3f" [$inst getName] $orient \
    [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
}

# Instances of a master whose names match a pattern, by name
proc instances_of {master_name pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master_name && [regexp $pattern [$inst getName]]} {
      lappend found $inst
    }
  }
  return [lsort -command {apply {{a b} {string compare -nocase [$a getName] [$b getName]}}} $found]
}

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

# =============================================================================
# Partitions
# =============================================================================

# Clusters 0 and 1 stand on the north edge, 2 and 3 on the south edge,
# mirrored about the x axis so that their attribute ports face south. Their
# word ports face the spine between the rows. Origins sit on a 0.432 um grid,
# a multiple of both the M5 pitch and the placement site, so that every
# partition pin lies on a top-level track.
set partitions [instances_of so_cluster {.}]
if {[llength $partitions] != 4} {
  error "expected 4 so_cluster partitions, found [llength $partitions]"
}
set master [[lindex $partitions 0] getMaster]
set partition_height [expr {[$master getHeight] / double($dbu)}]
set partition_width  [expr {[$master getWidth] / double($dbu)}]
set gap $::env(PARTITION_EDGE_GAP)
set north_y [expr {$die_height - $gap - $partition_height}]
set south_y $gap
set west_x $::env(PARTITION_WEST_X)
set east_x $::env(PARTITION_EAST_X)

foreach inst $partitions {
  regexp {([0-9]+)$} [$inst getName] -> cluster
  switch $cluster {
    0 {place_fixed $inst $west_x $north_y R0 0.432}
    1 {place_fixed $inst $east_x $north_y R0 0.432}
    2 {place_fixed $inst $west_x $south_y MX 0.432}
    3 {place_fixed $inst $east_x $south_y MX 0.432}
  }
}

set spine_bottom [expr {[[[lindex $partitions 2] getBBox] yMax] / double($dbu)}]
set spine_top    [expr {[[[lindex $partitions 0] getBBox] yMin] / double($dbu)}]
set spine_left   [expr {[[[lindex $partitions 0] getBBox] xMin] / double($dbu)}]
set spine_right  [expr {[[[lindex $partitions 1] getBBox] xMax] / double($dbu)}]

# =============================================================================
# Spine SRAMs
# =============================================================================

# One row of eight reorder SRAMs along the middle of the spine. Each queue's
# low and high halves face each other across a shared pin channel (low MY
# with pins east, high R0 with pins west). Queues 0 and 2 stand under the
# west partitions, 1 and 3 under the east ones.
set queue_srams [instances_of fakeram7_64x256 {u_reorder/.*g_queue}]
if {[llength $queue_srams] != 8} {
  error "expected 8 reorder SRAMs, found [llength $queue_srams]"
}
set sram_master [[lindex $queue_srams 0] getMaster]
set sram_width  [expr {[$sram_master getWidth] / double($dbu)}]
set sram_height [expr {[$sram_master getHeight] / double($dbu)}]
set sram_y [expr {($spine_bottom + $spine_top - $sram_height) / 2.0}]
set channel [expr {($spine_right - $spine_left - 8 * $sram_width) / 4.0}]

set slot 0
foreach queue {0 2 1 3} {
  set pair_x [expr {$spine_left + $slot * (2 * $sram_width + $channel)}]
  foreach inst $queue_srams {
    if {![regexp "g_queue\\\\?\\\[$queue\\\\?\\\]" [$inst getName]]} {
      continue
    }
    if {[string match *_lo* [$inst getName]]} {
      place_fixed $inst $pair_x $sram_y MY 0.048
    } else {
      place_fixed $inst [expr {$pair_x + $sram_width + $channel}] $sram_y R0 0.048
    }
  }
  incr slot
}

# The line store pair stands in the east zone on the same row, facing its
# own pin channel, between the combiner and the AXI master.
set line_srams [instances_of fakeram7_64x256 {u_line_store/}]
if {[llength $line_srams] != 2} {
  error "expected 2 line store SRAMs, found [llength $line_srams]"
}
set line_x [expr {$spine_right + $::env(LINE_STORE_OFFSET)}]
foreach inst $line_srams {
  if {[string match *_lo* [$inst getName]]} {
    place_fixed $inst $line_x $sram_y MY 0.048
  } else {
    place_fixed $inst [expr {$line_x + $sram_width + $channel}] $sram_y R0 0.048
  }
}

# =============================================================================
# Regions
# =============================================================================

# Instances whose names match a pattern, and their cell area in um2
proc cells_matching {pattern} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set found {}
  set area 0.0
  foreach inst [$block getInsts] {
    if {[string match $pattern [$inst getName]]} {
      lappend found $inst
      set master [$inst getMaster]
      set area [expr {$area + [$master getWidth] * double([$master getHeight]) / $dbu / $dbu}]
    }
  }
  return [list $found $area]
}

# An exclusive fence over a box (um) holding the given instances
proc fence {name members left bottom width height} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set region [odb::dbRegion_create $block $name]
  $region setRegionType EXCLUSIVE
  odb::dbBox_create $region \
    [expr {round($left * $dbu)}] [expr {round($bottom * $dbu)}] \
    [expr {round(($left + $width) * $dbu)}] [expr {round(($bottom + $height) * $dbu)}]
  set group [odb::dbGroup_create $region $name]
  foreach inst $members {
    $group addInst $inst
  }
  puts [format "fence %-14s %6.1f x %5.1f um at %6.1f %6.1f, %d cells" \
    $name $width $height $left $bottom [llength $members]]
}

# The commit loop stays in the spine's southern cell strip, near the
# middle. Its fence is as wide as its cells need at the given share of the
# area, which also leaves room for the ECO.
lassign [cells_matching u_commit/*] members area
set height $::env(COMMIT_REGION_HEIGHT)
set width [expr {100.0 * $area / $::env(COMMIT_REGION_UTILISATION) / $height}]
fence commit_loop $members \
  [expr {($spine_left + $spine_right - $width) / 2.0}] \
  [expr {$spine_bottom + ($sram_y - $spine_bottom - $height) / 2.0}] \
  $width $height

# The position bus keeps its first stage at the west edge and its second at
# the east edge, each across the spine, so that the spine carries it once.
set halo $::env(MACRO_HALO)
set band_bottom [expr {$spine_bottom + $halo}]
set band_height [expr {$spine_top - $spine_bottom - 2 * $halo}]
foreach {name pattern edge} {position_west u_pos_pipe/stage1_* west position_east u_pos_pipe/pos_out_* east} {
  lassign [cells_matching $pattern] members area
  set width [expr {100.0 * $area / $::env(POSITION_REGION_UTILISATION) / $band_height}]
  if {$edge eq "west"} {
    set left $margin
  } else {
    set left [expr {$die_width - $margin - $width}]
  }
  fence $name $members $left $band_bottom $width $band_height
}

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

tapcell -distance 25 \
  -tapcell_master $::env(TAP_CELL_NAME) \
  -endcap_master $::env(TAP_CELL_NAME) \
  -halo_width_x $halo \
  -halo_width_y $halo

# =============================================================================
# Pins
# =============================================================================

# Cluster ports stand over the partition pins that they feed, on the north
# edge for clusters 0 and 1 and the south edge for 2 and 3.
foreach inst $partitions {
  regexp {([0-9]+)$} [$inst getName] -> cluster
  set edge [expr {$cluster < 2 ? "north" : "south"}]
  place_pins_over_block $edge $inst [ports_matching [list cl${cluster}_*]]
}

# West edge: the position bus enters across the spine, around the clock pin
# in the middle. Command stream, reset and scan inputs stand below.
set middle [expr {$die_height / 2.0}]
set position_in [ports_matching {pos_in_valid pos_in_data*}]
set half [expr {[llength $position_in] / 2}]
place_edge_pins west [expr {$spine_bottom + 2.0}] [expr {$middle - 1.0}] [lrange $position_in 0 [expr {$half - 1}]]
place_edge_pins west [expr {$middle - 0.5}] [expr {$middle + 0.5}] clk
place_edge_pins west [expr {$middle + 1.0}] [expr {$spine_top - 2.0}] [lrange $position_in $half end]
place_edge_pins west 4.0 [expr {$spine_bottom - 2.0}] \
  [ports_matching {cmd_valid cmd_ready cmd_data* rst_n scan_en scan_in*}]

# East edge: the position bus leaves across the spine, the AXI master below
# it beside the line store, and the scan outputs above it.
place_edge_pins east [expr {$spine_bottom + 2.0}] [expr {$spine_top - 2.0}] \
  [ports_matching {pos_out_valid pos_out_data*}]
place_edge_pins east [expr {$spine_top + 2.0}] [expr {$spine_top + 10.0}] \
  [ports_matching {scan_out*}]
place_edge_pins east 4.0 [expr {$spine_bottom - 2.0}] [ports_matching {
  axi_aw* axi_wvalid axi_wready axi_wlast axi_wstrb* axi_wdata* axi_b* axi_idle
}]

write_db $build/2_floorplan.odb
