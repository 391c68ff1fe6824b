SHELL := /bin/bash
export FLOW_HOME ?= /opt/orfs/flow
SIGNOFF_CONFIG := signoff/sched.toml
SIGNOFF_JOBS ?= 8

.PHONY: all bench function early ci
all: place

include tools/flow.mk
include tools/checks.mk
include model/model.mk

# FUNCTION
# Testbench runs, coverage and mutants on the RTL, as sign-off runs them.
bench:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench --out build/signoff/bench -j $(SIGNOFF_JOBS)

function:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants --out build/signoff/function -j $(SIGNOFF_JOBS)

# EARLY CONSTRAINT CHECK
early: build/flow/place.def
	signoff run $(SIGNOFF_CONFIG) --early build/flow/place.def --out build/signoff/early -j $(SIGNOFF_JOBS)

# CONTINUOUS INTEGRATION
ci:
	bash .ci/checks.sh
