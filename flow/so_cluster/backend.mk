# =============================================================================
# backend.mk : clock tree and routing settings of so_cluster
# =============================================================================

# -----------------------------------------------------------------------------
# Clock tree
# -----------------------------------------------------------------------------

export CTS_ROOT_BUF         = BUFx12_ASAP7_75t_L
# Clusters of 24 within 40 um left 11 sinks 30 to 58 um from their leaf
# driver in run cluster-13, two of which had 245 ps of clock slew at TT.
# Clusters of 12 within 25 um, as at the top, and BUFx16f on the upper
# levels keep the leaf nets short.
export CTS_BUF_LIST         = BUFx16f_ASAP7_75t_L BUFx12_ASAP7_75t_L BUFx8_ASAP7_75t_L
export CTS_CLUSTER_SIZE     = 12
export CTS_CLUSTER_DIAMETER = 25

# Bank clock pins are tapped from the register tree about 40 ps ahead of
# the registers that drive them, from a net within 60 um, since every bank
# input needs about 50 ps of hold.
export MACRO_CLOCK_MASTERS  = fakeram_256x128 40 60
export MACRO_CLOCK_PIN      = clk
export CLOCK_GATE_SINKS     =
export CTS_EXTRA_ARGS       = -macro_clustering_size 12 -macro_clustering_max_diameter 25

export HOLD_SLACK_MARGIN    = 5
export HOLD_BUFFER_PERCENT  = 20

# The chains are stitched by place before the tree exists, and on run
# cluster-21's tree 633 of their hops missed hold at FF, most of them next
# to a leaf behind a clock gate. Stitched again after the tree, leaf by leaf
# and from the latest leaf to the earliest in steps of 4 ps inside each
# branch three drivers above the leaves, 7 missed and hold repair added 334
# buffers instead of 1,705 (runs/cluster_scan_order.rst).
export SCAN_ORDER_BY_LEAF       = 1
export SCAN_ORDER_BRANCH_LEVELS = 3
export SCAN_ORDER_TOLERANCE     = 4

# -----------------------------------------------------------------------------
# Routing
# -----------------------------------------------------------------------------

# Layer and capacity reduction, over the platform's 0.25 on every layer.
# The band under B1 carries the bank write and read buses between the west
# channel and the intake and crossbar. After the tree it overflowed by 250
# at 0.20 on M2 and M4, and routed clean with M4 at 0.10.
export GRT_LAYER_ADJUSTMENTS     = {M2 0.20} {M4 0.10}
export GRT_OVERFLOW_LIMIT        = 50

# Setup repair on the global route's parasitics aims this far above met.
# On run cluster-18 the global route read -29.7 ps at SS after its repair
# and sign-off's extraction of the routed layout -60.4 ps, a gap of 30.7 ps
# (runs/cluster_closure.rst).
export GRT_SETUP_MARGIN          = 30

# Hold repair on the global route's parasitics aims this far above met. With
# the chains by clock leaf, paths into the intake's descriptor entries left
# at +5 ps there read -13.8 ps at FF after the detailed route (run
# cluster-scan-2), and at 15 ps the routed partition met hold at both corners
# (run cluster-scan-3, runs/cluster_scan_order.rst).
export GRT_HOLD_MARGIN           = 15
export DETAILED_ROUTE_ITERATIONS = 64


# -----------------------------------------------------------------------------
# Repair round after the detailed route
# -----------------------------------------------------------------------------

# Setup and hold are repaired on extracted parasitics, with margins for the
# nets that are routed again, and hold keeps the margin that flat timing
# across the hierarchy takes from a block (4 to 6 ps). Clock sinks more than
# ECO_CLOCK_REACH um from their leaf driver move to a nearer leaf of the
# same tree whose arrival is within ECO_CLOCK_SKEW ps. Port registers move
# to a leaf within ECO_PORT_REACH um that clocks them inside their window
# of ECO_PORT_WINDOW ps around the mean arrival. The detailed route, which
# stops with DRT-1231 on kept wires, runs again up to ECO_ROUTE_RETRIES
# times without the wires of the named cell's nets.
#
# The round with the repair tools lost setup on the rerouted nets: with it,
# run cluster-19 routed clean after one retry, but setup fell to -489.6 ps
# at SS, and without port moves and layer reductions (run cluster-20) it
# still fell to -233.8 ps. The round now runs in its exact form
# (ECO_EXACT): the drivers of slew misses are resized, or buffered where no
# size serves, the setup misses get threshold swaps and single-step
# upsizing on their own paths, and each hold miss one delay cell from
# ECO_HOLD_CELLS. Clock sinks and port registers stay on their leaves, and
# the round's global route counts only the kept wires. A new route changes
# the slew and coupling of the nets it touches, so the round is repeated on
# its own extraction, up to ECO_ROUNDS times (run cluster-24).
export ECO_REPAIR              = 1
export ECO_EXACT               = 1
export ECO_ROUNDS              = 3
export ECO_CLOCK_REACH         = 0
export ECO_CLOCK_SKEW          = 20
export ECO_SETUP_MARGIN        = 10
export ECO_HOLD_MARGIN         = 10
export ECO_SLEW_MARGIN         = 5
export ECO_SLEW_REROUTE_MARGIN = 20
# The delay cells stay barred from the repair tools (FLOW_DONT_USE) and are
# named here for the round alone.
export ECO_HOLD_CELLS          = HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R
export ECO_PORT_WINDOW         = 0
export ECO_PORT_REACH          = 30
export ECO_PORT_GUARD          = 5
export ECO_LAYER_ADJUSTMENTS   = {M2 0} {M3 0} {M4 0} {M5 0}
export ECO_ROUTE_RETRIES       = 3
