# =============================================================================
# layout.mk : floorplan, power grid and placement settings of tropea_so
# =============================================================================

# -----------------------------------------------------------------------------
# Floorplan
# -----------------------------------------------------------------------------

# The top's own logic came out at about seven times the planned 17,000
# cells, most of it the reorder store's metadata beside its SRAMs. The spine
# is therefore about 140 um high in place of 90, so each cell strip beside
# the SRAM row is about 46 um high and the spine carries about 2,200 M6
# tracks. The height is two partitions (130.95 um), their edge gaps and the
# spine. The width keeps the outline at 1.6:1, and the extra width widens
# the east zone of the combiner. The east pair keeps an 8.3 um channel to
# the west pair (partition width 170.1 um).
#
# Between each partition and its die edge lies a strip of 4.86 um (the plan
# allows 5), which leaves eight rows beyond the partition's halo for the
# buffers of the cluster ports, whose pins stand over the partition pins.
# With a 2.16 um strip (run top-7) there were no rows, the port buffers stood
# tens of um away and a third of the global route's overflow lay in the
# strips. The die is 5.4 um taller for it.
export DIE_WIDTH             = 649.728
export DIE_HEIGHT            = 411.48
export CORE_MARGIN           = 0.54
export MACRO_HALO            = 2.0
export PARTITION_EDGE_GAP    = 4.86
export PARTITION_WEST_X      = 70.0
export PARTITION_EAST_X      = 248.4
export LINE_STORE_OFFSET     = 28.0
# The commit loop's region fills the southern strip's height between the
# pin channels of queues 2 and 1 (x 211 to 277.5 um). At 20 um high it was
# 114 um wide and stood across both channels' mouths, where run top-23's
# global route overflowed on either side of it.
export COMMIT_REGION_HEIGHT        = 41.0
export COMMIT_REGION_UTILISATION   = 40
export POSITION_REGION_UTILISATION = 30
export MIN_ROUTING_LAYER     = M2
export MAX_ROUTING_LAYER     = M7
export MIN_CLK_ROUTING_LAYER = M4
export PIN_LAYER_VERTICAL    = M5
export PIN_LAYER_HORIZONTAL  = M4

# -----------------------------------------------------------------------------
# Power grid
# -----------------------------------------------------------------------------

# layer, width, spacing, pitch and offset (um) of each strap pair.
# M5 straps at 5.4 um over the whole die, as in the partition, cut the
# flow's estimate of static drop to about 1.6%, but their via stacks from
# the rails took enough of M2 to M4 that the global route overflowed by
# 3,125 (run top-10), so the pitch stays at 10.8 um.
#
# The M7 straps, which are the top's supply pins, stand every 10.8 um in
# place of 21.6. That halves the M6 run from a pin to each partition pin
# and to each spine cell, and took the drop estimate on run top-13's
# layout from 1.46% to 0.86% at the partitions and from 1.97% to 1.71% in
# the spine (runs/top_power_grid.rst). It costs 6% of M7's tracks more and
# leaves the spine's M6 tracks as they were.
export PDN_STRAPS = {M5 0.12 0.072 10.8 5.4} {M6 0.288 0.096 10.8 2.7} {M7 0.544 0.128 10.8 10.8}

# The east zone, beside the line store's SRAMs, gets M5 straps every 5.4 um:
# 21 more pairs from x 421.2 um, each between two of the whole die's. On run
# top-10's placement the flow's drop estimate there fell from 2.93% to at
# most 1.23%, with the global route's overflow unchanged (1,007 against
# 1,003; runs/top_grid_zone.rst). Layer, width, spacing, pitch, offset and
# count of each strap pair.
export PDN_ZONE_STRAPS = {M5 0.12 0.072 10.8 421.2 21}

# M6 straps over each partition, placed from its lower edge: layer, width,
# spacing, pitch and offset. The offset puts the middle of one pair on the
# partition's mid-height (0.48 + 0.192 + 12 x 5.4 = 65.47 um of 130.95),
# which holds for the mirrored pair as well. The pitch is the partition's
# own M5 pitch, half the core's, and halves the current that each
# crossing onto a 0.12 um partition pin carries (1.76% to 1.46% at the
# partitions with M7 at 21.6 um). The spine's M6 tracks are untouched.
export PDN_PARTITION_STRAPS = M6 0.288 0.096 5.4 0.48

# -----------------------------------------------------------------------------
# Placement
# -----------------------------------------------------------------------------

export FLOW_DONT_USE      = *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4*
export PLACE_DENSITY      = 0.55
export SCAN_CHAINS        = 16
export CELL_PAD_GLOBAL    = 1
export CELL_PAD_DETAIL    = 0

# Repair buffers join no fence, so legalisation may have to move them far
# out of one. The setup repair stops at the worst 5% of the endpoints,
# because the top's misses lie in its RTL's logic.
export DETAIL_MAX_DISPLACEMENT = 100 40
export SLEW_MARGIN        = 20
export CAP_MARGIN         = 20
export SETUP_SLACK_MARGIN = 0
export TNS_END_PERCENT    = 5
export MAX_UTILIZATION    = 70

# Rip-up rounds of the global route that estimates congestion after
# placement; the figure is comparable only between runs with equal rounds.
export CONGESTION_ITERATIONS = 5
