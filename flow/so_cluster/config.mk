# =============================================================================
# config.mk : flow settings of the so_cluster partition
# =============================================================================

export DESIGN_NAME     = so_cluster
export DESIGN_NICKNAME = so_cluster
export PLATFORM        = asap7

# -----------------------------------------------------------------------------
# Sources
# -----------------------------------------------------------------------------

export VERILOG_FILES   = $(shell python3 flow/scripts/design_files.py designs/so_cluster.json)
export SDC_FILE        = flow/constraints/so_cluster.sdc
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x128.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib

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

export CORNERS            = slow fast
export SLOW_LIB_FILES     = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES     = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export TYPICAL_LIB_FILES  = $(TC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# -----------------------------------------------------------------------------
# Floorplan
# -----------------------------------------------------------------------------

# 170.1 x 130.95 um is 3,130 sites by 481 rows inside the margin, and puts
# the placed cells and banks at 47% of the core.
export DIE_WIDTH       = 170.1
export DIE_HEIGHT      = 130.95
export CORE_MARGIN     = 0.54
export MACRO_HALO      = 2.0
export BANK_GAP        = 12.0
export CHANNEL_CELL_HEIGHT = 42.0
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M5
export MIN_CLK_ROUTING_LAYER = M4
export PIN_LAYER_VERTICAL   = M5
export PIN_LAYER_HORIZONTAL = M4

# -----------------------------------------------------------------------------
# Power grid
# -----------------------------------------------------------------------------

# layer, width, spacing, pitch and offset (um) of each strap pair
export PDN_STRAPS = {M5 0.12 0.072 5.4 2.7}

# -----------------------------------------------------------------------------
# Placement
# -----------------------------------------------------------------------------

export FLOW_DONT_USE      = *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4*
export PORT_BUFFER_TCL    = flow/so_cluster/port_buffers.tcl
export PLACE_DENSITY      = 0.45
export SCAN_CHAINS        = 4
export CELL_PAD_GLOBAL    = 1
export CELL_PAD_DETAIL    = 0
export DETAIL_MAX_DISPLACEMENT = 27 27
export SLEW_MARGIN        = 20
export CAP_MARGIN         = 20
export SETUP_SLACK_MARGIN = 0
export TNS_END_PERCENT    = 100
export MAX_UTILIZATION    = 70

# Rip-up rounds of the global route that estimates congestion after
# placement; the figure is comparable only between runs with equal rounds.
export CONGESTION_ITERATIONS = 20

# Clock tree and routing settings stand apart, so that a change there does
# not place the partition again.
include flow/so_cluster/backend.mk
