# fib_slice top: the ORFS stages, each saving its database so that a run restarts from the stage that changed

FLOW_HOME ?= /opt/orfs/flow
SLICE_WORK = $(CURDIR)/build/flow/fib_slice
SLICE_RESULTS = $(SLICE_WORK)/results/asap7/fib_slice/base
SLICE_CORES ?= 8

# DONT_USE_CELLS refers to common.mk's list, which the platform would otherwise overwrite.
SLICE_MAKE = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=flow/slice/config.mk WORK_HOME=$(SLICE_WORK) NUM_CORES=$(SLICE_CORES)


.PHONY: slice-synth slice-floorplan slice-place slice-cts slice-route slice-final slice-early-synth

# The top's synthesis for CI's early constraint check, which runs before any partition has views:
# the flow's own synthesis script, in a folder of its own, with the engine and the banks as black
# boxes that have their RTL's ports (their sources, blackboxed by name, in place of their Liberty
# views; flow/scripts/early_blackboxes.tcl drops the parameters of their instances). Parsing those
# sources needs the Liberty of the kit memories inside them. No partition LEF, Liberty or GDS is
# read, and the outline, which is derived from the partitions' LEFs, is left empty. The folder is
# emptied first, since the flow tracks files and not these settings.
SLICE_EARLY_WORK = $(CURDIR)/build/early/fib_slice
SLICE_EARLY_RESULTS = $(SLICE_EARLY_WORK)/results/asap7/fib_slice/base
SLICE_EARLY_RTL = rtl/fib_pkg.sv $(sort $(wildcard rtl/common/*.sv)) $(sort $(wildcard rtl/bank/*.sv)) \
  $(sort $(wildcard rtl/engine/*.sv)) $(sort $(wildcard rtl/top/*.sv))
SLICE_EARLY_LIBS = $$(SLICE_SRAM_LIBS) $$(PLATFORM_DIR)/lib/NLDM/fakeram7_256x34.lib \
  $$(PLATFORM_DIR)/lib/NLDM/fakeregfile_32x46.lib
SLICE_EARLY_MAKE = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=flow/slice/config.mk WORK_HOME=$(SLICE_EARLY_WORK) NUM_CORES=$(SLICE_CORES) \
  SLICE_RTL="$(SLICE_EARLY_RTL)" SYNTH_BLACKBOXES="fib_bank fib_engine" \
  SYNTH_CANONICALIZE_TCL=flow/scripts/early_blackboxes.tcl ADDITIONAL_LIBS='$(SLICE_EARLY_LIBS)' \
  DIE_AREA= CORE_AREA=

slice-early-synth:
	rm -rf $(SLICE_EARLY_WORK)
	$(SLICE_EARLY_MAKE) $(SLICE_EARLY_RESULTS)/1_2_yosys.v

slice-synth:
	python3 scripts/stage_inputs.py restore && python3 scripts/stage_inputs.py record --level fib_slice
	$(SLICE_MAKE) synth

slice-floorplan: slice-synth
	python3 scripts/stage_inputs.py restore && python3 scripts/stage_inputs.py record --level fib_slice
	$(SLICE_MAKE) floorplan

slice-place: slice-floorplan
	$(SLICE_MAKE) place

slice-cts: slice-place
	$(SLICE_MAKE) cts

slice-route: slice-cts
	$(SLICE_MAKE) route

slice-final: slice-route
	$(SLICE_MAKE) finish

# The tree, global and detailed routing on the placed top, without the stage dependencies: a
# change of a partition's timing views (same LEF) then restarts the top from its tree, not from
# synthesis, which the views' new dates would otherwise cause.
.PHONY: slice-from-cts
slice-from-cts:
	test -f $(SLICE_RESULTS)/3_place.odb
	$(SLICE_MAKE) do-cts do-route

# Timing ECO on the routed database, in a variant of its own whose other results are the base run's:
# flavour changes, then buffers and sizing where flavours fall short, the routing again, and
# flavour changes on the new routing
SLICE_ECO_RESULTS = $(SLICE_WORK)/results/asap7/fib_slice/eco

.PHONY: slice-eco
slice-eco:
	test -f $(SLICE_RESULTS)/5_2_route.odb
	rm -rf $(SLICE_ECO_RESULTS) && mkdir -p $(SLICE_ECO_RESULTS)
	cp -p $(SLICE_RESULTS)/* $(SLICE_ECO_RESULTS)/
	rm -f $(SLICE_ECO_RESULTS)/5_3_* $(SLICE_ECO_RESULTS)/5_route.* $(SLICE_ECO_RESULTS)/6_*
	$(SLICE_MAKE) FLOW_VARIANT=eco run RUN_SCRIPT=flow/scripts/eco.tcl RUN_LOG_NAME_STEM=5_eco
	$(SLICE_MAKE) FLOW_VARIANT=eco run RUN_SCRIPT=flow/scripts/eco_apply.tcl RUN_LOG_NAME_STEM=5_eco_apply
	$(SLICE_MAKE) FLOW_VARIANT=eco run RUN_SCRIPT=flow/scripts/eco_repair.tcl RUN_LOG_NAME_STEM=5_eco_repair
	$(SLICE_MAKE) FLOW_VARIANT=eco do-5_1_grt do-5_2_route
	$(SLICE_MAKE) FLOW_VARIANT=eco run RUN_SCRIPT=flow/scripts/eco.tcl RUN_LOG_NAME_STEM=5_eco_second
	$(SLICE_MAKE) FLOW_VARIANT=eco run RUN_SCRIPT=flow/scripts/eco_apply.tcl RUN_LOG_NAME_STEM=5_eco_apply_second
	$(SLICE_MAKE) FLOW_VARIANT=eco do-5_3_fillcell do-5_route do-5_route.sdc do-finish do-gds

# Clock ECO on the finished ECO variant, ahead of the setup ECO: drivers of register clock pins
# over the clock slew limit move to their registers or are split with a clone, early port
# registers get delay buffers (flow/scripts/eco_clock_top.tcl); the touched nets are routed
# globally, and the setup ECO, which routes every signal net again in detail, follows
.PHONY: slice-eco-clock
slice-eco-clock:
	test -f $(SLICE_ECO_RESULTS)/6_final.spef
	$(SLICE_MAKE) FLOW_VARIANT=eco run RUN_SCRIPT=flow/scripts/eco_clock_top.tcl RUN_LOG_NAME_STEM=5_eco_clock

# Setup ECO on the finished ECO variant: repair timed on every net's global route (the timing ECO's
# last setup repair is on placement estimates, lighter than the long top wires' routing), the
# repaired database saved, every net routed globally again in a session of its own and every
# signal net in detail from its global route (eco_setup_route.tcl), and the variant finished again
.PHONY: slice-eco-setup
slice-eco-setup:
	test -f $(SLICE_ECO_RESULTS)/6_final.odb
	$(SLICE_MAKE) FLOW_VARIANT=eco run RUN_SCRIPT=flow/scripts/eco_setup.tcl RUN_LOG_NAME_STEM=5_eco_setup
	$(SLICE_MAKE) FLOW_VARIANT=eco run RUN_SCRIPT=flow/scripts/eco_setup_route.tcl RUN_LOG_NAME_STEM=5_eco_setup_route
	rm -f $(SLICE_ECO_RESULTS)/5_3_* $(SLICE_ECO_RESULTS)/5_route.* $(SLICE_ECO_RESULTS)/6_*
	$(SLICE_MAKE) FLOW_VARIANT=eco do-5_3_fillcell do-5_route do-5_route.sdc do-finish do-gds

# Slew ECO on the finished ECO variant: the last drivers over their nets' slew limits take a larger
# size, only their nets are routed again, and the variant is finished again
.PHONY: slice-eco-slew
slice-eco-slew:
	test -f $(SLICE_ECO_RESULTS)/6_final.spef
	$(SLICE_MAKE) FLOW_VARIANT=eco run RUN_SCRIPT=flow/scripts/eco_slew.tcl RUN_LOG_NAME_STEM=5_eco_slew
	rm -f $(SLICE_ECO_RESULTS)/5_3_* $(SLICE_ECO_RESULTS)/5_route.* $(SLICE_ECO_RESULTS)/6_*
	$(SLICE_MAKE) FLOW_VARIANT=eco do-5_3_fillcell do-5_route do-5_route.sdc do-finish do-gds

# Last flavour round on the finished variant: the flavour ECO (eco.tcl, eco_apply.tcl) on the
# routing of the slew ECO, whose full detailed routing again moves the long wires' delays; flavours
# keep every cell's outline and pins, so no wire changes, and the variant is finished again
.PHONY: slice-eco-flavour
slice-eco-flavour:
	test -f $(SLICE_ECO_RESULTS)/6_final.odb
	$(SLICE_MAKE) FLOW_VARIANT=eco run RUN_SCRIPT=flow/scripts/eco.tcl RUN_LOG_NAME_STEM=5_eco_last
	$(SLICE_MAKE) FLOW_VARIANT=eco run RUN_SCRIPT=flow/scripts/eco_apply.tcl RUN_LOG_NAME_STEM=5_eco_apply_last
	rm -f $(SLICE_ECO_RESULTS)/5_3_* $(SLICE_ECO_RESULTS)/5_route.* $(SLICE_ECO_RESULTS)/6_*
	$(SLICE_MAKE) FLOW_VARIANT=eco do-5_3_fillcell do-5_route do-5_route.sdc do-finish do-gds

# setup margin of the clock flavour round, ps: paths out of the engine within 30 ps gain
# flavours, so that the engine's trunk buffer can take a later capture edge for scan_in[38]
SLICE_SKEW_SETUP_MARGIN ?= 30

# Clock flavour round on the finished variant: the flavour ECO again, after the last flavour round,
# for the port registers' skew window (held to the mean arrival of all the clock's registers) and
# for setup misses that the data path's flavours leave, by the leaf clock buffers of their two
# registers (eco_useful_skew.tcl); no wire changes, and the variant is finished again
.PHONY: slice-eco-skew
slice-eco-skew:
	test -f $(SLICE_ECO_RESULTS)/6_final.odb
	$(SLICE_MAKE) FLOW_VARIANT=eco run RUN_SCRIPT=flow/scripts/eco.tcl RUN_LOG_NAME_STEM=5_eco_skew \
	  FIB_ECO_SETUP_MARGIN=$(SLICE_SKEW_SETUP_MARGIN)
	$(SLICE_MAKE) FLOW_VARIANT=eco run RUN_SCRIPT=flow/scripts/eco_apply.tcl RUN_LOG_NAME_STEM=5_eco_apply_skew
	rm -f $(SLICE_ECO_RESULTS)/5_3_* $(SLICE_ECO_RESULTS)/5_route.* $(SLICE_ECO_RESULTS)/6_*
	$(SLICE_MAKE) FLOW_VARIANT=eco do-5_3_fillcell do-5_route do-5_route.sdc do-finish do-gds

# Last slew round on the finished variant, after the clock flavour round: the slew ECO again
# (flow/scripts/eco_slew.tcl) on the routing of that round's finish, without its long-wire
# buffers: on the top of this landing the one it put into scan_in[38]'s 190 um wire on M2 and
# M3 took the path from -5.1 to -18.7 ps in the finish's report, since the wire before it still
# ran 110 um; the clock flavour round with a setup margin of 30 ps took the engine's trunk buffer
# one flavour slower instead
.PHONY: slice-eco-slew-last
slice-eco-slew-last:
	test -f $(SLICE_ECO_RESULTS)/6_final.spef
	$(SLICE_MAKE) FLOW_VARIANT=eco run RUN_SCRIPT=flow/scripts/eco_slew.tcl RUN_LOG_NAME_STEM=5_eco_slew_last \
	  FIB_ECO_LONG_WIRE=0
	rm -f $(SLICE_ECO_RESULTS)/5_3_* $(SLICE_ECO_RESULTS)/5_route.* $(SLICE_ECO_RESULTS)/6_*
	$(SLICE_MAKE) FLOW_VARIANT=eco do-5_3_fillcell do-5_route do-5_route.sdc do-finish do-gds

# Last clock flavour round, after the last slew round's routing (as slice-eco-skew)
.PHONY: slice-eco-skew-last
slice-eco-skew-last:
	test -f $(SLICE_ECO_RESULTS)/6_final.odb
	$(SLICE_MAKE) FLOW_VARIANT=eco run RUN_SCRIPT=flow/scripts/eco.tcl RUN_LOG_NAME_STEM=5_eco_skew_last \
	  FIB_ECO_SETUP_MARGIN=$(SLICE_SKEW_SETUP_MARGIN)
	$(SLICE_MAKE) FLOW_VARIANT=eco run RUN_SCRIPT=flow/scripts/eco_apply.tcl RUN_LOG_NAME_STEM=5_eco_apply_skew_last
	rm -f $(SLICE_ECO_RESULTS)/5_3_* $(SLICE_ECO_RESULTS)/5_route.* $(SLICE_ECO_RESULTS)/6_*
	$(SLICE_MAKE) FLOW_VARIANT=eco do-5_3_fillcell do-5_route do-5_route.sdc do-finish do-gds

# Clock trunk ECO on the finished variant, ahead of the clock alignment across the levels: the south
# banks' trunk straight over the engine on M7, and one delay buffer less below the latest crossbar
# stage's clock gate (flow/scripts/eco_clock_trunk.tcl); the design is routed again and finished
.PHONY: slice-eco-trunk
slice-eco-trunk:
	test -f $(SLICE_ECO_RESULTS)/6_final.spef
	$(SLICE_MAKE) FLOW_VARIANT=eco run RUN_SCRIPT=flow/scripts/eco_clock_trunk.tcl RUN_LOG_NAME_STEM=5_eco_trunk
	rm -f $(SLICE_ECO_RESULTS)/5_3_* $(SLICE_ECO_RESULTS)/5_route.* $(SLICE_ECO_RESULTS)/6_*
	$(SLICE_MAKE) FLOW_VARIANT=eco do-5_3_fillcell do-5_route do-5_route.sdc do-finish do-gds

# Slew round after the clock trunk stage, whose routing again of every signal net is the last
# before sign-off (the alignment and its flavour round change flavours only): the slew ECO again
# (flow/scripts/eco_slew.tcl), without its long-wire buffers. On the rebuilt top the last slew
# round's finish left 21 loads of one BUFx16f (net7807, 39 loads in the tag FIFO's box) over
# the limit at FF, up to 345.4 ps against 320, in the flow's session as in sign-off's
.PHONY: slice-eco-slew-trunk
slice-eco-slew-trunk:
	test -f $(SLICE_ECO_RESULTS)/6_final.spef
	$(SLICE_MAKE) FLOW_VARIANT=eco run RUN_SCRIPT=flow/scripts/eco_slew.tcl RUN_LOG_NAME_STEM=5_eco_slew_trunk \
	  FIB_ECO_LONG_WIRE=0
	rm -f $(SLICE_ECO_RESULTS)/5_3_* $(SLICE_ECO_RESULTS)/5_route.* $(SLICE_ECO_RESULTS)/6_*
	$(SLICE_MAKE) FLOW_VARIANT=eco do-5_3_fillcell do-5_route do-5_route.sdc do-finish do-gds

# Clock alignment across the levels on the finished variant: the port registers of the engine, the
# banks and the crossbar brought within the port-register window of their mean arrival at SS and FF,
# measured in flat timing on every level's final netlist and parasitics, by the flavours of the
# top's clock cells (clock_levels_align.py), with the flat timing paths near failing kept in the
# search; no wire changes, and the variant is finished again
SLICE_LEVELS_WORK = $(SLICE_WORK)/levels
SLICE_ECO_REPORTS = $(SLICE_WORK)/reports/asap7/fib_slice/eco
SLICE_LEVELS_BANKS = u_bank0 u_bank1 u_bank2 u_bank3

.PHONY: slice-eco-levels
slice-eco-levels:
	test -f $(SLICE_ECO_RESULTS)/6_final.spef
	rm -rf $(SLICE_LEVELS_WORK) && mkdir -p $(SLICE_LEVELS_WORK)
	python3 flow/scripts/clock_levels_align.py --sdc flow/constraints/fib_slice_func.sdc \
	  --netlist $(SLICE_ECO_RESULTS)/6_final.v --netlist $(BANK_ECO_RESULTS)/6_final.v \
	  --netlist $(ENGINE_ECO_RESULTS)/6_final.v --spef $(SLICE_ECO_RESULTS)/6_final.spef \
	  $(foreach bank,$(SLICE_LEVELS_BANKS),--spef $(BANK_ECO_RESULTS)/6_final.spef=$(bank) --bank $(bank)) \
	  --spef $(ENGINE_ECO_RESULTS)/6_final.spef=u_engine --window-ps 44.4 --port-skew-ps 40 --mend-failing --port-margin-ps 15 \
	  --swaps $(SLICE_ECO_REPORTS)/5_eco_swaps.txt --report $(SLICE_ECO_REPORTS)/5_eco_levels.rpt \
	  --work $(SLICE_LEVELS_WORK)
	cp $(SLICE_ECO_REPORTS)/5_eco_swaps.txt $(SLICE_ECO_REPORTS)/5_eco_levels_swaps.txt
	$(SLICE_MAKE) FLOW_VARIANT=eco run RUN_SCRIPT=flow/scripts/eco_apply.tcl RUN_LOG_NAME_STEM=5_eco_apply_levels
	$(MAKE) slice-eco-views

# Flavour round after the clock alignment across the levels (as slice-eco-flavour): the alignment
# judges flat timing, and the later engine it leaves took paths out of the engine's view below
# zero at the top (u_engine/csr_ack into u_reg_core.core_rdata, -5.0 ps at SS), which the data
# paths' flavours take back. That path reads 4.4 ps in the ECO's own session (its partition
# derates and uncertainty, not sign-off's OCV on the top's cells), so the round takes every
# endpoint within SLICE_LEVELS_SETUP_MARGIN of it; no wire changes, and the variant is finished again
SLICE_LEVELS_SETUP_MARGIN ?= 20
.PHONY: slice-eco-levels-flavour
slice-eco-levels-flavour:
	test -f $(SLICE_ECO_RESULTS)/6_final.odb
	$(SLICE_MAKE) FLOW_VARIANT=eco run RUN_SCRIPT=flow/scripts/eco.tcl RUN_LOG_NAME_STEM=5_eco_levels_flavour \
	  FIB_ECO_SETUP_MARGIN=$(SLICE_LEVELS_SETUP_MARGIN)
	$(SLICE_MAKE) FLOW_VARIANT=eco run RUN_SCRIPT=flow/scripts/eco_apply.tcl RUN_LOG_NAME_STEM=5_eco_apply_levels_flavour
	rm -f $(SLICE_ECO_RESULTS)/5_3_* $(SLICE_ECO_RESULTS)/5_route.* $(SLICE_ECO_RESULTS)/6_*
	$(SLICE_MAKE) FLOW_VARIANT=eco do-5_3_fillcell do-5_route do-5_route.sdc do-finish do-gds

# The partitions' current abstracts in the finished variant: a block master whose obstructions
# differ from its LEF (a partition built again after the top's floorplan) is read again from
# that LEF through the routed design's DEF (refresh_block_lefs.tcl, refresh_block_def.tcl),
# and the variant is finished again
.PHONY: slice-eco-views
slice-eco-views:
	test -f $(SLICE_ECO_RESULTS)/5_2_route.odb
	$(SLICE_MAKE) FLOW_VARIANT=eco run RUN_SCRIPT=flow/scripts/refresh_block_lefs.tcl RUN_LOG_NAME_STEM=5_eco_lefs
	$(SLICE_MAKE) FLOW_VARIANT=eco run RUN_SCRIPT=flow/scripts/refresh_block_def.tcl RUN_LOG_NAME_STEM=5_eco_lefs_def
	rm -f $(SLICE_ECO_RESULTS)/5_3_* $(SLICE_ECO_RESULTS)/5_route.* $(SLICE_ECO_RESULTS)/6_*
	$(SLICE_MAKE) FLOW_VARIANT=eco do-5_3_fillcell do-5_route do-5_route.sdc do-finish do-gds

# The top's abstract for hand-off, as the partitions' (flow/scripts/abstract.tcl): one Liberty per
# corner, each in its own session, and the LEF, from the ECO's database. The top's flow reads the
# partitions' slow views alone; each corner's session reads their views of that corner instead.
SLICE_VIEWS = $(SLICE_WORK)/views

.PHONY: slice-abstract
slice-abstract:
	test -f $(SLICE_ECO_RESULTS)/6_final.odb
	for corner in slow typical fast; do \
	  $(SLICE_MAKE) FLOW_VARIANT=eco run RUN_SCRIPT=flow/scripts/abstract.tcl RUN_LOG_NAME_STEM=7_abstract_$$corner \
	    FIB_VIEW_CORNER=$$corner FIB_VIEW_DIR=$(SLICE_VIEWS) \
	    FIB_VIEW_MACRO_LIBS="\$$(SLICE_SRAM_LIBS) \$$(SLICE_BANK_VIEWS)/fib_bank_$$corner.lib \$$(SLICE_ENGINE_VIEWS)/fib_engine_$$corner.lib" \
	    || exit 1; \
	done

# Bump feed points for sign-off's IR drop, from the final top's M9 straps, into the [power]
# table of signoff/fib_slice.toml
.PHONY: slice-power-sources
slice-power-sources:
	test -f $(SLICE_ECO_RESULTS)/6_final.odb
	SLICE_ODB=$(SLICE_ECO_RESULTS)/6_final.odb openroad -exit -no_init flow/slice/bumps.tcl > $(SLICE_WORK)/bumps.txt
	python3 scripts/power_sources.py $(SLICE_WORK)/bumps.txt signoff/fib_slice.toml
