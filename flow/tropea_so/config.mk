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
# box, and the later stages read the views of its routed database. The
# partition's bank view is read as well, only so that the front end accepts
# the partition's sources, which come with the top's.
export CLUSTER_VIEW_DIR  ?= build/so_cluster/views
export VERILOG_FILES      = $(shell python3 flow/scripts/design_files.py designs/tropea_so.json)
export SDC_FILE           = flow/constraints/tropea_so.sdc
export SYNTH_BLACKBOXES   = so_cluster
export SYNTH_CANONICALIZE_TCL = flow/scripts/synth_blocks.tcl
export ADDITIONAL_LEFS    = $(PLATFORM_DIR)/lef/fakeram7_64x256.lef $(CLUSTER_VIEW_DIR)/so_cluster.lef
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
export SLOW_LIB_FILES  = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS) $(CLUSTER_VIEW_DIR)/so_cluster_slow.lib
export FAST_LIB_FILES  = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS) $(CLUSTER_VIEW_DIR)/so_cluster_fast.lib
export TYPICAL_LIB_FILES = $(TC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS) $(CLUSTER_VIEW_DIR)/so_cluster_typical.lib

# -----------------------------------------------------------------------------
# Layout stages
# -----------------------------------------------------------------------------

# Floorplan and placement settings stand apart, so that a change to them
# does not start synthesis again.
include flow/tropea_so/layout.mk

# Clock tree and routing settings stand apart, so that a change there does
# not place the top again.
include flow/tropea_so/backend.mk
