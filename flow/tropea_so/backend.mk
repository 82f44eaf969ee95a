# =============================================================================
# backend.mk : clock tree and routing settings of tropea_so
# =============================================================================

# -----------------------------------------------------------------------------
# Clock tree
# -----------------------------------------------------------------------------

export CTS_ROOT_BUF         = BUFx12_ASAP7_75t_L
export CTS_BUF_LIST         = BUFx12_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx4_ASAP7_75t_L
export CTS_CLUSTER_SIZE     = 24
export CTS_CLUSTER_DIAMETER = 40

# The SRAMs are tapped from the register tree about 40 ps ahead of the
# registers that write them. The partitions stay on the tree as sinks,
# whose insertion delay comes from their timing views.
export MACRO_CLOCK_MASTERS  = fakeram7_64x256
export MACRO_CLOCK_PIN      = clk
export MACRO_CLOCK_LEAD     = 40
export MACRO_CLOCK_REACH    = 40

export HOLD_SLACK_MARGIN    = 10
export HOLD_BUFFER_PERCENT  = 20

# -----------------------------------------------------------------------------
# Routing
# -----------------------------------------------------------------------------

export GRT_LAYER_ADJUSTMENTS     =

# The first pass stops the detailed router after two rounds, to reach a
# GDS in the time of one session; what remains is in its violation report.
# The first round of run 7 left 74,611 violations and took 27 minutes.
export DETAILED_ROUTE_ITERATIONS = 2

# The first pass is let through to detailed routing with the overflow of
# its global route (2,061, run top-7), to reach a GDS. Most of it lies in
# the 2.2 um strips between the partitions and the north and south edges,
# which hold no rows: the cluster ports' buffers stand away from their pins,
# and each pin net runs twice along the strip. The fix is rows in that strip
# for the buffers, beside the pins.
export GRT_OVERFLOW_LIMIT        = 2500

# -----------------------------------------------------------------------------
# GDS
# -----------------------------------------------------------------------------

# The partition's layout is merged from its own GDS. The SRAMs have only an
# abstract in the kit, so their cells stay empty in the merged GDS.
export ADDITIONAL_GDS  = $(CLUSTER_VIEW_DIR)/so_cluster.gds
export GDS_ALLOW_EMPTY = fakeram.*

# -----------------------------------------------------------------------------
# Timing repair after the tree
# -----------------------------------------------------------------------------

# Left out at the top for now: after the tree the misses are skew between
# clock-gate pins and their enables' launch registers, and between the SRAM
# pins and their writers, in a tree of about 1.2 ns. Setup repair had not
# finished its first endpoint after 11 minutes, and slew repair on the
# global route's parasitics its first iteration after 20, so the tree
# itself is the work.
export REPAIR_TIMING = 0
