# =============================================================================
# Makefile : build, test and sign-off targets of Tropea-SO
# =============================================================================

SHELL      := /bin/bash
.ONESHELL:
.SHELLFLAGS := -eo pipefail -c

export TMPDIR    ?= /tmp
export FLOW_HOME ?= /opt/orfs/flow
export PDK_ROOT  ?= /opt/pdk

PYTHON  ?= python3
SIGNOFF ?= signoff
JOBS    ?= 4

LEVELS := so_cluster tropea_so

.PHONY: all test ci cases model-test bench mutants early early-so_cluster early-tropea_so

all: test

# -----------------------------------------------------------------------------
# Generated bench inputs
# -----------------------------------------------------------------------------

cases:
	$(PYTHON) model/gen_cases.py
	$(PYTHON) model/gen_eco_cases.py
	$(PYTHON) model/gen_cluster_cases.py

# The commit-loop model checks a trace of its own and a damaged copy of it,
# in the base revision and in the ECO revision's independent mode.
model-test:
	$(PYTHON) -m model.commit

# -----------------------------------------------------------------------------
# Function: design and bench at each level and of the ECO revision, through
# signoff
# -----------------------------------------------------------------------------

bench: $(LEVELS:%=bench-%) bench-tropea_so_eco

bench-%:
	$(SIGNOFF) run signoff/$*.toml --only lock,design,bench,coverage -j $(JOBS) --out build/signoff/$*.bench

mutants: $(LEVELS:%=mutants-%)

mutants-%:
	$(SIGNOFF) run signoff/$*.toml --only mutants -j $(JOBS) --out build/signoff/$*.mutants

# -----------------------------------------------------------------------------
# ECO revision: the frozen sources copied and patched, then judged as a design
# of its own
# -----------------------------------------------------------------------------

ECO_SRC     := build/eco/src
ECO_PATCHES := $(sort $(wildcard eco/*.patch))

.PHONY: eco-rtl eco-size

# Every patch in eco/ applies in name order, and none may need fuzz.
eco-rtl:
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)
	cp -r rtl sim tb $(ECO_SRC)/
	for patch in $(ECO_PATCHES); do
	  patch -p1 --fuzz=0 --forward --no-backup-if-mismatch --quiet -d $(ECO_SRC) -i $(CURDIR)/$$patch
	done

bench-tropea_so_eco mutants-tropea_so_eco: eco-rtl eco-removed

# Cells of the commit loop in both revisions, as gates before ABC and mapped
# to the worst-case library. ABC restructures the whole loop on each run, so
# only the gates before it show the change itself.
ECO_LIB_DIR = $(FLOW_HOME)/platforms/asap7/lib/NLDM
ECO_LIBS    = $(wildcard $(foreach group,AO INVBUF OA SEQ SIMPLE,$(ECO_LIB_DIR)/asap7sc7p5t_$(group)_RVT_SS_nldm_*.lib*))
ECO_LIB_ARGS = $(foreach lib,$(ECO_LIBS),-liberty $(lib))

eco-size: eco-rtl
	mkdir -p build/eco/size
	for revision in base eco; do
	  source=rtl/top
	  test $$revision = base || source=$(ECO_SRC)/rtl/top
	  yosys -q -l build/eco/size/so_commit_$$revision.log -p "
	    $(foreach lib,$(ECO_LIBS),read_liberty -lib $(lib);)
	    read_slang $$source/so_commit.sv $$source/so_commit_counter.sv $$source/so_commit_bit.sv rtl/common/so_clock_gate.sv --top so_commit
	    synth -top so_commit -flatten -noabc
	    opt_clean
	    tee -q -o build/eco/size/so_commit_$${revision}_gates.txt stat
	    dfflibmap $(ECO_LIB_ARGS)
	    abc $(ECO_LIB_ARGS)
	    opt_clean
	    tee -q -o build/eco/size/so_commit_$${revision}_asap7.txt stat $(ECO_LIB_ARGS)"
	done
	diff build/eco/size/so_commit_base_gates.txt build/eco/size/so_commit_eco_gates.txt | grep -E '^[<>] +[0-9]+ +(cells|[$$])' || true
	grep -H -E ' cells$$|DFF' build/eco/size/so_commit_*_asap7.txt

# -----------------------------------------------------------------------------
# Other LANES: short benches at 2 and 3 lanes, packing rate in proportion
# -----------------------------------------------------------------------------

# Each level is built with SO_LANES defined, from a design description that
# designs/lanes.py writes with its own short list of runs.
LANES_OTHER := 2 3

.PHONY: lanes-bench

lanes-bench:
	failed=0
	for lanes in $(LANES_OTHER); do
	  for level in $(LEVELS); do
	    $(PYTHON) designs/lanes.py $$level $$lanes --out build/designs/$$level-lanes$$lanes.json
	    $(SIGNOFF) run signoff/$$level.toml -D variant=-lanes$$lanes -D designs=build/designs \
	      --only design,bench -j $(JOBS) --out build/signoff/$$level-lanes$$lanes.bench || failed=1
	  done
	done
	test $$failed -eq 0

# -----------------------------------------------------------------------------
# Port faults: their cases alone, one run for each fault
# -----------------------------------------------------------------------------

PORT_RUNS := +test=idle_flush,idle_counter,idle_reset \
             +test=reset_valid \
             +test=draw_reuse,reuse_random1,reuse_random2,reuse_random3,reuse_random4,reuse_random5,reuse_random6

.PHONY: bench-ports

bench-ports:
	mkdir -p build/designs
	$(PYTHON) -c 'import json, sys; design = json.load(open("designs/tropea_so.json")); design["bench"]["plusargs"] = sys.argv[1:]; print(json.dumps(design, indent=2))' \
	  $(PORT_RUNS) > build/designs/tropea_so-ports.json
	$(SIGNOFF) run signoff/tropea_so.toml -D variant=-ports -D designs=build/designs \
	  --only design,bench -j $(JOBS) --out build/signoff/tropea_so-ports.bench

# -----------------------------------------------------------------------------
# LANES 4 unchanged: the partition's RTL proved equal to the frozen commit
# -----------------------------------------------------------------------------

FROZEN_RTL ?= ec179bb

# The commit that proved the LANES fix. Later partition changes are deliberate
# (the declaration sequencer's registered compare), so the proof runs on that
# commit's own tree.
LANES_RTL  ?= 1eeee7d
LANES_TREE  = build/checks/equiv/lanes_tree
GIT_DIR_ABS = $(shell git rev-parse --absolute-git-dir)

.PHONY: equiv-lanes4

# The proof takes about ten minutes on one thread, the damaged copy as long,
# so it runs outside CI.
equiv-lanes4:
	rm -rf $(LANES_TREE) && mkdir -p $(LANES_TREE)
	git archive $(LANES_RTL) | tar -x -C $(LANES_TREE)
	(cd $(LANES_TREE) && GIT_DIR=$(GIT_DIR_ABS) $(PYTHON) tests/equiv/rtl_equiv.py --level so_cluster \
	  --base $(FROZEN_RTL) --out $(CURDIR)/build/checks/equiv/so_cluster)
	git diff --quiet $(FROZEN_RTL) $(LANES_RTL) -- rtl/top
	(cd $(LANES_TREE) && $(call must_fail,GIT_DIR=$(GIT_DIR_ABS) $(PYTHON) tests/equiv/rtl_equiv.py \
	  --level so_cluster --base $(FROZEN_RTL) --edit tests/cases/equiv/so_xbar_run_on.json \
	  --out $(CURDIR)/build/checks/equiv/case_run_on))

# -----------------------------------------------------------------------------
# AXI master with its line registers rebuilt: ports proved equal to the commit
# before the change
# -----------------------------------------------------------------------------

AXI_WR_BASE ?= 7657385

# The last commit of the rebuilt master before its reset and idle terms were
# changed on purpose (AXI valids low from the first reset edge, flushes and
# counter writes in axi_idle), so the proof runs on that commit's own tree.
AXI_WR_RTL  ?= 9b79dcc
AXI_WR_TREE  = build/checks/equiv/axi_wr_tree

.PHONY: equiv-axi-wr

# Functional mode only (scan_en low), from any state that a reset leads to.
# The proof takes about two minutes on one thread, the damaged copy seconds.
equiv-axi-wr:
	rm -rf $(AXI_WR_TREE) && mkdir -p $(AXI_WR_TREE)
	git archive $(AXI_WR_RTL) | tar -x -C $(AXI_WR_TREE)
	(cd $(AXI_WR_TREE) && GIT_DIR=$(GIT_DIR_ABS) $(PYTHON) tests/equiv/axi_wr_equiv.py --base $(AXI_WR_BASE) \
	  --out $(CURDIR)/build/checks/equiv/so_axi_wr)
	(cd $(AXI_WR_TREE) && $(call must_fail,GIT_DIR=$(GIT_DIR_ABS) $(PYTHON) tests/equiv/axi_wr_equiv.py \
	  --base $(AXI_WR_BASE) --edit tests/cases/equiv/so_axi_wr_held_on_load.json \
	  --out $(CURDIR)/build/checks/equiv/case_held_on_load))

# -----------------------------------------------------------------------------
# Reorder queue: ports proved equal to the revision before its metadata write
# was registered
# -----------------------------------------------------------------------------

QUEUE_BASE ?= 7657385

.PHONY: equiv-queue

# The proof takes about six minutes on two threads (base case and induction
# side by side). The damaged copy reads no pending write and fails in its
# base case within a minute. The cone check must fail on the base revision,
# whose entries are written in the cycle of the pop.
equiv-queue:
	$(PYTHON) tests/equiv/queue_equiv.py --base $(QUEUE_BASE) --out build/checks/equiv/so_reorder_queue
	$(call must_fail,$(PYTHON) tests/equiv/queue_equiv.py --base $(QUEUE_BASE) \
	  --edit tests/cases/equiv/so_queue_no_bypass.json --out build/checks/equiv/case_no_bypass)
	$(PYTHON) tests/equiv/queue_cone.py --out build/checks/equiv/queue_cone
	$(call must_fail,$(PYTHON) tests/equiv/queue_cone.py --base $(QUEUE_BASE) --out build/checks/equiv/case_cone_base)

# -----------------------------------------------------------------------------
# Constraints and taps before routing: the partition placed, the top synthesised
# -----------------------------------------------------------------------------

early: early-so_cluster early-tropea_so

early-so_cluster: build/so_cluster/5_gpl.odb
	$(SIGNOFF) run signoff/so_cluster.toml --early build/so_cluster/5_gpl.odb -j $(JOBS) --out build/signoff/so_cluster.early

early-tropea_so: build/tropea_so/1_synth.v
	$(SIGNOFF) run signoff/tropea_so.toml --early build/tropea_so/1_synth.v -j $(JOBS) --out build/signoff/tropea_so.early

# -----------------------------------------------------------------------------
# Own checks: reset in four states, scan shift through every chain
# -----------------------------------------------------------------------------

# Each check also runs once on a damaged input, where it must report a
# fault (exit 1); an exit of 2 means that it could not run.
must_fail = rc=0; $(1) || rc=$$?; test $$rc -eq 1

.PHONY: xprop xprop-netlist scan-cluster scan-top checks-cases

xprop:
	$(PYTHON) tests/xprop/reset_xprop.py --level so_cluster --view rtl --out build/checks/xprop/so_cluster_rtl
	$(PYTHON) tests/xprop/reset_xprop.py --level tropea_so --view rtl --out build/checks/xprop/tropea_so_rtl

xprop-netlist: build/so_cluster/1_synth.v build/tropea_so/1_synth.v
	$(PYTHON) tests/xprop/reset_xprop.py --level so_cluster --view netlist --out build/checks/xprop/so_cluster_netlist
	$(PYTHON) tests/xprop/reset_xprop.py --level tropea_so --view netlist --out build/checks/xprop/tropea_so_netlist

SCAN_STAGE ?= 10_final

scan-cluster: build/so_cluster/$(SCAN_STAGE).odb
	$(PYTHON) tests/scan/scan_shift.py --level so_cluster --netlist $< --out build/checks/scan/so_cluster

scan-top: build/tropea_so/$(SCAN_STAGE).odb build/so_cluster/$(SCAN_STAGE).odb
	$(PYTHON) tests/scan/scan_shift.py --level tropea_so --netlist $< \
	  --partition build/so_cluster/$(SCAN_STAGE).odb --out build/checks/scan/tropea_so

checks-cases:
	$(call must_fail,$(PYTHON) tests/xprop/reset_xprop.py --level so_cluster --view rtl \
	  --edit tests/cases/xprop/so_out_valid_unreset.json --out build/checks/xprop/case_unreset)
	$(PYTHON) tests/scan/scan_shift.py --level scan_case --netlist tests/cases/scan/chains_good.v \
	  --patch tests/cases/scan/patch_good.txt --out build/checks/scan/case_good
	$(call must_fail,$(PYTHON) tests/scan/scan_shift.py --level scan_case --netlist tests/cases/scan/chains_good.v \
	  --patch tests/cases/scan/patch_absent.txt --out build/checks/scan/case_absent)
	$(call must_fail,$(PYTHON) tests/scan/scan_shift.py --level scan_case \
	  --netlist tests/cases/scan/chains_cut.v --out build/checks/scan/case_cut)
	$(call must_fail,$(PYTHON) tests/scan/scan_shift.py --level scan_case \
	  --netlist tests/cases/scan/chains_hold.v --out build/checks/scan/case_hold)

include flow/Makefile.inc

# -----------------------------------------------------------------------------
# Hand-off views of the block: LEF, Liberty a corner per session, netlist,
# parasitics, constraints and GDS
# -----------------------------------------------------------------------------

TOP_VIEW_DIR = build/tropea_so/views
TOP_VIEWS    = $(TOP_VIEW_DIR)/tropea_so.lef $(foreach corner,slow typical fast,$(TOP_VIEW_DIR)/tropea_so_$(corner).lib)

$(TOP_VIEWS) &: build/tropea_so/10_final.odb flow/scripts/abstract.tcl flow/scripts/parasitics.tcl
	for corner in slow typical fast; do
	  VIEW_CORNER=$$corner VIEW_STAGE=10_final $(call openroad,tropea_so,flow/scripts/abstract.tcl,views_$$corner)
	done

$(TOP_VIEW_DIR)/tropea_so.%: build/tropea_so/10_final.%
	mkdir -p $(@D)
	cp $< $@

build/tropea_so/10_final.v build/tropea_so/10_final.spef build/tropea_so/10_final.sdc: build/tropea_so/10_final.odb

.PHONY: views top-views
top-views: $(TOP_VIEWS) $(foreach kind,v spef sdc gds,$(TOP_VIEW_DIR)/tropea_so.$(kind))
views: cluster-views top-views

# ECO revision's top, from the final stage on its own build folder
ECO_VIEW_DIR = $(ECO_BUILD)/views
ECO_VIEWS    = $(ECO_VIEW_DIR)/tropea_so.lef $(foreach corner,slow typical fast,$(ECO_VIEW_DIR)/tropea_so_$(corner).lib)

$(ECO_VIEWS) &: $(ECO_BUILD)/10_final.odb flow/scripts/abstract.tcl flow/scripts/parasitics.tcl
	for corner in slow typical fast; do
	  VIEW_CORNER=$$corner VIEW_STAGE=10_final $(call eco_openroad,flow/scripts/abstract.tcl,views_$$corner)
	done

$(ECO_VIEW_DIR)/tropea_so.%: $(ECO_BUILD)/10_final.%
	mkdir -p $(@D)
	cp $< $@

$(ECO_BUILD)/10_final.v $(ECO_BUILD)/10_final.spef $(ECO_BUILD)/10_final.sdc: $(ECO_BUILD)/10_final.odb

.PHONY: eco-views
eco-views: $(ECO_VIEWS) $(foreach kind,v spef sdc gds,$(ECO_VIEW_DIR)/tropea_so.$(kind))

# Constraints of each mode, one mode a session. The final stage writes only
# the flow's own mode, which leaves scan_en free.
VIEW_MODES       = func shift
CLUSTER_MODE_SDC = $(foreach mode,$(VIEW_MODES),$(CLUSTER_VIEW_DIR)/so_cluster_$(mode).sdc)
TOP_MODE_SDC     = $(foreach mode,$(VIEW_MODES),$(TOP_VIEW_DIR)/tropea_so_$(mode).sdc)
ECO_MODE_SDC     = $(foreach mode,$(VIEW_MODES),$(ECO_VIEW_DIR)/tropea_so_$(mode).sdc)

$(CLUSTER_MODE_SDC) &: build/so_cluster/10_final.odb flow/scripts/mode_sdc.tcl flow/scripts/parasitics.tcl flow/constraints/so_cluster.sdc
	for mode in $(VIEW_MODES); do
	  SIGNOFF_MODE=$$mode VIEW_STAGE=10_final $(call openroad,so_cluster,flow/scripts/mode_sdc.tcl,sdc_$$mode)
	done

$(TOP_MODE_SDC) &: build/tropea_so/10_final.odb $(CLUSTER_VIEWS) flow/scripts/mode_sdc.tcl flow/scripts/parasitics.tcl flow/constraints/tropea_so.sdc
	for mode in $(VIEW_MODES); do
	  SIGNOFF_MODE=$$mode VIEW_STAGE=10_final $(call openroad,tropea_so,flow/scripts/mode_sdc.tcl,sdc_$$mode)
	done

$(ECO_MODE_SDC) &: $(ECO_BUILD)/10_final.odb $(CLUSTER_VIEWS) flow/scripts/mode_sdc.tcl flow/scripts/parasitics.tcl flow/constraints/tropea_so.sdc
	for mode in $(VIEW_MODES); do
	  SIGNOFF_MODE=$$mode VIEW_STAGE=10_final $(call eco_openroad,flow/scripts/mode_sdc.tcl,sdc_$$mode)
	done

# -----------------------------------------------------------------------------
# Hand-off of both revisions: the top's views with the partition's beside
# them, one folder a revision
# -----------------------------------------------------------------------------

# The kit's extraction rules hold one model, and OpenRCX refuses a second
# corner on the same model (RCX-0433), so each corner's SPEF is the final
# stage's one extraction under that corner's name. The partitions are frozen
# by the ECO, so both folders get the same partition views.
HANDOFF_DIR = build/handoff

.PHONY: handoff
handoff: cluster-views top-views eco-views $(CLUSTER_MODE_SDC) $(TOP_MODE_SDC) $(ECO_MODE_SDC)
	rm -rf $(HANDOFF_DIR)
	for revision in base eco; do
	  folder=$(HANDOFF_DIR)/$$revision
	  top=$(TOP_VIEW_DIR)
	  test $$revision = base || top=$(ECO_VIEW_DIR)
	  mkdir -p $$folder
	  for level in tropea_so:$$top so_cluster:$(CLUSTER_VIEW_DIR); do
	    design=$${level%%:*}
	    views=$${level#*:}
	    cp $$views/$$design.gds $$views/$$design.lef $$views/$$design.v $$folder/
	    for corner in slow typical fast; do
	      cp $$views/$${design}_$$corner.lib $$folder/
	      cp $$views/$$design.spef $$folder/$${design}_$$corner.spef
	    done
	    for mode in $(VIEW_MODES); do
	      cp $$views/$${design}_$$mode.sdc $$folder/
	    done
	  done
	done

# -----------------------------------------------------------------------------
# Sign-off: every level rebuilt to GDS, the command and the own scripts
# -----------------------------------------------------------------------------

# Each run has its own folder. The top's check of its levels reads the
# partition's report under build/signoff, so the partition runs first.
.PHONY: signoff-so_cluster signoff-tropea_so signoff-scripts flat-timing clock-checks final-checks

# A whole run writes its figures to runs/signoff.csv, which the record
# check of each level reads.
SIGNOFF_FLAGS ?= --record

signoff-so_cluster: build/so_cluster/10_final.gds cluster-views
	$(SIGNOFF) run signoff/so_cluster.toml -j $(JOBS) $(SIGNOFF_FLAGS) --out build/signoff/so_cluster

build/tropea_so/10_final.gds: build/so_cluster/views/so_cluster.gds

signoff-tropea_so: build/tropea_so/10_final.gds signoff-so_cluster
	$(SIGNOFF) run signoff/tropea_so.toml -j $(JOBS) $(SIGNOFF_FLAGS) --out build/signoff/tropea_so

# OpenROAD script on the build folder of a level or of the ECO revision:
# $(call check_openroad,NAME,SCRIPT,LOG)
check_openroad = $(if $(filter tropea_so_eco,$(1)),$(call eco_openroad,$(2),$(3)),$(call openroad,$(1),$(2),$(3)))

# Flat timing over the hierarchy reads the netlists and parasitics that the
# sign-off runs of a revision's top and of the partition extracted, one
# corner per session: $(call flat_timing,TARGET,REVISION)
define flat_timing
$(1):
	failed=0
	for corner in slow fast; do
	  FLAT_CORNER=$$$$corner TOP_OUT=build/signoff/$(2) CLUSTER_OUT=build/signoff/so_cluster SIGNOFF_MODE=func \
	    FLAT_BUILD=build/checks/flat/$(2) \
	    $$(call check_openroad,$(2),flow/scripts/flat_timing.tcl,flat_timing_$$$$corner) OPENROAD_EXE=$$$$(command -v sta) || failed=1
	done
	test $$$$failed -eq 0

part-$(1): part-signoff-so_cluster part-signoff-$(2)
	@$$(PART) $(1) $$(foreach level,so_cluster $(2),$$(foreach file,layout/final.v parasitics/SS.spef parasitics/FF.spef,\
	  build/signoff/$$(level)/$$(file))) flow/scripts/flat_timing.tcl flow/scripts/parasitics.tcl $$(call level_settings,tropea_so) $$(CLUSTER_VIEWS) -- \
	  $$(MAKE) --no-print-directory $(1)
endef

$(eval $(call flat_timing,flat-timing,tropea_so))
$(eval $(call flat_timing,flat-timing-eco,tropea_so_eco))

# Clock targets after the tree, floorplan and scan targets on the routed
# levels. Each level is checked even when the other fails.
clock-checks: build/so_cluster/10_final.odb build/tropea_so/10_final.odb
	failed=0
	CHECK_STAGE=10_final $(call openroad,so_cluster,flow/scripts/check_clock.tcl,check_clock) || failed=1
	CHECK_STAGE=10_final $(TOP_CLOCK_TARGETS) $(call openroad,tropea_so,flow/scripts/check_clock.tcl,check_clock) || failed=1
	test $$failed -eq 0

final-checks: build/so_cluster/10_final.odb build/tropea_so/10_final.odb
	failed=0
	for level in so_cluster tropea_so; do
	  CHECK_STAGE=10_final $(call openroad,$$level,flow/check_floorplan.tcl,check_floorplan) || failed=1
	done
	test $$failed -eq 0

# Every script runs even when an earlier one fails, and the target fails
# when any did.
signoff-scripts:
	failed=0
	for target in flat-timing clock-checks final-checks xprop xprop-netlist checks-cases floorplan-cases trace-base; do
	  $(MAKE) $$target || failed=1
	done
	$(MAKE) scan-cluster scan-top SCAN_STAGE=10_final || failed=1
	test $$failed -eq 0

# -----------------------------------------------------------------------------
# Sign-off in parts: side by side, each skipped once done
# -----------------------------------------------------------------------------

# `make signoff` builds both levels and the ECO revision's top to GDS and
# runs every part below, as many side by side as SIGNOFF_PARTS allows.
# Threads: each flow stage takes FLOW_CORES, each sign-off run JOBS, the
# Verilator builds TRACE_JOBS and the other scripts one. The partition's run
# and scripts go on while the top builds. The top's scripts wait for the
# top's run, and the ECO revision's run for both, because a sign-off run of
# the top alone takes most of the machine's memory (runs/signoff_time.rst).
#
# A part passes when it exits 0, and a sign-off run (--verdict) only when
# it ends in SIGNOFF PASS. A part is skipped when its inputs hash as at its
# last pass (flow/scripts/signoff_part.sh), so a stopped `make signoff` loses
# at most the stage or part in progress. A part that failed or stayed open
# runs again next time, or keeps its result with SIGNOFF_RERUN_FAILED=0.
# Times go to build/signoff/parts/times.txt, with the flow stages', and a
# summary ends the target, which lists open levels as open and fails when
# any part did not pass.
SIGNOFF_PARTS        ?= 3
SIGNOFF_RERUN_FAILED ?= 1
SIGNOFF_STATE         = build/signoff/parts
PART                  = SIGNOFF_RERUN_FAILED=$(SIGNOFF_RERUN_FAILED) flow/scripts/signoff_part.sh run $(SIGNOFF_STATE)

.PHONY: signoff signoff-parts signoff-summary

signoff:
	mkdir -p $(SIGNOFF_STATE)
	date -u +%FT%TZ > $(SIGNOFF_STATE)/session
	rc=0
	$(MAKE) -k -j $(SIGNOFF_PARTS) signoff-parts TIMES_FILE=$(abspath $(SIGNOFF_STATE))/times.txt || rc=$$?
	$(MAKE) --no-print-directory signoff-summary || rc=1
	test $$rc -eq 0

# Sources of each level's sign-off run, hashed with its built inputs
level_cases   = $(if $(filter so_cluster,$(1)),cluster,top)
level_sources = signoff/$(1).toml signoff/$(1).limits.toml $(wildcard signoff/pending tb/pending) \
  designs/$(1).json $(shell python3 flow/scripts/design_files.py designs/$(1).json) \
  $(wildcard tb/*.sv sim/*.sv model/*.py flow/constraints/*.sdc) doc/specification.rst \
  $(shell find tests/cases/$(call level_cases,$(1)) -type f | sort)
level_built   = build/$(1)/1_synth.v build/$(1)/10_final.odb build/$(1)/10_final.gds
SIGNOFF_VERSION = $(shell $(SIGNOFF) --version 2>&1)

# Settings that a stage or check script reads
level_settings = flow/$(1)/config.mk $(wildcard flow/$(1)/layout.mk flow/$(1)/backend.mk flow/$(1)/repair.mk) flow/constraints/$(1).sdc

XPROP_SOURCES = tests/xprop/reset_xprop.py tests/scan/netlist.py sim/ICGx1_ASAP7_75t_R.sv sim/fakeram7_64x256.sv
SCAN_SOURCES  = tests/scan/scan_shift.py tests/scan/netlist.py tests/scan/write_netlist.tcl

SIGNOFF_PART_NAMES = signoff-so_cluster signoff-tropea_so signoff-tropea_so_eco flat-timing \
  clock-so_cluster clock-tropea_so floorplan-so_cluster floorplan-tropea_so floorplan-cases \
  xprop-rtl xprop-so_cluster xprop-tropea_so checks-cases trace-cases \
  scan-so_cluster scan-tropea_so trace-base trace-eco \
  flat-timing-eco clock-tropea_so_eco floorplan-tropea_so_eco xprop-tropea_so_eco scan-tropea_so_eco

signoff-parts: $(SIGNOFF_PART_NAMES:%=part-%)

signoff-summary:
	flow/scripts/signoff_part.sh summary $(SIGNOFF_STATE) $(SIGNOFF_PART_NAMES)

.PHONY: $(SIGNOFF_PART_NAMES:%=part-%)

# Sign-off runs
part-signoff-so_cluster: $(call level_built,so_cluster) cluster-views
	@$(PART) signoff-so_cluster --verdict -s "$(SIGNOFF_VERSION) $(SIGNOFF_FLAGS)" \
	  $(call level_built,so_cluster) $(CLUSTER_VIEWS) $(CLUSTER_HANDOFF) $(call level_sources,so_cluster) -- \
	  $(SIGNOFF) run signoff/so_cluster.toml -j $(JOBS) $(SIGNOFF_FLAGS) --out build/signoff/so_cluster

part-signoff-tropea_so: $(call level_built,tropea_so) part-signoff-so_cluster
	@$(PART) signoff-tropea_so --verdict -s "$(SIGNOFF_VERSION) $(SIGNOFF_FLAGS)" \
	  $(call level_built,tropea_so) $(CLUSTER_VIEWS) $(CLUSTER_HANDOFF) build/signoff/so_cluster/report.json \
	  $(call level_sources,tropea_so) -- \
	  $(SIGNOFF) run signoff/tropea_so.toml -j $(JOBS) $(SIGNOFF_FLAGS) --out build/signoff/tropea_so

# The ECO revision's run reads the ECO's final top, the routed base top that
# [frozen] compares it with, and the except list written again from the
# present patch. Its RTL is written by make eco-rtl from the frozen RTL and
# the patches, which are hashed in its place.
ECO_BUILT   = $(ECO_BUILD)/1_synth_top.v $(ECO_BUILD)/10_final.odb $(ECO_BUILD)/10_final.gds \
  $(ECO_BUILD)/patch.txt build/tropea_so/10_final.odb
ECO_SOURCES = signoff/tropea_so_eco.toml designs/tropea_so_eco.json $(ECO_PATCHES) \
  $(filter-out signoff/tropea_so.toml designs/tropea_so.json,$(call level_sources,tropea_so)) \
  $(shell find tests/cases/top_eco -type f | sort)

part-signoff-tropea_so_eco: $(ECO_BUILT) part-signoff-so_cluster eco-rtl
	@$(MAKE) --no-print-directory eco-removed
	$(PART) signoff-tropea_so_eco --verdict -s "$(SIGNOFF_VERSION) $(SIGNOFF_FLAGS)" \
	  $(ECO_BUILT) $(ECO_EXCEPT) $(CLUSTER_VIEWS) $(CLUSTER_HANDOFF) build/signoff/so_cluster/report.json \
	  $(ECO_SOURCES) -- \
	  $(SIGNOFF) run signoff/tropea_so_eco.toml -j $(JOBS) $(SIGNOFF_FLAGS) --out build/signoff/tropea_so_eco

# Clock, floorplan and scan checks of each routed level and of the ECO
# revision's top. The ECO's new registers come from its patch, and its
# chains are compared with those of the routed base top that the patch was
# made on. Phony targets take no pattern rule, so each gets its own:
# $(call level_parts,NAME,LEVEL,INPUTS,ENVIRONMENT)
define level_parts
part-clock-$(1): $(3)
	@$$(PART) clock-$(1) $$^ flow/scripts/check_clock.tcl flow/scripts/parasitics.tcl $$(FLOW_COMMON) $$(call level_settings,$(2)) -- \
	  env CHECK_STAGE=10_final $(4) $$(call check_openroad,$(1),flow/scripts/check_clock.tcl,check_clock)

part-floorplan-$(1): $(3)
	@$$(PART) floorplan-$(1) $$^ flow/check_floorplan.tcl $$(call level_settings,$(2)) -- \
	  env CHECK_STAGE=10_final $(4) $$(call check_openroad,$(1),flow/check_floorplan.tcl,check_floorplan)
endef

# The top's tree targets of the architecture plan: register skew within
# 50 ps and insertion delay below 500 ps at SS.
TOP_CLOCK_TARGETS = CLOCK_SKEW_MAX=50 CLOCK_LATENCY_MAX=500
$(eval $(call level_parts,so_cluster,so_cluster,build/so_cluster/10_final.odb))
$(eval $(call level_parts,tropea_so,tropea_so,build/tropea_so/10_final.odb,$(TOP_CLOCK_TARGETS)))
$(eval $(call level_parts,tropea_so_eco,tropea_so,$(ECO_BUILD)/10_final.odb $(ECO_BUILD)/patch.txt $(ECO_BASE).odb,\
  CHECK_PATCH=$(ECO_BUILD)/patch.txt CHECK_BASE_DATABASE=$(ECO_BASE).odb $(TOP_CLOCK_TARGETS)))

part-scan-so_cluster: build/so_cluster/10_final.odb
	@$(PART) scan-so_cluster $^ $(SCAN_SOURCES) -- \
	  $(PYTHON) tests/scan/scan_shift.py --level so_cluster --netlist $< --out build/checks/scan/so_cluster

# Scan shift of a routed top with the partition in its copies:
# $(call top_scan_part,NAME,DATABASE,INPUTS,OPTIONS)
define top_scan_part
part-scan-$(1): $(2) build/so_cluster/10_final.odb $(3)
	@$$(PART) scan-$(1) $$^ $$(SCAN_SOURCES) -- \
	  $$(PYTHON) tests/scan/scan_shift.py --level tropea_so --netlist $$< \
	  --partition build/so_cluster/10_final.odb $(4) --out build/checks/scan/$(1)
endef

$(eval $(call top_scan_part,tropea_so,build/tropea_so/10_final.odb))
$(eval $(call top_scan_part,tropea_so_eco,$(ECO_BUILD)/10_final.odb,$(ECO_BUILD)/patch.txt,\
  --patch $(ECO_BUILD)/patch.txt))

# Order for memory. The ECO's run reads build/eco/src, which the ECO trace's
# own make copies again, so it also waits for that trace, and so does the
# ECO's reset simulation, which takes its ports from there.
TOP_SCRIPT_PARTS = part-clock-tropea_so part-floorplan-tropea_so part-scan-tropea_so part-trace-base part-trace-eco \
  part-clock-tropea_so_eco part-floorplan-tropea_so_eco part-scan-tropea_so_eco part-xprop-tropea_so_eco

$(TOP_SCRIPT_PARTS): | part-signoff-tropea_so
part-signoff-tropea_so_eco: | part-signoff-tropea_so $(TOP_SCRIPT_PARTS)
part-xprop-tropea_so_eco: | part-trace-eco

# Four-state reset simulations and the checks' own cases
part-xprop-rtl:
	@$(PART) xprop-rtl $(XPROP_SOURCES) $(shell python3 flow/scripts/design_files.py designs/tropea_so.json) -- \
	  $(MAKE) --no-print-directory xprop

part-xprop-so_cluster: build/so_cluster/1_synth.v
	@$(PART) xprop-so_cluster $^ $(XPROP_SOURCES) $(wildcard $(KIT_SRAM_MODEL)) -- \
	  $(PYTHON) tests/xprop/reset_xprop.py --level so_cluster --view netlist --out build/checks/xprop/so_cluster_netlist

part-xprop-tropea_so: build/tropea_so/1_synth.v build/so_cluster/1_synth.v
	@$(PART) xprop-tropea_so $^ $(XPROP_SOURCES) $(wildcard $(KIT_SRAM_MODEL)) -- \
	  $(PYTHON) tests/xprop/reset_xprop.py --level tropea_so --view netlist --out build/checks/xprop/tropea_so_netlist

# The ECO's routed netlist with the routed partition's, the ports from its
# patched RTL, and the patch's new registers held known as well
part-xprop-tropea_so_eco: $(ECO_BUILD)/10_final.v build/so_cluster/10_final.v $(ECO_BUILD)/patch.txt eco-rtl
	@$(PART) xprop-tropea_so_eco $(filter-out eco-rtl,$^) $(XPROP_SOURCES) $(wildcard $(KIT_SRAM_MODEL)) \
	  designs/tropea_so_eco.json $(ECO_PATCHES) -- \
	  $(PYTHON) tests/xprop/reset_xprop.py --level tropea_so --view netlist --design designs/tropea_so_eco.json \
	  --netlist $< --partition build/so_cluster/10_final.v --patch $(ECO_BUILD)/patch.txt \
	  --out build/checks/xprop/tropea_so_eco_netlist

part-checks-cases:
	@$(PART) checks-cases $(XPROP_SOURCES) $(SCAN_SOURCES) $(shell find tests/cases/xprop tests/cases/scan -type f | sort) \
	  $(shell python3 flow/scripts/design_files.py designs/so_cluster.json) -- \
	  $(MAKE) --no-print-directory checks-cases

part-trace-cases:
	@$(PART) trace-cases $(TRACE_SOURCES) $(wildcard tests/cases/trace/*) $(TRACE_ECO_DESIGN) \
	  $(sort $(TRACE_CASE_SOURCES) $(TRACE_ECO_CASE_SOURCES)) -- \
	  $(MAKE) --no-print-directory trace-cases

# The top's placed database that the floorplan cases are checked on
FLOORPLAN_CASE_DB ?= build/tropea_so/6_dpl.odb

part-floorplan-cases: $(FLOORPLAN_CASE_DB)
	@$(PART) floorplan-cases $< flow/check_floorplan.tcl $(wildcard tests/cases/floorplan/*) $(call level_settings,tropea_so) -- \
	  $(MAKE) --no-print-directory floorplan-cases-run

KIT_SRAM_MODEL = $(FLOW_HOME)/platforms/asap7/verilog/fakeram_256x128.v

# -----------------------------------------------------------------------------
# Commit trace of the routed top against the reference model
# -----------------------------------------------------------------------------

# The top bench runs on the RTL and on the routed netlists (the top with the
# partition in its four copies), and each writes one line for every commit
# decision. Both must match the reference model, and the netlist's must match
# the RTL's cycle for cycle. Another revision plugs in with its own call of
# commit_trace: the design description with its RTL, its netlists, its runs
# and, where its registers differ, a table of them (tests/trace/commit_trace.py).
TRACE_TESTS          ?= workload overflow
TRACE_JOBS           ?= 2
TRACE_BASE_DESIGN    ?= designs/tropea_so.json
TRACE_BASE_NETLIST   ?= build/tropea_so/10_final.v
TRACE_BASE_PARTITION ?= build/so_cluster/10_final.v
TRACE_SOURCES        = tests/trace/commit_trace.py tests/trace/commit_probe.sv tests/scan/netlist.py \
  tb/tropea_so_tb.sv sim/fakeram7_64x256.sv sim/fakeram_256x128.sv sim/ICGx1_ASAP7_75t_R.sv
TRACE_CASE_SOURCES   = $(wildcard model/*.py) $(shell find tests/cases/top -type f | sort)

# $(call commit_trace,REVISION,DESIGN,NETLIST,PARTITION,TESTS,REGISTERS)
define commit_trace
.PHONY: trace-$(1) trace-$(1)-run trace-$(1)-rtl
trace-$(1): $(3) $(4)
	$(MAKE) --no-print-directory trace-$(1)-run

trace-$(1)-rtl:
	$(PYTHON) tests/trace/commit_trace.py --view rtl --design $(2) $(foreach test,$(5),--test $(test)) \
	  --jobs $(TRACE_JOBS) --out build/checks/trace/$(1)_rtl

trace-$(1)-run: trace-$(1)-rtl
	$(PYTHON) tests/trace/commit_trace.py --view netlist --design $(2) --netlist $(3) --partition $(4) \
	  $(if $(6),--registers $(6)) $(foreach test,$(5),--test $(test)) --jobs $(TRACE_JOBS) \
	  --reference build/checks/trace/$(1)_rtl --out build/checks/trace/$(1)_netlist
endef

$(eval $(call commit_trace,base,$(TRACE_BASE_DESIGN),$(TRACE_BASE_NETLIST),$(TRACE_BASE_PARTITION),$(TRACE_TESTS),))

# The ECO revision runs the new mode's workload and every overflow run in
# both modes, on the patched RTL and on the ECO's routed top with the frozen
# partition. Its register table adds each buffer's active flag and the mode
# register, from which the netlist's commit bits are read in independent mode.
TRACE_ECO_TESTS        ?= independent overflow random
TRACE_ECO_DESIGN       ?= designs/tropea_so_eco.json
TRACE_ECO_NETLIST      ?= $(ECO_BUILD)/10_final.v
TRACE_ECO_REGISTERS     = tests/trace/tropea_so_eco_registers.json
TRACE_ECO_CASE_SOURCES  = $(wildcard model/*.py) $(shell find tests/cases/top_eco -type f | sort)

$(eval $(call commit_trace,eco,$(TRACE_ECO_DESIGN),$(TRACE_ECO_NETLIST),$(TRACE_BASE_PARTITION),$(TRACE_ECO_TESTS),$(TRACE_ECO_REGISTERS)))

trace-eco-rtl: eco-rtl

# Parts of make signoff. Their netlists are prerequisites, so the rules
# stand below the variables that name them.
part-trace-base: $(TRACE_BASE_NETLIST) $(TRACE_BASE_PARTITION)
	@$(PART) trace-base $^ $(TRACE_SOURCES) $(shell python3 flow/scripts/design_files.py $(TRACE_BASE_DESIGN)) \
	  $(TRACE_BASE_DESIGN) $(TRACE_CASE_SOURCES) -s "$(TRACE_TESTS)" -- \
	  $(MAKE) --no-print-directory trace-base-run

# The ECO's RTL is written by make eco-rtl from the frozen RTL and the
# patches, which are hashed in its place.
part-trace-eco: $(TRACE_ECO_NETLIST) $(TRACE_BASE_PARTITION)
	@$(PART) trace-eco $^ $(TRACE_SOURCES) $(TRACE_ECO_REGISTERS) $(TRACE_ECO_DESIGN) $(ECO_PATCHES) \
	  $(shell python3 flow/scripts/design_files.py $(TRACE_BASE_DESIGN)) $(TRACE_ECO_CASE_SOURCES) \
	  -s "$(TRACE_ECO_TESTS)" -- \
	  $(MAKE) --no-print-directory trace-eco-run

# The ECO is made on the routed top that the same call builds, so its patch
# waits for that top rather than failing on a netlist not yet written.
$(ECO_BUILD)/patch.inputs $(ECO_BUILD)/9_drt.inputs: | $(ECO_BASE).v $(ECO_BASE).odb

# The comparison on a committed trace of the overflow run, and on two damaged
# copies: one commit bit flipped, and one decision a cycle late. The ECO
# revision's trace of the same run has one bit flipped where buffer 0 alone
# drops a primitive.
.PHONY: trace-cases
trace-cases:
	$(PYTHON) tests/trace/commit_trace.py --trace tests/cases/trace/overflow.trace --test overflow
	$(call must_fail,$(PYTHON) tests/trace/commit_trace.py --trace tests/cases/trace/overflow_commit.trace \
	  --test overflow)
	$(call must_fail,$(PYTHON) tests/trace/commit_trace.py --trace tests/cases/trace/overflow_late.trace \
	  --test overflow --reference tests/cases/trace/overflow.trace)
	$(PYTHON) tests/trace/commit_trace.py --trace tests/cases/trace/eco_overflow.trace --test overflow \
	  --design $(TRACE_ECO_DESIGN)
	$(call must_fail,$(PYTHON) tests/trace/commit_trace.py --trace tests/cases/trace/eco_overflow_commit.trace \
	  --test overflow --design $(TRACE_ECO_DESIGN))

# -----------------------------------------------------------------------------
# Commit loop's region: the floorplan check on a case that must fail
# -----------------------------------------------------------------------------

# The case sets the check's limit or box through the environment; every
# other floorplan target must still pass and the commit region must fail.
FLOORPLAN_CASES    = $(wildcard tests/cases/floorplan/*.env)

.PHONY: floorplan-cases floorplan-cases-run
floorplan-cases: $(FLOORPLAN_CASE_DB)
	$(MAKE) --no-print-directory floorplan-cases-run

floorplan-cases-run:
	mkdir -p build/checks/floorplan
	failed=0
	for case in $(FLOORPLAN_CASES); do
	  log=build/checks/floorplan/$$(basename $$case .env).log
	  rc=0
	  (set -a; source $$case; set +a; CHECK_DATABASE=$(abspath $(FLOORPLAN_CASE_DB)) \
	    $(call openroad,tropea_so,flow/check_floorplan.tcl,check_floorplan_case)) > $$log 2>&1 || rc=$$?
	  if [ $$rc -ne 0 ] && grep -q "^FAIL commit_region" $$log && [ $$(grep -c "^FAIL" $$log) -eq 1 ]; then
	    echo "$$case: the commit region fails as it must: $$(grep '^FAIL' $$log)"
	  else
	    echo "$$case: expected only commit_region to fail (exit $$rc), see $$log"
	    failed=1
	  fi
	done
	test -n "$(FLOORPLAN_CASES)" && test $$failed -eq 0

# -----------------------------------------------------------------------------
# Continuous integration: the README's test command
# -----------------------------------------------------------------------------

test: ci

ci: model-test bench lanes-bench mutants ci-flow early checks-ci

# The partition's chains are simulated on its globally placed database, the
# stage that continuous integration builds.
.PHONY: checks-ci
checks-ci: checks-cases xprop trace-cases
	$(MAKE) scan-cluster SCAN_STAGE=5_gpl

# -----------------------------------------------------------------------------
# Cells that the ECO removes, and its new register, excepted from [frozen]
# -----------------------------------------------------------------------------

# The ECO's sign-off configuration includes this list. It is written again
# from the present patch before each use and holds no cell while no patch
# is built, so that the exception never names more than the patch changes.
ECO_EXCEPT = $(ECO_BUILD)/frozen_except.toml

.PHONY: eco-removed
eco-removed:
	mkdir -p $(ECO_BUILD)
	patch=$(ECO_BUILD)/patch.txt
	{
	  echo "# ============================================================================="
	  echo "# frozen_except.toml : ECO cells excepted from [frozen], generated"
	  echo "# ============================================================================="
	  echo
	  echo "# Written by make eco-removed from $$patch:"
	  echo "# the new register, which joins the clock tree, and every removed cell."
	  test -f $$patch || echo "# No patch is built, so no cell is excepted."
	  echo "[frozen]"
	  echo "except = ["
	  if [ -f $$patch ]; then
	    awk '$$1 == "cell" && $$4 == "register" {printf "  \"%s\",\n", $$2} $$1 == "remove" {printf "  \"%s\",\n", $$2}' $$patch
	  fi
	  echo "]"
	} > $(ECO_EXCEPT).new
	if cmp -s $(ECO_EXCEPT).new $(ECO_EXCEPT); then rm $(ECO_EXCEPT).new; else mv $(ECO_EXCEPT).new $(ECO_EXCEPT); fi
