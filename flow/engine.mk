# fib_engine flow, from the project root; every stage keeps its database in build/flow/fib_engine

ENGINE_WORK = build/flow/fib_engine
ENGINE_ORFS = $(MAKE) --no-print-directory --file=$(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=flow/engine/config.mk WORK_HOME=$(ENGINE_WORK)
ENGINE_RESULTS = $(ENGINE_WORK)/results/asap7/fib_engine/base
ENGINE_ECO_RESULTS = $(ENGINE_WORK)/results/asap7/fib_engine/eco

# ORFS tracks files, not settings: newer floorplan settings restart the flow from the floorplan.
ENGINE_FLOORPLAN_INPUTS = flow/engine/config.mk flow/engine/pins.tcl flow/engine/macro_place.tcl flow/scripts/pdn.tcl flow/scripts/scan_swap.tcl flow/scripts/partition_pins.tcl
# and newer tree or repair settings restart it from the tree
ENGINE_TREE_INPUTS = flow/engine/stages.mk

.PHONY: engine-synth engine-floorplan engine-place engine-cts engine-grt engine-route engine-final engine-eco engine-abstract engine-abstract-cts engine-images

engine-synth:
	python3 scripts/stage_inputs.py restore && python3 scripts/stage_inputs.py record --level fib_engine
	$(ENGINE_ORFS) synth

engine-floorplan:
	python3 scripts/stage_inputs.py restore && python3 scripts/stage_inputs.py record --level fib_engine
	if [ -f $(ENGINE_RESULTS)/2_1_floorplan.odb ] && \
	   [ -n "$$(find $(ENGINE_FLOORPLAN_INPUTS) -newer $(ENGINE_RESULTS)/2_1_floorplan.odb)" ]; then \
	  $(ENGINE_ORFS) clean_floorplan clean_place clean_cts clean_route; \
	fi
	if [ -f $(ENGINE_RESULTS)/4_1_cts.odb ] && \
	   [ -n "$$(find $(ENGINE_TREE_INPUTS) -newer $(ENGINE_RESULTS)/4_1_cts.odb)" ]; then \
	  $(ENGINE_ORFS) clean_cts clean_route clean_finish; \
	fi
	$(ENGINE_ORFS) floorplan

engine-place: engine-floorplan
	$(ENGINE_ORFS) place

engine-cts: engine-floorplan
	$(ENGINE_ORFS) cts

engine-grt: engine-floorplan
	$(ENGINE_ORFS) grt

engine-route: engine-floorplan
	$(ENGINE_ORFS) route

engine-final: engine-floorplan
	$(ENGINE_ORFS) finish

# Timing ECO on the routed database, in a variant of its own whose other results are the base run's
engine-eco:
	test -f $(ENGINE_RESULTS)/5_2_route.odb
	rm -rf $(ENGINE_ECO_RESULTS) && mkdir -p $(ENGINE_ECO_RESULTS)
	cp -p $(ENGINE_RESULTS)/* $(ENGINE_ECO_RESULTS)/
	rm -f $(ENGINE_ECO_RESULTS)/5_3_* $(ENGINE_ECO_RESULTS)/5_route.* $(ENGINE_ECO_RESULTS)/6_*
	$(ENGINE_ORFS) FLOW_VARIANT=eco run RUN_SCRIPT=flow/scripts/eco.tcl RUN_LOG_NAME_STEM=5_eco
	$(ENGINE_ORFS) FLOW_VARIANT=eco run RUN_SCRIPT=flow/scripts/eco_apply.tcl RUN_LOG_NAME_STEM=5_eco_apply
	$(ENGINE_ORFS) FLOW_VARIANT=eco do-5_3_fillcell do-5_route do-5_route.sdc do-finish do-gds

# one Liberty per corner, each in its own session, from the ECO's database
engine-abstract:
	test -f $(ENGINE_ECO_RESULTS)/6_final.odb
	for corner in slow typical fast; do \
	  $(ENGINE_ORFS) FLOW_VARIANT=eco run RUN_SCRIPT=flow/scripts/abstract.tcl RUN_LOG_NAME_STEM=7_abstract_$$corner \
	    FIB_VIEW_CORNER=$$corner FIB_VIEW_DIR=$(ENGINE_WORK)/views || exit 1; \
	done

# Trial views from the tree's database (placement estimates for the wires), so that a top
# trial can start before the level is routed; the top's final run reads the views above.
engine-abstract-cts:
	test -f $(ENGINE_RESULTS)/4_cts.odb
	for corner in slow typical fast; do \
	  $(ENGINE_ORFS) run RUN_SCRIPT=flow/scripts/abstract.tcl RUN_LOG_NAME_STEM=7_abstract_cts_$$corner \
	    FIB_VIEW_CORNER=$$corner FIB_VIEW_STAGE=4_cts FIB_VIEW_DIR=$(ENGINE_WORK)/views_cts || exit 1; \
	done

# layout pictures of every stage that has a database
engine-images:
	mkdir -p $(ENGINE_WORK)/images
	for stage in 2_floorplan 3_place 4_cts 5_route 6_final; do \
	  test -f $(ENGINE_RESULTS)/$$stage.odb || continue; \
	  FIB_IMAGE_ODB=$(ENGINE_RESULTS)/$$stage.odb FIB_IMAGE_DUMP=$(ENGINE_WORK)/images/$$stage.txt \
	    openroad -exit -no_splash -no_init flow/scripts/layout_dump.tcl > /dev/null || exit 1; \
	  klayout -zz -r flow/scripts/layout_image.py -rd dump=$(ENGINE_WORK)/images/$$stage.txt \
	    -rd out=$(ENGINE_WORK)/images/$$stage.png || exit 1; \
	done

# Clock leaf ECO on the finished ECO variant (flow/scripts/eco_clock_leaf.tcl), as the bank's
.PHONY: engine-eco-leaf
engine-eco-leaf:
	test -f $(ENGINE_ECO_RESULTS)/6_final.spef
	$(ENGINE_ORFS) FLOW_VARIANT=eco run RUN_SCRIPT=flow/scripts/eco_clock_leaf.tcl RUN_LOG_NAME_STEM=5_eco_clock_leaf
	rm -f $(ENGINE_ECO_RESULTS)/5_3_* $(ENGINE_ECO_RESULTS)/5_route.* $(ENGINE_ECO_RESULTS)/6_*
	$(ENGINE_ORFS) FLOW_VARIANT=eco do-5_3_fillcell do-5_route do-5_route.sdc do-finish do-gds
