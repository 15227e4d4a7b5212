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
-include flow/partition_eco.mk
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
# final LEFs into the routed top. The partitions' sign-off runs beside the top's stages. Each run
# keeps its own thread count, so the results do not depend on what runs beside it.
#
# The chain takes longer than one working session. Every stage that make would run again although it
# has run (the flow's do-* steps, the ECO stages, which change the finished variant in place, the
# abstracts and sign-off) goes through scripts/stage_run.py: it is skipped when it has run on the
# same inputs after the same stages, and a stage that was cut off starts again from the database
# that the stage before it left. make signoff run again, in the same or a new checkout of the same
# commit with the same build folder, therefore goes on where it stopped; the flow's own stages
# (synthesis to routing) follow its dates, which scripts/stage_inputs.py keeps.
SIGNOFF_TRIAL_VIEWS = SLICE_BANK_VIEWS=build/flow/fib_bank/views_cts SLICE_ENGINE_VIEWS=build/flow/fib_engine/views_cts
# Threads of the top's stages, which run alone once the partitions are built (beside the partitions'
# sign-off runs, whose cores are SIGNOFF_PARTITION_THREADS each, for about the first hour; the 15
# cores are then shared by 17 threads, and by 13 for the rest of the chain, about 6 h at 11 threads),
# and cores of the top's sign-off run
SLICE_TOP_THREADS ?= 13
SIGNOFF_PARTITION_THREADS ?= 2
SIGNOFF_TOP_THREADS ?= 14

STAGE_RUN = $(PYTHON) scripts/stage_run.py
# A partition's stages read the RTL, its own flow settings and constraints, and the scripts that all
# levels share; a stage of the top reads all of the flow.
SLICE_ONLY_SCRIPTS = $(addprefix flow/scripts/,clock_levels_align.py clock_levels_server.tcl early_blackboxes.tcl \
  eco_clock_top.tcl eco_clock_trunk.tcl eco_setup.tcl eco_setup_route.tcl eco_slew.tcl refresh_block_def.tcl \
  refresh_block_lefs.tcl)
# scripts that no stage of the chain reads (the engine's buffer tap ECO, flow/partition_eco.mk, which
# ran in make signoff at commits 58d3c8c to 1c1b12e and is kept out of it since)
STAGE_OWN_SCRIPTS = flow/scripts/eco_buffer_tap.tcl
PARTITION_SCRIPTS = $(filter-out $(SLICE_ONLY_SCRIPTS) $(STAGE_OWN_SCRIPTS),$(sort $(wildcard flow/scripts/*)))
partition_stage_inputs = $(addprefix --inputs ,rtl flow/common.mk flow/$(1).mk flow/$(1) \
  $(sort $(wildcard flow/constraints/fib_$(1)_*.sdc)) $(PARTITION_SCRIPTS))
BANK_STAGE_INPUTS = $(call partition_stage_inputs,bank)
ENGINE_STAGE_INPUTS = $(call partition_stage_inputs,engine)
SLICE_STAGE_INPUTS = --inputs rtl --inputs flow
SIGNOFF_STAGE_INPUTS = $(addprefix --inputs ,rtl tb tests signoff flow/constraints design.json)
BANK_ECO_STATE = --state $(BANK_ECO_RESULTS)
ENGINE_ECO_STATE = --state $(ENGINE_ECO_RESULTS)
SLICE_ECO_STATE = --state build/flow/fib_slice/results/asap7/fib_slice/eco
SLICE_ECO_CHAIN = slice-eco slice-eco-clock slice-eco-setup slice-eco-slew slice-eco-flavour slice-eco-skew \
  slice-eco-slew-last slice-eco-skew-last slice-eco-trunk slice-eco-slew-trunk slice-eco-levels \
  slice-eco-levels-flavour

.PHONY: signoff-bank-trial signoff-engine-trial signoff-bank-final signoff-engine-final signoff-slice-top \
  signoff-partitions

signoff-bank-trial:
	$(MAKE) bank-cts NUM_CORES=$(THREADS)
	$(STAGE_RUN) bank-abstract-cts --after-file $(BANK_RESULTS)/4_cts.odb $(BANK_STAGE_INPUTS) -- \
	  $(MAKE) bank-abstract-cts NUM_CORES=$(THREADS)

signoff-engine-trial:
	$(MAKE) engine-cts NUM_CORES=$(THREADS)
	$(STAGE_RUN) engine-abstract-cts --after-file $(ENGINE_RESULTS)/4_cts.odb $(ENGINE_STAGE_INPUTS) -- \
	  $(MAKE) engine-abstract-cts NUM_CORES=$(THREADS)

signoff-bank-final:
	$(MAKE) bank-final NUM_CORES=$(THREADS)
	$(STAGE_RUN) bank-eco --after-file $(BANK_RESULTS)/6_final.odb $(BANK_STAGE_INPUTS) $(BANK_ECO_STATE) -- \
	  $(MAKE) bank-eco NUM_CORES=$(THREADS)
	$(STAGE_RUN) bank-eco-leaf --after bank-eco $(BANK_STAGE_INPUTS) $(BANK_ECO_STATE) -- \
	  $(MAKE) bank-eco-leaf NUM_CORES=$(THREADS)
	$(STAGE_RUN) bank-abstract --after bank-eco-leaf $(BANK_STAGE_INPUTS) $(BANK_ECO_STATE) -- \
	  $(MAKE) bank-abstract NUM_CORES=$(THREADS)

signoff-engine-final:
	$(MAKE) engine-final NUM_CORES=$(THREADS)
	$(STAGE_RUN) engine-eco --after-file $(ENGINE_RESULTS)/6_final.odb $(ENGINE_STAGE_INPUTS) $(ENGINE_ECO_STATE) -- \
	  $(MAKE) engine-eco NUM_CORES=$(THREADS)
	$(STAGE_RUN) engine-eco-leaf --after engine-eco $(ENGINE_STAGE_INPUTS) $(ENGINE_ECO_STATE) -- \
	  $(MAKE) engine-eco-leaf NUM_CORES=$(THREADS)
	$(STAGE_RUN) engine-eco-skew --after engine-eco-leaf $(ENGINE_STAGE_INPUTS) --inputs flow/partition_eco.mk \
	  $(ENGINE_ECO_STATE) -- $(MAKE) engine-eco-skew NUM_CORES=$(THREADS)
	$(STAGE_RUN) engine-abstract --after engine-eco-skew $(ENGINE_STAGE_INPUTS) $(ENGINE_ECO_STATE) -- \
	  $(MAKE) engine-abstract NUM_CORES=$(THREADS)

# the top's tree and routing on the final views, then its ECO stages in order, each after the one
# before it, and its abstract
signoff-slice-top:
	$(STAGE_RUN) slice-from-cts --after bank-abstract --after engine-abstract \
	  --after-file build/flow/fib_slice/results/asap7/fib_slice/base/3_place.odb $(SLICE_STAGE_INPUTS) -- \
	  $(MAKE) slice-from-cts SLICE_CORES=$(SLICE_TOP_THREADS)
	previous=slice-from-cts; \
	for stage in $(SLICE_ECO_CHAIN); do \
	  $(STAGE_RUN) $$stage --after $$previous $(SLICE_STAGE_INPUTS) $(SLICE_ECO_STATE) -- \
	    $(MAKE) $$stage SLICE_CORES=$(SLICE_TOP_THREADS) || exit 1; \
	  previous=$$stage; \
	done
	$(STAGE_RUN) slice-abstract --after slice-eco-levels-flavour $(SLICE_STAGE_INPUTS) $(SLICE_ECO_STATE) -- \
	  $(MAKE) slice-abstract SLICE_CORES=$(SLICE_TOP_THREADS)

# the partitions' sign-off, side by side, each written to runs/signoff.csv
signoff-partitions:
	set -e; \
	$(STAGE_RUN) signoff-fib_bank --after bank-abstract $(SIGNOFF_STAGE_INPUTS) $(BANK_ECO_STATE) -- \
	  $(SIGNOFF) run signoff/fib_bank.toml -j $(SIGNOFF_PARTITION_THREADS) --record --out build/signoff/fib_bank & bank=$$!; \
	$(STAGE_RUN) signoff-fib_engine --after engine-abstract $(SIGNOFF_STAGE_INPUTS) $(ENGINE_ECO_STATE) -- \
	  $(SIGNOFF) run signoff/fib_engine.toml -j $(SIGNOFF_PARTITION_THREADS) --record --out build/signoff/fib_engine; \
	wait $$bank

signoff: build-dir
	set -e; \
	$(MAKE) signoff-bank-trial & bank=$$!; \
	$(MAKE) signoff-engine-trial; \
	wait $$bank
	set -e; \
	$(MAKE) signoff-bank-final & bank=$$!; \
	$(MAKE) signoff-engine-final & engine=$$!; \
	$(MAKE) slice-place $(SIGNOFF_TRIAL_VIEWS) SLICE_CORES=$(THREADS); \
	wait $$bank; \
	wait $$engine
	set -e; \
	$(MAKE) signoff-partitions & partitions=$$!; \
	$(MAKE) signoff-slice-top; \
	wait $$partitions
	$(STAGE_RUN) signoff-fib_slice --after slice-abstract --after signoff-fib_bank --after signoff-fib_engine \
	  $(SIGNOFF_STAGE_INPUTS) $(SLICE_ECO_STATE) -- \
	  $(SIGNOFF) run signoff/fib_slice.toml -j $(SIGNOFF_TOP_THREADS) --record --out build/signoff/fib_slice
	$(MAKE) -k checks views
