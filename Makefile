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
	@echo "make test      CI's checks: lock, design, bench, bank to global placement, early constraints of every level"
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
	$(MAKE) slice-early-synth SLICE_CORES=$(THREADS)
	$(SIGNOFF) run signoff/fib_slice.toml --early $(SLICE_EARLY_RESULTS)/1_2_yosys.v -j $(THREADS) --out build/signoff/ci_slice_early
	$(MAKE) check-floorplan-bank check-xprop check-bank-latency check-selftest

# hand-off views of every level from its ECO variant's final results, with the LEF and per-corner
# Liberty of bank-abstract, engine-abstract and slice-abstract; fails naming what is missing
views: build-dir
	$(PYTHON) scripts/collect_views.py --out build/views \
	  --level fib_bank $(BANK_ECO_RESULTS) $(BANK_WORK)/views bank-abstract \
	  --level fib_engine $(ENGINE_ECO_RESULTS) $(ENGINE_WORK)/views engine-abstract \
	  --level fib_slice $(patsubst $(CURDIR)/%,%,$(SLICE_ECO_RESULTS) $(SLICE_VIEWS)) slice-abstract

# every level from a clean checkout to GDS, then sign-off of each level and the project's own checks.
# The two partitions run side by side. The top is synthesized and placed on their trial views (from
# their tree databases, bank-abstract-cts and engine-abstract-cts) while they route, and builds its
# tree and routing on their final views (slice-from-cts); slice-eco-views brings the partitions'
# final LEFs into the routed top. Each run keeps its own thread count, so the results do not depend
# on what runs beside it.
SIGNOFF_TRIAL_VIEWS = SLICE_BANK_VIEWS=build/flow/fib_bank/views_cts SLICE_ENGINE_VIEWS=build/flow/fib_engine/views_cts
signoff: build-dir
	set -e; \
	$(MAKE) bank-cts bank-abstract-cts NUM_CORES=$(THREADS) & bank=$$!; \
	$(MAKE) engine-cts engine-abstract-cts NUM_CORES=$(THREADS); \
	wait $$bank
	set -e; \
	$(MAKE) bank-final bank-eco bank-eco-leaf bank-abstract NUM_CORES=$(THREADS) & bank=$$!; \
	$(MAKE) engine-final engine-eco engine-eco-leaf engine-abstract NUM_CORES=$(THREADS) & engine=$$!; \
	$(MAKE) slice-place $(SIGNOFF_TRIAL_VIEWS) SLICE_CORES=$(THREADS); \
	wait $$bank; \
	wait $$engine
	$(MAKE) slice-from-cts slice-eco slice-eco-clock slice-eco-setup slice-eco-slew slice-eco-flavour slice-eco-skew slice-eco-slew-last slice-eco-skew-last slice-eco-trunk slice-eco-slew-trunk slice-eco-levels slice-eco-levels-flavour slice-abstract \
	  NUM_CORES=$(THREADS)
	$(SIGNOFF) run signoff/fib_bank.toml -j $(THREADS) --out build/signoff/fib_bank
	$(SIGNOFF) run signoff/fib_engine.toml -j $(THREADS) --out build/signoff/fib_engine
	$(SIGNOFF) run signoff/fib_slice.toml -j $(THREADS) --out build/signoff/fib_slice
	$(MAKE) checks views
