# The project's own checks, beside signoff's; each prints a PASS or FAIL line with its figure.

CHECK_THREADS ?= 4
CHECK_OPENROAD = timeout 3600 openroad -python -no_splash -threads $(CHECK_THREADS) -exit
CHECK_PYTHON = $(PYTHON)

# a level's results: the timing ECO's variant once it has a final database, else the base run
check_results = $(if $(wildcard $(1)/eco/6_final.odb),$(1)/eco,$(1)/base)
CHECK_BANK_RESULTS = $(call check_results,build/flow/fib_bank/results/asap7/fib_bank)
CHECK_ENGINE_RESULTS = $(call check_results,build/flow/fib_engine/results/asap7/fib_engine)
CHECK_SLICE_RESULTS = $(call check_results,build/flow/fib_slice/results/asap7/fib_slice)

# the most advanced placed database of a level: detailed, else global placement
check_placed = $(firstword $(wildcard $(1)/3_place.odb $(1)/3_3_place_gp.odb) $(1)/3_3_place_gp.odb)

# netlists of every level for the gate-level runs: final, or synthesized with CHECK_NETLIST=1_2_yosys.v
CHECK_NETLIST ?= 6_final.v
CHECK_FINAL_NETLISTS = $(CHECK_SLICE_RESULTS)/$(CHECK_NETLIST) $(CHECK_BANK_RESULTS)/$(CHECK_NETLIST) \
  $(CHECK_ENGINE_RESULTS)/$(CHECK_NETLIST)
CHECK_HAVE_NETLISTS = $(if $(strip $(foreach file,$(CHECK_FINAL_NETLISTS),$(if $(wildcard $(file)),,missing))),,yes)

# limits of the requirements that signoff does not hold
CHECK_SLVT_LIMIT = 32
CHECK_CHANNEL_LIMIT = 12
CHECK_IDLE_POWER_LIMIT = 15
CHECK_IR_LIMIT = 3

# final databases, and the top's most advanced one for the channels
CHECK_BANK_FINAL ?= $(CHECK_BANK_RESULTS)/6_final.odb
CHECK_ENGINE_FINAL ?= $(CHECK_ENGINE_RESULTS)/6_final.odb
CHECK_SLICE_FINAL ?= $(CHECK_SLICE_RESULTS)/6_final.odb
CHECK_SLICE_LAYOUT ?= $(firstword $(wildcard $(CHECK_SLICE_RESULTS)/6_final.odb $(CHECK_SLICE_RESULTS)/3_place.odb \
  $(CHECK_SLICE_RESULTS)/2_floorplan.odb) $(CHECK_SLICE_RESULTS)/2_floorplan.odb)

# a level's scan-inserted netlist: the final one, else the placed database written out
check_scan_source = $(if $(wildcard $(1)/6_final.v),--netlist $(1)/6_final.v,--odb $(call check_placed,$(1)))
check_scan_partition = $(if $(wildcard $(1)/6_final.v),$(1)/6_final.v,build/checks/scan-shift/$(2)/$(notdir $(basename $(call check_placed,$(1)))).v)

.PHONY: checks check-floorplan check-floorplan-bank check-floorplan-engine check-floorplan-slice \
  check-xprop check-bank-latency check-slvt check-utilization check-channels check-clock-levels check-idle-power check-flat-timing check-ir-levels check-scan-shift \
  check-scan-shift-bank check-scan-shift-engine check-scan-shift-slice check-engine-benches check-selftest

checks: check-floorplan check-scan-shift check-xprop check-bank-latency check-slvt check-utilization \
  check-channels check-clock-levels check-idle-power check-flat-timing check-ir-levels check-engine-benches \
  check-selftest

# floorplan and scan targets on each level's placed database and flow settings
check-floorplan: check-floorplan-bank check-floorplan-engine check-floorplan-slice

check-floorplan-bank:
	$(CHECK_OPENROAD) scripts/check_floorplan.py --level fib_bank \
	  --odb $(call check_placed,$(CHECK_BANK_RESULTS)) --config flow/bank/config.mk

check-floorplan-engine:
	$(CHECK_OPENROAD) scripts/check_floorplan.py --level fib_engine \
	  --odb $(call check_placed,$(CHECK_ENGINE_RESULTS)) --config flow/engine/config.mk

check-floorplan-slice:
	$(CHECK_OPENROAD) scripts/check_floorplan.py --level fib_slice \
	  --odb $(call check_placed,$(CHECK_SLICE_RESULTS)) --config flow/slice/config.mk

# a pattern through every scan chain of each level; the top's chains run through the partitions' netlists
check-scan-shift: check-scan-shift-bank check-scan-shift-engine check-scan-shift-slice

check-scan-shift-bank:
	$(CHECK_PYTHON) scripts/check_scan_shift.py --top fib_bank --name fib_bank $(call check_scan_source,$(CHECK_BANK_RESULTS))

check-scan-shift-engine:
	$(CHECK_PYTHON) scripts/check_scan_shift.py --top fib_engine --name fib_engine \
	  $(call check_scan_source,$(CHECK_ENGINE_RESULTS))

check-scan-shift-slice: check-scan-shift-bank check-scan-shift-engine
	$(CHECK_PYTHON) scripts/check_scan_shift.py --top fib_slice --name fib_slice \
	  $(call check_scan_source,$(CHECK_SLICE_RESULTS)) \
	  --netlist $(call check_scan_partition,$(CHECK_BANK_RESULTS),fib_bank) \
	  --netlist $(call check_scan_partition,$(CHECK_ENGINE_RESULTS),fib_engine)

# four-state simulation of the RTL, then of the final netlists once every level has one
check-xprop:
	status=0; \
	$(CHECK_PYTHON) scripts/check_slice_sim.py --check xprop --name rtl || status=1; \
	if [ "$(CHECK_HAVE_NETLISTS)" = yes ]; then \
	  $(CHECK_PYTHON) scripts/check_slice_sim.py --check xprop --name $(basename $(CHECK_NETLIST)) \
	    $(foreach file,$(CHECK_FINAL_NETLISTS),--netlist $(file)) || status=1; \
	else \
	  echo "note: check-xprop ran on the RTL only; no $(CHECK_NETLIST) of every level yet"; \
	fi; \
	exit $$status

# bank access measured at the engine's ports, RTL then final netlists
check-bank-latency:
	status=0; \
	$(CHECK_PYTHON) scripts/check_slice_sim.py --check bank-latency --name rtl || status=1; \
	if [ "$(CHECK_HAVE_NETLISTS)" = yes ]; then \
	  $(CHECK_PYTHON) scripts/check_slice_sim.py --check bank-latency --name $(basename $(CHECK_NETLIST)) \
	    $(foreach file,$(CHECK_FINAL_NETLISTS),--netlist $(file)) || status=1; \
	else \
	  echo "note: check-bank-latency ran on the RTL only; no $(CHECK_NETLIST) of every level yet"; \
	fi; \
	exit $$status

# SLVT share over all levels, four banks counted
check-slvt:
	$(CHECK_OPENROAD) scripts/check_slvt.py --limit $(CHECK_SLVT_LIMIT) \
	  --level fib_slice=$(CHECK_SLICE_FINAL) --level fib_engine=$(CHECK_ENGINE_FINAL) \
	  --level fib_bank=$(CHECK_BANK_FINAL):4

# utilization at floorplan, placement and the end, with the starting targets
check-utilization:
	$(CHECK_OPENROAD) scripts/check_utilization.py --level fib_bank=$(CHECK_BANK_RESULTS):53 \
	  --level fib_engine=$(CHECK_ENGINE_RESULTS):55 --level fib_slice=$(CHECK_SLICE_RESULTS)

# channels between the partitions in the top's layout
check-channels:
	$(CHECK_OPENROAD) scripts/check_channels.py --odb $(CHECK_SLICE_LAYOUT) --limit $(CHECK_CHANNEL_LIMIT)

# clock arrival at the port registers of every level, from each level's sign-off layout and parasitics
CHECK_SIGNOFF_BANK ?= build/signoff/fib_bank
CHECK_SIGNOFF_ENGINE ?= build/signoff/fib_engine
CHECK_SIGNOFF_SLICE ?= build/signoff/fib_slice
CHECK_SIGNOFF_NETLISTS = $(CHECK_SIGNOFF_SLICE)/layout/final.v $(CHECK_SIGNOFF_BANK)/layout/final.v \
  $(CHECK_SIGNOFF_ENGINE)/layout/final.v
check_signoff_spef = --spef $(CHECK_SIGNOFF_SLICE)/parasitics/$(1).spef \
  $(foreach bank,0 1 2 3,--spef $(CHECK_SIGNOFF_BANK)/parasitics/$(1).spef=u_bank$(bank)) \
  --spef $(CHECK_SIGNOFF_ENGINE)/parasitics/$(1).spef=u_engine
CHECK_SLICE_SDC = flow/constraints/fib_slice_func.sdc

check-clock-levels:
	$(CHECK_PYTHON) scripts/check_clock_levels.py --top fib_slice --corner slow=SS --corner fast=FF \
	  $(foreach file,$(CHECK_SIGNOFF_NETLISTS),--netlist $(file)) --sdc $(CHECK_SLICE_SDC) \
	  $(call check_signoff_spef,{corner}) $(foreach bank,0 1 2 3,--bank u_bank$(bank))

# flat timing across the levels from their sign-off netlists and parasitics, SS and FF, both modes
check-flat-timing:
	mkdir -p build/checks
	status=0; \
	for mode in func shift; do for corner in SS FF; do \
	  FLAT_MODE=$$mode FLAT_CORNER=$$corner FLAT_TOP=$(CHECK_SIGNOFF_SLICE) FLAT_BANK=$(CHECK_SIGNOFF_BANK) \
	    FLAT_ENGINE=$(CHECK_SIGNOFF_ENGINE) timeout 3600 sta -no_splash -exit scripts/flat_timing.tcl \
	    > build/checks/flat_timing_$${mode}_$$corner.log 2>&1 || status=1; \
	  grep "^FLAT" build/checks/flat_timing_$${mode}_$$corner.log || { echo "FLAT FAIL $$mode $$corner: no verdict"; status=1; }; \
	done; done; exit $$status

# idle over full-load standard-cell power, from the top bench's workload run on the sign-off netlists
# power at the typical corner, with the sign-off runs' TT parasitics

check-idle-power:
	$(CHECK_PYTHON) scripts/check_idle_power.py --limit $(CHECK_IDLE_POWER_LIMIT) --top fib_slice --design-json design.json \
	  --netlist $(CHECK_SIGNOFF_NETLISTS) --model $(filter-out tb/models/ICG%,$(wildcard tb/models/*.v)) \
	  --sdc $(CHECK_SLICE_SDC) $(call check_signoff_spef,TT)

# static IR drop per rail, the top's and the worst partition's added, from the sign-off runs
check-ir-levels:
	$(CHECK_PYTHON) scripts/check_ir_levels.py --limit $(CHECK_IR_LIMIT) --top $(CHECK_SIGNOFF_SLICE) \
	  --partition $(CHECK_SIGNOFF_BANK) --partition $(CHECK_SIGNOFF_ENGINE)

# the engine partition's own benches on its RTL, in Verilator
check-engine-benches:
	$(CHECK_PYTHON) scripts/check_engine_benches.py --name rtl

# every check on its bad inputs
check-selftest:
	$(CHECK_PYTHON) scripts/check_selftest.py
