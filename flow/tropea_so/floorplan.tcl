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

# The commit loop stays in a fence in the spine's southern cell strip, near
# the middle. The fence is as wide as its cells need at the given share of
# its area, which also leaves room for the ECO.
set members {}
set member_area 0.0
foreach inst [$block getInsts] {
  if {[string match u_commit/* [$inst getName]]} {
    lappend members $inst
    set master [$inst getMaster]
    set member_area [expr {$member_area + [$master getWidth] * double([$master getHeight]) / $dbu / $dbu}]
  }
}
set region_height $::env(COMMIT_REGION_HEIGHT)
set region_width [expr {100.0 * $member_area / $::env(COMMIT_REGION_UTILISATION) / $region_height}]
set region_x [expr {($spine_left + $spine_right - $region_width) / 2.0}]
set region_y [expr {$spine_bottom + ($sram_y - $spine_bottom - $region_height) / 2.0}]
set region [odb::dbRegion_create $block commit_loop]
$region setRegionType EXCLUSIVE
odb::dbBox_create $region \
  [expr {round($region_x * $dbu)}] [expr {round($region_y * $dbu)}] \
  [expr {round(($region_x + $region_width) * $dbu)}] [expr {round(($region_y + $region_height) * $dbu)}]
set group [odb::dbGroup_create $region commit_loop]
foreach inst $members {
  $group addInst $inst
}
puts [format "commit loop region %.1f x %.1f um at %.1f %.1f, %d cells of %.0f um2" \
  $region_width $region_height $region_x $region_y [llength $members] $member_area]

# The position bus keeps its first stage in the west zone and its second in
# the east zone, so that the spine carries it once.
foreach {name pattern left right} [list \
  position_west {u_pos_pipe/stage1_*} $margin $spine_left \
  position_east {u_pos_pipe/pos_out_*} [expr {$line_x + 2 * $sram_width + $channel}] [expr {$die_width - $margin}]] {
  set region [odb::dbRegion_create $block $name]
  $region setRegionType INCLUSIVE
  odb::dbBox_create $region \
    [expr {round($left * $dbu)}] [expr {round($spine_bottom * $dbu)}] \
    [expr {round($right * $dbu)}] [expr {round($spine_top * $dbu)}]
  set group [odb::dbGroup_create $region $name]
  foreach inst [$block getInsts] {
    if {[string match $pattern [$inst getName]]} {
      $group addInst $inst
    }
  }
}

# =============================================================================
# Rows and taps
# =============================================================================

set halo $::env(MACRO_HALO)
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

# West edge: position bus in over the north half, the clock in the middle,
# command stream, reset and scan below.
set middle [expr {$die_height / 2.0}]
place_edge_pins west [expr {$middle + 4.0}] [expr {$die_height - 4.0}] \
  [ports_matching {pos_in_valid pos_in_data*}]
place_edge_pins west [expr {$middle - 0.5}] [expr {$middle + 0.5}] clk
place_edge_pins west 4.0 [expr {$middle - 4.0}] \
  [ports_matching {cmd_valid cmd_ready cmd_data* rst_n scan_en scan_in*}]

# East edge: position bus out over the north half, AXI below, scan outputs
# between them.
place_edge_pins east [expr {$middle + 4.0}] [expr {$die_height - 4.0}] \
  [ports_matching {pos_out_valid pos_out_data*}]
place_edge_pins east [expr {$middle - 3.0}] [expr {$middle + 3.0}] \
  [ports_matching {scan_out*}]
place_edge_pins east 4.0 [expr {$middle - 4.0}] [ports_matching {
  axi_aw* axi_wvalid axi_wready axi_wlast axi_wstrb* axi_wdata* axi_b* axi_idle
}]

write_db $build/2_floorplan.odb
