# Alfonsino-FIB build, check and sign-off targets
SHELL := /bin/bash
.DEFAULT_GOAL := help

PYTHON ?= python3
SIGNOFF ?= signoff
THREADS ?= 8

export FLOW_HOME ?= /opt/orfs/flow

-include flow/bank.mk
-include flow/engine.mk
-include flow/slice.mk
-include scripts/checks.mk

.PHONY: help build-dir test bench ci signoff views

help:
	@echo "make test      CI's checks: lock, design, bench, early constraints, bank to global placement"
	@echo "make signoff   every level from a clean checkout to GDS, then sign-off and the project's own checks"
	@echo "make views     hand-off views (GDS, LEF, Liberty, netlist, SPEF, SDC) under build/views"

build-dir:
	@mkdir -p build

# testbench on the RTL, through the sign-off command
bench: build-dir
	$(SIGNOFF) run signoff/fib_slice.toml --only lock,design,bench --out build/signoff/bench_slice

# CI: function on RTL, the bank through placement, early constraint checks on every level, floorplan and scan targets
test: build-dir
	$(SIGNOFF) run signoff/fib_slice.toml --only lock,design,bench,coverage,mutants -j $(THREADS) --out build/signoff/ci_slice
	$(MAKE) bank-place NUM_CORES=$(THREADS)
	$(SIGNOFF) run signoff/fib_bank.toml --early $(BANK_RESULTS)/3_place.odb -j $(THREADS) --out build/signoff/ci_bank_early
	$(MAKE) engine-synth NUM_CORES=$(THREADS)
	$(SIGNOFF) run signoff/fib_engine.toml --early $(ENGINE_RESULTS)/1_2_yosys.v -j $(THREADS) --out build/signoff/ci_engine_early
	$(MAKE) check-floorplan-bank check-xprop check-bank-latency check-selftest

# every level from a clean checkout to GDS, then sign-off of each level and the project's own checks
signoff: build-dir
	$(MAKE) bank-final bank-eco bank-abstract NUM_CORES=$(THREADS)
	$(MAKE) engine-final engine-eco engine-abstract NUM_CORES=$(THREADS)
	$(MAKE) slice-final slice-eco slice-eco-setup slice-eco-slew slice-eco-flavour slice-eco-skew slice-eco-levels \
	  NUM_CORES=$(THREADS)
	$(SIGNOFF) run signoff/fib_bank.toml -j $(THREADS) --out build/signoff/fib_bank
	$(SIGNOFF) run signoff/fib_engine.toml -j $(THREADS) --out build/signoff/fib_engine
	$(SIGNOFF) run signoff/fib_slice.toml -j $(THREADS) --out build/signoff/fib_slice
	$(MAKE) checks
