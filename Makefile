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
	$(PYTHON) model/gen_cluster_cases.py

# The commit-loop model checks a trace of its own and a damaged copy of it,
# in the base revision and in the ECO revision's independent mode.
model-test:
	$(PYTHON) -m model.commit

# -----------------------------------------------------------------------------
# Function: design and bench at each level, through signoff
# -----------------------------------------------------------------------------

bench: $(LEVELS:%=bench-%)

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

bench-tropea_so_eco mutants-tropea_so_eco: eco-rtl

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
	    read_slang $$source/so_commit.sv $$source/so_commit_counter.sv rtl/common/so_clock_gate.sv --top so_commit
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
	  --out build/checks/scan/case_good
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

$(TOP_VIEWS) &: build/tropea_so/10_final.odb flow/scripts/abstract.tcl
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

# -----------------------------------------------------------------------------
# Sign-off: every level rebuilt to GDS, the command and the own scripts
# -----------------------------------------------------------------------------

# The partition runs first, because the top's check of its levels reads the
# partition's report under build/signoff. Each run has its own folder.
.PHONY: signoff signoff-so_cluster signoff-tropea_so signoff-scripts flat-timing clock-checks final-checks

signoff: signoff-so_cluster signoff-tropea_so signoff-scripts

signoff-so_cluster: build/so_cluster/10_final.gds cluster-views
	$(SIGNOFF) run signoff/so_cluster.toml -j $(JOBS) --out build/signoff/so_cluster

build/tropea_so/10_final.gds: build/so_cluster/views/so_cluster.gds

signoff-tropea_so: build/tropea_so/10_final.gds signoff-so_cluster
	$(SIGNOFF) run signoff/tropea_so.toml -j $(JOBS) --out build/signoff/tropea_so

# Flat timing over the hierarchy reads the netlists and parasitics that the
# two sign-off runs extracted, one corner per session.
flat-timing:
	failed=0
	for corner in slow fast; do
	  FLAT_CORNER=$$corner TOP_OUT=build/signoff/tropea_so CLUSTER_OUT=build/signoff/so_cluster SIGNOFF_MODE=func \
	    $(call openroad,tropea_so,flow/scripts/flat_timing.tcl,flat_timing_$$corner) OPENROAD_EXE=$$(command -v sta) || failed=1
	done
	test $$failed -eq 0

# Clock targets after the tree, floorplan and scan targets on the routed
# levels. Each level is checked even when the other fails.
clock-checks: build/so_cluster/10_final.odb build/tropea_so/10_final.odb
	failed=0
	for level in so_cluster tropea_so; do
	  CHECK_STAGE=10_final $(call openroad,$$level,flow/scripts/check_clock.tcl,check_clock) || failed=1
	done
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
	for target in flat-timing clock-checks final-checks xprop xprop-netlist checks-cases; do
	  $(MAKE) $$target || failed=1
	done
	$(MAKE) scan-cluster scan-top SCAN_STAGE=10_final || failed=1
	test $$failed -eq 0

# -----------------------------------------------------------------------------
# Continuous integration: the README's test command
# -----------------------------------------------------------------------------

test: ci

ci: model-test bench mutants ci-flow early checks-ci

# The partition's chains are simulated on its globally placed database, the
# stage that continuous integration builds.
.PHONY: checks-ci
checks-ci: checks-cases xprop
	$(MAKE) scan-cluster SCAN_STAGE=5_gpl

# -----------------------------------------------------------------------------
# Cells that the ECO removes, and its new register, excepted from [frozen]
# -----------------------------------------------------------------------------

.PHONY: eco-removed
eco-removed: build/tropea_so_eco/patch.txt
	{
	  echo "# ============================================================================="
	  echo "# tropea_so_eco.removed.toml : ECO cells excepted from [frozen], generated"
	  echo "# ============================================================================="
	  echo
	  echo "# Written by make eco-removed from build/tropea_so_eco/patch.txt: the new"
	  echo "# register, which joins the clock tree, and every removed cell."
	  echo "[frozen]"
	  echo "except = ["
	  awk '$$1 == "cell" && $$4 == "register" {printf "  \"%s\",\n", $$2} $$1 == "remove" {printf "  \"%s\",\n", $$2}' $<
	  echo "]"
	} > signoff/tropea_so_eco.removed.toml
