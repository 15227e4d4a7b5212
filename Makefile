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
