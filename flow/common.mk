# ORFS settings shared by every level of the slice

export PLATFORM = asap7

# repeatable runs
export NUM_CORES ?= 8
export OR_SEED ?= 7

# synthesis
export SYNTH_HDL_FRONTEND = slang
export SYNTH_SCRIPT = flow/scripts/synth.tcl
export CORNER = WC
export ASAP7_USE_VT = LVT RVT SLVT
export ADDER_MAP_FILE :=
export SYNTH_ARGS = -noabc
export ABC_AREA = 0
export FIB_CLOCKGATE_MIN_FLOPS = 8

# The platform sets DONT_USE_CELLS after this file, so the list is an override.
# DFFHQx4 has no scan twin, and scan flops come only from the swap. Clock gates
# stay free so that repair can size them: an ICGx1 at the root costs 60 ps.
override export DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* SDF* DFFHQx4*

# corners: slow and fast for repair, macros' typical views in both
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# floorplan
export PLACE_SITE = asap7sc7p5t
export MACRO_ROWS_HALO_X = 0.5
export MACRO_ROWS_HALO_Y = 0.5
export LAYER_PARASITICS_FILE = flow/scripts/set_rc.tcl

# scan
export POST_FLOORPLAN_TCL = flow/scripts/scan_swap.tcl
export POST_GLOBAL_PLACE_SKIP_IO_TCL = flow/scripts/scan_stitch.tcl
export FIB_SCAN_CHAINS = 8
export FIB_SCAN_MAX_FLOPS = 1000

# placement
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1

# clock tree and repair
# Margins are in the kit's time unit, ps. At 15 ps of hold margin the bank ran out of
# buffers (RSZ-0060) on the SRAM write-data pins. The tree's repair works on placement
# estimates; the ECO stage finishes hold on extracted parasitics.
export SETUP_SLACK_MARGIN = 5
export HOLD_SLACK_MARGIN = 2
export SLEW_MARGIN = 20
export CAP_MARGIN = 20
export PRE_CTS_TCL = flow/scripts/cts_pre.tcl
export CTS_BUF_LIST = BUFx12f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx4_ASAP7_75t_L
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = flow/scripts/cts_post.tcl

# routing
export MIN_ROUTING_LAYER = M2
export MIN_CLK_ROUTING_LAYER = M3
export MAX_ROUTING_LAYER = M5
export FASTROUTE_TCL = flow/scripts/fastroute.tcl

# power grid
export PDN_TCL = flow/scripts/pdn.tcl
export FIB_PDN_M5_PITCH = 5.4
export FIB_PDN_M5_OFFSET = 1.2
