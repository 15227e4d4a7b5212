# fib_slice top: the ORFS stages, each saving its database so that a run restarts from the stage that changed

FLOW_HOME ?= /opt/orfs/flow
SLICE_WORK = $(CURDIR)/build/flow/fib_slice
SLICE_RESULTS = $(SLICE_WORK)/results/asap7/fib_slice/base
SLICE_CORES ?= 8

# DONT_USE_CELLS refers to common.mk's list, which the platform would otherwise overwrite.
SLICE_MAKE = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=flow/slice/config.mk WORK_HOME=$(SLICE_WORK) NUM_CORES=$(SLICE_CORES) \
  DONT_USE_CELLS='$$(FIB_DONT_USE)'

.PHONY: slice-synth slice-floorplan slice-place slice-cts slice-route slice-final

slice-synth:
	$(SLICE_MAKE) synth

slice-floorplan: slice-synth
	$(SLICE_MAKE) floorplan

slice-place: slice-floorplan
	$(SLICE_MAKE) place

slice-cts: slice-place
	$(SLICE_MAKE) cts

slice-route: slice-cts
	$(SLICE_MAKE) route

slice-final: slice-route
	$(SLICE_MAKE) finish
