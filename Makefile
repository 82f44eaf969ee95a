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

.PHONY: all test ci cases model-test bench lint signoff clean

all: test

# -----------------------------------------------------------------------------
# Generated bench inputs
# -----------------------------------------------------------------------------

cases:
	$(PYTHON) -m model.gen_cases
	$(PYTHON) -m model.gen_cluster_cases

model-test:
	$(PYTHON) -m model.selftest

# -----------------------------------------------------------------------------
# Function: design and bench at each level, through signoff
# -----------------------------------------------------------------------------

bench: $(LEVELS:%=bench-%)

bench-%:
	$(SIGNOFF) run signoff/$*.toml --only lock,design,bench -j $(JOBS) --out build/signoff/$*.bench

mutants-%:
	$(SIGNOFF) run signoff/$*.toml --only mutants -j $(JOBS) --out build/signoff/$*.mutants

include flow/Makefile.inc

# -----------------------------------------------------------------------------
# Continuous integration: the README's test command
# -----------------------------------------------------------------------------

test: ci

ci: model-test bench ci-flow
