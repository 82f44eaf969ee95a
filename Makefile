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

# The commit-loop model checks a trace of its own and a damaged copy of it.
model-test:
	$(PYTHON) -m model.commit

# -----------------------------------------------------------------------------
# Function: design and bench at each level, through signoff
# -----------------------------------------------------------------------------

bench: $(LEVELS:%=bench-%)

bench-%:
	$(SIGNOFF) run signoff/$*.toml --only lock,design,bench -j $(JOBS) --out build/signoff/$*.bench

mutants: $(LEVELS:%=mutants-%)

mutants-%:
	$(SIGNOFF) run signoff/$*.toml --only mutants -j $(JOBS) --out build/signoff/$*.mutants

# -----------------------------------------------------------------------------
# Constraints and taps before routing: the partition placed, the top synthesised
# -----------------------------------------------------------------------------

early: early-so_cluster early-tropea_so

early-so_cluster: build/so_cluster/5_gpl.odb
	$(SIGNOFF) run signoff/so_cluster.toml --early build/so_cluster/5_gpl.odb -j $(JOBS) --out build/signoff/so_cluster.early

early-tropea_so: build/tropea_so/1_synth.v
	$(SIGNOFF) run signoff/tropea_so.toml --early build/tropea_so/1_synth.v -j $(JOBS) --out build/signoff/tropea_so.early

include flow/Makefile.inc

# -----------------------------------------------------------------------------
# Continuous integration: the README's test command
# -----------------------------------------------------------------------------

test: ci

ci: model-test bench mutants ci-flow early
