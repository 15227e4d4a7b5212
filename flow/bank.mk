# fib_bank flow, from the project root; every stage keeps its database in build/flow/fib_bank

BANK_WORK = build/flow/fib_bank
BANK_ORFS = $(MAKE) --no-print-directory --file=$(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=flow/bank/config.mk WORK_HOME=$(BANK_WORK)
BANK_RESULTS = $(BANK_WORK)/results/asap7/fib_bank/base
BANK_ECO_RESULTS = $(BANK_WORK)/results/asap7/fib_bank/eco

# ORFS tracks files, not settings: newer floorplan settings restart the flow from the floorplan.
BANK_FLOORPLAN_INPUTS = flow/bank/config.mk flow/bank/pins.tcl flow/bank/macro_place.tcl flow/scripts/pdn.tcl flow/scripts/scan_swap.tcl flow/scripts/partition_pins.tcl

.PHONY: bank-synth bank-floorplan bank-place bank-cts bank-grt bank-route bank-final bank-eco bank-abstract bank-abstract-cts bank-images

bank-synth:
	python3 scripts/stage_inputs.py restore && python3 scripts/stage_inputs.py record --level fib_bank
	$(BANK_ORFS) synth

bank-floorplan:
	python3 scripts/stage_inputs.py restore && python3 scripts/stage_inputs.py record --level fib_bank
	if [ -f $(BANK_RESULTS)/2_1_floorplan.odb ] && \
	   [ -n "$$(find $(BANK_FLOORPLAN_INPUTS) -newer $(BANK_RESULTS)/2_1_floorplan.odb)" ]; then \
	  $(BANK_ORFS) clean_floorplan clean_place clean_cts clean_route; \
	fi
	$(BANK_ORFS) floorplan

bank-place: bank-floorplan
	$(BANK_ORFS) place

bank-cts: bank-floorplan
	$(BANK_ORFS) cts

bank-grt: bank-floorplan
	$(BANK_ORFS) grt

bank-route: bank-floorplan
	$(BANK_ORFS) route

bank-final: bank-floorplan
	$(BANK_ORFS) finish

# Timing ECO on the routed database, in a variant of its own whose other results are the base run's
bank-eco:
	test -f $(BANK_RESULTS)/5_2_route.odb
	rm -rf $(BANK_ECO_RESULTS) && mkdir -p $(BANK_ECO_RESULTS)
	cp -p $(BANK_RESULTS)/* $(BANK_ECO_RESULTS)/
	rm -f $(BANK_ECO_RESULTS)/5_3_* $(BANK_ECO_RESULTS)/5_route.* $(BANK_ECO_RESULTS)/6_*
	$(BANK_ORFS) FLOW_VARIANT=eco run RUN_SCRIPT=flow/scripts/eco.tcl RUN_LOG_NAME_STEM=5_eco
	$(BANK_ORFS) FLOW_VARIANT=eco run RUN_SCRIPT=flow/scripts/eco_apply.tcl RUN_LOG_NAME_STEM=5_eco_apply
	$(BANK_ORFS) FLOW_VARIANT=eco do-5_3_fillcell do-5_route do-5_route.sdc do-finish do-gds

# one Liberty per corner, each in its own session, from the ECO's database
bank-abstract:
	test -f $(BANK_ECO_RESULTS)/6_final.odb
	for corner in slow typical fast; do \
	  $(BANK_ORFS) FLOW_VARIANT=eco run RUN_SCRIPT=flow/scripts/abstract.tcl RUN_LOG_NAME_STEM=7_abstract_$$corner \
	    FIB_VIEW_CORNER=$$corner FIB_VIEW_DIR=$(BANK_WORK)/views || exit 1; \
	done

# Trial views from the tree's database (placement estimates for the wires), so that a top
# trial can start before the level is routed; the top's final run reads the views above.
bank-abstract-cts:
	test -f $(BANK_RESULTS)/4_cts.odb
	for corner in slow typical fast; do \
	  $(BANK_ORFS) run RUN_SCRIPT=flow/scripts/abstract.tcl RUN_LOG_NAME_STEM=7_abstract_cts_$$corner \
	    FIB_VIEW_CORNER=$$corner FIB_VIEW_STAGE=4_cts FIB_VIEW_DIR=$(BANK_WORK)/views_cts || exit 1; \
	done

# layout pictures of every stage that has a database
bank-images:
	mkdir -p $(BANK_WORK)/images
	for stage in 2_floorplan 3_place 4_cts 5_route 6_final; do \
	  test -f $(BANK_RESULTS)/$$stage.odb || continue; \
	  FIB_IMAGE_ODB=$(BANK_RESULTS)/$$stage.odb FIB_IMAGE_DUMP=$(BANK_WORK)/images/$$stage.txt \
	    openroad -exit -no_splash -no_init flow/scripts/layout_dump.tcl > /dev/null || exit 1; \
	  klayout -zz -r flow/scripts/layout_image.py -rd dump=$(BANK_WORK)/images/$$stage.txt \
	    -rd out=$(BANK_WORK)/images/$$stage.png || exit 1; \
	done

# Clock leaf ECO on the finished ECO variant: leaf buffers whose register clock pins are over the
# clock slew limit and that stand far from their registers move to them, only their nets are
# routed again, and the variant is finished again (flow/scripts/eco_clock_leaf.tcl)
.PHONY: bank-eco-leaf
bank-eco-leaf:
	test -f $(BANK_ECO_RESULTS)/6_final.spef
	$(BANK_ORFS) FLOW_VARIANT=eco run RUN_SCRIPT=flow/scripts/eco_clock_leaf.tcl RUN_LOG_NAME_STEM=5_eco_clock_leaf
	rm -f $(BANK_ECO_RESULTS)/5_3_* $(BANK_ECO_RESULTS)/5_route.* $(BANK_ECO_RESULTS)/6_*
	$(BANK_ORFS) FLOW_VARIANT=eco do-5_3_fillcell do-5_route do-5_route.sdc do-finish do-gds
