# fib_bank flow, from the project root; every stage keeps its database in build/flow/fib_bank

BANK_WORK = build/flow/fib_bank
BANK_ORFS = $(MAKE) --no-print-directory --file=$(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=flow/bank/config.mk WORK_HOME=$(BANK_WORK)
BANK_RESULTS = $(BANK_WORK)/results/asap7/fib_bank/base

.PHONY: bank-synth bank-floorplan bank-place bank-cts bank-grt bank-route bank-final bank-abstract bank-images

bank-synth:
	$(BANK_ORFS) synth

bank-floorplan:
	$(BANK_ORFS) floorplan

bank-place:
	$(BANK_ORFS) place

bank-cts:
	$(BANK_ORFS) cts

bank-grt:
	$(BANK_ORFS) grt

bank-route:
	$(BANK_ORFS) route

bank-final:
	$(BANK_ORFS) finish

# one Liberty per corner, each in its own session
bank-abstract: bank-final
	for corner in slow typical fast; do \
	  $(BANK_ORFS) run RUN_SCRIPT=flow/scripts/abstract.tcl RUN_LOG_NAME_STEM=7_abstract_$$corner \
	    FIB_VIEW_CORNER=$$corner FIB_VIEW_DIR=$(BANK_WORK)/views || exit 1; \
	done

bank-images:
	$(BANK_ORFS) run RUN_SCRIPT=flow/scripts/images.tcl RUN_LOG_NAME_STEM=7_images \
	  FIB_IMAGE_DIR=$(BANK_WORK)/images
