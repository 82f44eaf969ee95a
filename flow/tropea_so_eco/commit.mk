# =============================================================================
# commit.mk : synthesis of the ECO revision's commit loop
# =============================================================================

# The commit loop of the ECO revision, synthesised alone with the top's
# synthesis settings, so that its changed registers' cones can be carried
# into the routed top.
export DESIGN_NAME     = so_commit
export DESIGN_NICKNAME = so_commit_eco
export PLATFORM        = asap7

ECO_SOURCE ?= build/eco/src/rtl
export VERILOG_FILES = $(ECO_SOURCE)/common/so_pkg.sv \
                       $(ECO_SOURCE)/common/so_clock_gate.sv \
                       $(ECO_SOURCE)/top/so_commit_counter.sv \
                       $(ECO_SOURCE)/top/so_commit_bit.sv \
                       $(ECO_SOURCE)/top/so_commit.sv
export SDC_FILE      = flow/tropea_so_eco/commit.sdc

# Synthesis, as in flow/tropea_so/config.mk
export CORNER                  = WC
export ASAP7_USE_VT            = LVT RVT SLVT
export SYNTH_HDL_FRONTEND      = slang
export SYNTH_HIERARCHICAL      = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0
export SYNTH_ARGS              = -noabc
export ADDER_MAP_FILE          =
export ABC_CLOCK_PERIOD_IN_PS  = 909
