# =============================================================================
# config.mk : flow settings of the tropea_so top level
# =============================================================================

export DESIGN_NAME     = tropea_so
export DESIGN_NICKNAME = tropea_so
export PLATFORM        = asap7

# -----------------------------------------------------------------------------
# Sources
# -----------------------------------------------------------------------------

# The partition is a hardened block: synthesis keeps so_cluster as a black
# box, and the later stages read the views of its placed database. The
# partition's bank view is read as well, only so that the front end accepts
# the partition's sources, which come with the top's.
export VERILOG_FILES      = $(shell python3 flow/scripts/design_files.py designs/tropea_so.json)
export SDC_FILE           = flow/constraints/tropea_so.sdc
export SYNTH_BLACKBOXES   = so_cluster
export SYNTH_CANONICALIZE_TCL = flow/scripts/synth_blocks.tcl
export ADDITIONAL_LEFS    = $(PLATFORM_DIR)/lef/fakeram7_64x256.lef build/so_cluster/so_cluster.lef
export ADDITIONAL_LIBS    = $(PLATFORM_DIR)/lib/NLDM/fakeram7_64x256.lib \
                            $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib

# -----------------------------------------------------------------------------
# Synthesis
# -----------------------------------------------------------------------------

# LVT comes first, so flops and clock buffers are LVT.
export CORNER                  = WC
export ASAP7_USE_VT            = LVT RVT SLVT
export SYNTH_HDL_FRONTEND      = slang
export SYNTH_HIERARCHICAL      = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0
export SYNTH_ARGS              = -noabc
export ADDER_MAP_FILE          =
export ABC_CLOCK_PERIOD_IN_PS  = 909

# -----------------------------------------------------------------------------
# Timing corners
# -----------------------------------------------------------------------------

export CORNERS         = slow fast
export SLOW_LIB_FILES  = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS) build/so_cluster/so_cluster_slow.lib
export FAST_LIB_FILES  = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS) build/so_cluster/so_cluster_fast.lib

# -----------------------------------------------------------------------------
# Floorplan
# -----------------------------------------------------------------------------

export DIE_WIDTH             = 560.0
export DIE_HEIGHT            = 350.0
export CORE_MARGIN           = 0.54
export MACRO_HALO            = 2.0
export PARTITION_EDGE_GAP    = 2.16
export PARTITION_WEST_X      = 70.0
export PARTITION_EAST_X      = 240.0
export LINE_STORE_OFFSET     = 28.0
export COMMIT_REGION_HEIGHT        = 20.0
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

# layer, width, spacing, pitch and offset (um) of each strap pair
export PDN_STRAPS = {M5 0.12 0.072 10.8 5.4} {M6 0.288 0.096 10.8 2.7} {M7 0.544 0.128 21.6 10.8}

# -----------------------------------------------------------------------------
# Placement
# -----------------------------------------------------------------------------

export FLOW_DONT_USE      = *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4*
export PLACE_DENSITY      = 0.65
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
