# =============================================================================
# backend.mk : clock tree and routing settings of tropea_so
# =============================================================================

# -----------------------------------------------------------------------------
# Clock tree
# -----------------------------------------------------------------------------

export CTS_ROOT_BUF         = BUFx12_ASAP7_75t_L

# Clock nets are estimated as M4 (horizontal) and M5 (vertical) wire, the
# layers that the global router gives them (MIN_CLK_ROUTING_LAYER = M4).
# Routed alone on run top-24's tree, every trunk and rib net lay on M4 and
# M5 only, and the registers' late arrival at SS with the routed
# parasitics (547 to 650 ps, mean 601.6) matched this model's (539 to 633,
# mean 600.4), where the platform's 51 ohm/um gave 710 to 757 ps. The
# tree builder's trees were built on the platform's model, because with
# the M5 model it had left leaf nets with 243 ps edges (trial run top-19).
export CTS_CLOCK_WIRE_LAYER = M4 M5
# Most of the top's registers are behind clock gates, so the free-running
# registers lie thinly over the die, and clusters of 24 within 40 um gave
# leaf nets of up to 110 um with 170 ps leaf buffers. Clusters of 12 within
# 25 um and BUFx16f on the upper levels halved the negative slack after the
# tree on run top-7's placement (-986 ns against -1,896 ns); clusters of 8
# with BUFx24 were worse (-1,448 ns). The gates themselves are clustered the
# same way.
export CTS_BUF_LIST         = BUFx16f_ASAP7_75t_L BUFx12_ASAP7_75t_L BUFx8_ASAP7_75t_L
export CTS_CLUSTER_SIZE     = 12
export CTS_CLUSTER_DIAMETER = 25

# Macro clock pins come off the tree and are tapped from the register tree
# after it: the SRAMs 40 ps ahead of the middle of the range of the
# registers that write them, from a net within 40 um, and the partitions
# ahead of the mean of the registers they exchange words with by their own
# mean register latency, 296 ps at SS (midway between early and late, run
# cluster-23's netlist and parasitics timed alone). The partitions take an
# early net within 200 um, since the nets within 80 um of their clock pins
# arrive up to 127 ps late. Built on the tree, the partitions got a chain
# of delay buffers ahead of the top's registers, which left those about
# 1.2 ns deep (run top-7).
export MACRO_CLOCK_MASTERS  = fakeram7_64x256 40 40 so_cluster 296 200
export MACRO_CLOCK_PIN      = clk
# Each SRAM's tap is a buffer beside the tree net's driver, as each
# partition's is, in place of the SRAM's 25 fF pin and its wire on the net
# (runs/top_rebuild.rst, runs 14 to 16).
export SRAM_CLOCK_TAP_BUFFER = 1

# Clock gates are copied for every 12 registers near each other, each copy
# on ICGx3, so that every gate drives its registers without a subtree of its
# own (up to 564 registers across 370 um in run top-7, whose gate enables
# then lost about 250 ps). For the tree each gate hands its clock pin to a
# stand-in flip-flop at its place, so that one tree from the clock port
# (-clk_nets clk) serves gates and free-running registers alike: on run
# top-10's placement this took the total setup slack after the tree from
# -517 ns to -93.4 ns and the worst from -373.3 ps to -328.7 ps, in a third
# of the time (runs/top_clock_gates.rst). -balance_levels is left out: the
# tree was the same to the picosecond without it.
# A copy's group is halved too while it is more than 40 um wide or tall:
# run top-13 had 208 copies over 40 um (up to 140.6 um), one of them the
# 594 ps clock edge and the pulse-width misses at sign-off.
export CLOCK_GATE_SINKS     = 12
export CLOCK_GATE_MASTER    = ICGx3_ASAP7_75t_SL

# The free-running registers are grouped the same way behind BUFx3, whose
# delay equals the gate's from its clock pin (47.7 against 47.3 ps at SS,
# 33.0 against 32.7 ps at TT, into 15 fF), so that the gated registers are
# no longer clocked a cell later than the rest. On run top-13's placement
# this took the clock pins over 60 ps at TT from 1,998 to 314, while the
# skew between registers stayed at about 195 ps (trial runs top-16 and
# top-20, the project's clock check).
export FREE_REGISTER_BUFFER = BUFx3_ASAP7_75t_SL
export CLOCK_GATE_PROXY     = 1
export CLOCK_GATE_DIAMETER  = 40
export CTS_EXTRA_ARGS       = -macro_clustering_size 12 -macro_clustering_max_diameter 25 -clk_nets clk

# -----------------------------------------------------------------------------
# Designed trunk
# -----------------------------------------------------------------------------

# The tree above the gate copies and leaf buffers is built by cts.tcl from
# the floorplan (specification section 8) in place of the tree builder,
# whose own levels spread the leaf drivers over about 100 ps (runs top-19
# and top-20). Every clock cell from the root to the leaves is SLVT, so
# that all stages scale alike between corners: with an SLVT trunk over LVT
# levels and delay buffers, run top-24 had 42.5 ps of register skew at SS,
# 61.7 ps at TT and 73.9 ps at FF. On M4 and M5 wire a BUFx12f stage costs
# its own delay of about 25 ps plus 0.5 r c L^2, so stages 120 um apart
# take fewer buffers than 90 um for about the same delay per um. With eight
# columns of about 80 um, every leaf driver lies within 40 um in x of its
# column node.
export CTS_TRUNK            = 1
export CTS_TRUNK_BUFFER     = BUFx12f_ASAP7_75t_SL
export CTS_TRUNK_SEGMENT    = 120
export CTS_TRUNK_COLUMNS    = 8

# A tap serves up to 144 leaf drivers within 60 um, twelve cluster buffers
# of up to 12 leaf drivers within 40 um, the grouping of the gate copies.
export CTS_CLUSTER_BUFFER   = BUFx12f_ASAP7_75t_SL
export CTS_TAP_SINKS        = 144
export CTS_TAP_SPAN         = 60
export CTS_CLUSTER_SINKS    = 12
export CTS_CLUSTER_SPAN     = 40

# Masters for sizing ribs, taps and cluster buffers (the last being the
# fastest) and the leaf drivers' own families. The smallest are those that
# keep a 30 fF cluster net within the 60 ps slew at TT (BUFx6f 42 ps,
# BUFx4f 61 ps); with BUFx2 and BUFx3 allowed, trial run top-22 had 9,271
# clock pins over 60 ps. Between BUFx6f and BUFx16f a level can absorb
# about 12 ps of imbalance by size. A driver still early by more than 20 ps
# gets a BUFx2 ahead, which adds 20 to 35 ps, and up to four in a row: the
# spine's ribs arrive about 100 ps before the east zone's, and with one
# buffer a level trial run top-22 put 1,373 of them ahead of leaf drivers.
# Gate copies are sized from ICGx4 up: on ICGx3 in SLVT, 89 copies left
# their registers' clock pins over 60 ps at TT (run top-trunk-3).
export CTS_LEVEL_BUFFERS    = BUFx6f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL
export CTS_LEAF_GATES       = ICGx4_ASAP7_75t_SL ICGx5_ASAP7_75t_SL
export CTS_LEAF_BUFFERS     = BUFx3_ASAP7_75t_SL BUFx4f_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL
export CTS_DELAY_BUFFER     = BUFx2_ASAP7_75t_SL
export CTS_TAP_BUFFER       = BUFx16f_ASAP7_75t_SL
export CTS_DELAY_STEP       = 20
export CTS_DELAY_CHAIN      = 4

# Aim of each leaf driver's latest register against the target (ps) by the
# class of its registers, so that input port registers stand before the
# mean arrival and output port registers after it. These aims left 131
# input and 26 output port registers outside their windows at SS in trial
# 4 on run top-22's placement; aims of -45 and -15 took the register skew
# to 59 ps and left 245 output port registers early. On the M4/M5 model the
# mean stands about 29 ps below the target, and aims of -24 and 0 left 168
# input port registers up to 9.7 ps after it at SS (run top-trunk-3).
export CTS_PORT_OFFSETS     = input -38 output -6 both -14 other -14

export HOLD_SLACK_MARGIN    = 10
export HOLD_BUFFER_PERCENT  = 20

# -----------------------------------------------------------------------------
# Routing
# -----------------------------------------------------------------------------

# The platform takes a quarter of every layer's tracks. M2 and M4 keep more,
# as in the partition, whose detailed route used them without a violation.
# Run top-23's global route overflowed only on the horizontal layers.
export GRT_LAYER_ADJUSTMENTS     = {M2 0.20} {M4 0.10}

# The detailed router runs to its end. Two bounded rounds on run top-13
# left 9,407 violations over a global route that overflowed by 657.
export DETAILED_ROUTE_ITERATIONS = 64

# A global route that overflows stops the flow before detailed routing.
export GRT_OVERFLOW_LIMIT        = 50

# Five rip-up rounds left an overflow of 61 and 72 in about 60 cells at the
# pin channels' mouths (runs top-27 and top-28), so the route of the stage
# takes up to 30. The placement's estimate keeps 5, to stay comparable.
export GRT_CONGESTION_ITERATIONS = 30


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

# Setup repair after the tree, bounded to 300 passes: on run top-13's tree
# it took the worst setup slack from -328.1 to -156.4 ps and the total from
# -301.8 to -37.3 ns in 22 minutes on 4 threads, mostly by swapping 1,301
# cells to a faster flavour, and with the 40 um bound and the SRAM tap
# buffers (run top-16) it left -269.4 ps (total -156.3 ns) at the global
# route against -327.1 ps (-317.0 ns) in run top-13 (runs/top_rebuild.rst).
# On run top-13's tree (211 ps of skew) hold repair placed 18,543 buffers
# in 43 minutes and took only 41% of the total hold slack.

# Repair on the global route's parasitics: at the tree's placement
# estimate every functional D input met setup (worst +19.2 ps), but the
# global route of run top-28 read -250.4 ps on the long nets across the die
# (the position bus, the combiner's word gate enables, the SRAM write pins),
# -32.0 ps of hold at FF and 908 slew misses. With repair there, margins of
# 30 ps for setup and 15 ps for hold as in the partition, trial run top-29
# left functional setup at about -86 ps, hold at -6.3 ps at FF and 98 slew
# misses in 2 h 42 min on 8 threads, with no overflow after its second
# route. Scan shift paths are timed at the shift clock in the flow's mode.
export REPAIR_TIMING       = 1
export SETUP_REPAIR_PASSES = 300
export HOLD_REPAIR         = 1
export GRT_REPAIR          = 1
export GRT_SETUP_MARGIN    = 30
export GRT_HOLD_MARGIN     = 15

# After run top-29's setup repair the endpoints stood 7.4 ns in all below
# the 30 ps margin, so about met, and after its hold repair and a second
# full route at -68 ns, with queue 1's metadata registers up to 79 ps short
# on routes across the die. The second route is now incremental, and the
# first routes the most critical tenth of the nets first, resistance-aware,
# so that long ones can take the upper layers (M7 carried 3% of its tracks
# in run top-23).
export GRT_INCREMENTAL       = 1
export GRT_CRITICAL_NETS     = 10
export GRT_RESISTANCE_AWARE  = 1

# Hold repair after the tree, now that the designed trunk holds register
# skew near 40 ps. The chains are stitched again by clock leaf first, as in
# the partition, so that a shift path runs between neighbours of one leaf.
export SCAN_ORDER_BY_LEAF       = 1
export SCAN_ORDER_BRANCH_LEVELS = 3
export SCAN_ORDER_TOLERANCE     = 4

# -----------------------------------------------------------------------------
# Repair round after the detailed route
# -----------------------------------------------------------------------------

# The round's settings stand apart, so that a change there does not route
# the top again.
include flow/tropea_so/repair.mk
