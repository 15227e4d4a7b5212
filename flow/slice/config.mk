# fib_slice: the top, with the engine and four banks as hardened partitions
include flow/common.mk

export DESIGN_NAME = fib_slice
export DESIGN_NICKNAME = fib_slice
export SLICE_FLOW_DIR = flow/slice

# RTL: the top's own source. The partitions come from their Liberty views alone: a
# black box made from their source would keep its parameters and still resolve the
# macros inside, which the views do not have.
SLICE_RTL ?= rtl/fib_pkg.sv \
  $(sort $(wildcard rtl/common/*.sv)) \
  $(sort $(wildcard rtl/top/*.sv))
export VERILOG_FILES = $(SLICE_RTL)
export SDC_FILE = flow/constraints/fib_slice_func.sdc
export FIB_SDC_FILE = flow/constraints/fib_slice_func.sdc

# Partition views: LEF abstracts and per-corner Liberty from the partitions' own runs
SLICE_BANK_VIEWS ?= build/flow/fib_bank/views
SLICE_ENGINE_VIEWS ?= build/flow/fib_engine/views
SLICE_PARTITION_LEFS = $(SLICE_BANK_VIEWS)/fib_bank.lef $(SLICE_ENGINE_VIEWS)/fib_engine.lef
SLICE_PARTITION_SLOW = $(SLICE_BANK_VIEWS)/fib_bank_slow.lib $(SLICE_ENGINE_VIEWS)/fib_engine_slow.lib
SLICE_PARTITION_FAST = $(SLICE_BANK_VIEWS)/fib_bank_fast.lib $(SLICE_ENGINE_VIEWS)/fib_engine_fast.lib
# the slow views with the early clock-to-output, for the ECO's hold repair at the slow corner
# (flow/scripts/eco_partition_views.tcl)
export FIB_ECO_EARLY_LIBS = $(SLICE_BANK_VIEWS)/fib_bank_slow_early.lib $(SLICE_ENGINE_VIEWS)/fib_engine_slow_early.lib
# the partitions' early cell derate in the ECO's hold repair (flow/scripts/eco_partition_views.tcl)
export FIB_ECO_PARTITION_EARLY_DERATE = 0.90
# the partitions' setup clock uncertainty in the ECO's setup repair, in ps: the SDC's 27 ps and the
# largest offset of flat timing under the views at a partition input, 40.4 ps at SS
# (flow/scripts/eco_partition_views.tcl)
export FIB_ECO_PARTITION_SETUP_UNCERTAINTY = 68
# and the hold clock uncertainty there, in ps: the SDC's 8 ps and 15 ps for the views' hold values
# without derates (flow/scripts/eco_partition_views.tcl)
export FIB_ECO_PARTITION_HOLD_UNCERTAINTY = 23
# Register clock pins over this slew at the slow corner, ps, get a faster leaf buffer in the flavour
# ECO (flow/scripts/eco.tcl) and are moved to or split by the clock ECO (flow/scripts/eco_clock_top.tcl).
# Sign-off's limit is 60 ps at TT; the top's pins read up to 4 ps more at SS than at TT.
export FIB_ECO_CLOCK_SLEW_LIMIT = 56
# The setup ECO's repair margin on global routes, ps (flow/scripts/eco_setup.tcl): the tag FIFO's
# read multiplexer into the result stage read +0.9 ps on global routes and -34.3 ps in the
# finish's extraction after detailed routing.
export FIB_ECO_SETUP_GR_MARGIN = 35
# useful skew at the partitions' inputs too, by their trunk buffers (flow/scripts/eco_useful_skew.tcl)
export FIB_ECO_SKEW_PARTITIONS = 1
# a port register outside its window whose leaf has no twin: the leaf's driver takes the step
# (flow/scripts/eco_port_skew.tcl)
export FIB_ECO_SKEW_PARENT = 1
# setup by sizing alone on the routed top's extraction, in the slew ECO (flow/scripts/eco_slew.tcl), ps
export FIB_ECO_SLEW_SETUP_MARGIN = 10
# the partitions' layouts: the final GDS of each one's ECO run
SLICE_PARTITION_GDS = build/flow/fib_bank/results/asap7/fib_bank/eco/6_final.gds \
  build/flow/fib_engine/results/asap7/fib_engine/eco/6_final.gds

# top SRAMs: one typical Liberty each, used at both corners
SLICE_SRAM_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram7_2048x39.lib \
  $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib

export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram7_2048x39.lef \
  $(PLATFORM_DIR)/lef/fakeram_256x64.lef \
  $(SLICE_PARTITION_LEFS)
export ADDITIONAL_LIBS = $(SLICE_SRAM_LIBS) $(SLICE_PARTITION_SLOW)
export ADDITIONAL_GDS = $(SLICE_PARTITION_GDS)
# The kit's register file has no layout (the engine's GDS names it as an empty cell), as the
# kit's SRAMs have none: the merge takes every fake macro as empty.
export GDS_ALLOW_EMPTY = fake.*
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(SLICE_SRAM_LIBS) $(SLICE_PARTITION_SLOW)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(SLICE_SRAM_LIBS) $(SLICE_PARTITION_FAST)

# Outline: bank width, band height and the prefix table, derived in outline.tcl from the LEFs.
SLICE_OUTLINE_ARGS = $(firstword $(SLICE_PARTITION_LEFS)) $(lastword $(SLICE_PARTITION_LEFS)) \
  $(PLATFORM_DIR)/lef/fakeram7_2048x39.lef $(PLATFORM_DIR)/lef/fakeram_256x64.lef
export DIE_AREA = $(shell tclsh flow/slice/outline.tcl $(SLICE_OUTLINE_ARGS) die)
export CORE_AREA = $(shell tclsh flow/slice/outline.tcl $(SLICE_OUTLINE_ARGS) core)
export MACRO_PLACEMENT_TCL = flow/slice/macro_place.tcl
export MACRO_PLACE_HALO = 1 1
export MACRO_ROWS_HALO_X = 1.0
export MACRO_ROWS_HALO_Y = 1.0

# Clock gating at the top: only the RTL's root gates (fib_clock_gate). The tree builder
# balances gated subtrees only coarsely: with Yosys's 76 enable gates as well, the top's
# registers spread from 311 to 770 ps at the slow corner, and the header registers, 80 ps
# behind the mean, missed hold from their port. Enable registers keep their enable as a
# multiplexer instead.
export FIB_CLOCKGATE_MIN_FLOPS = 1000000

# pins and power
export IO_CONSTRAINTS = flow/slice/pins.tcl
export IO_PLACER_H = M6
export IO_PLACER_V = M5 M7
export PLACE_PINS_ARGS = -min_distance 2 -min_distance_in_tracks
export PDN_TCL = flow/slice/pdn.tcl

# Scan: the partitions' chains pass through on scan_in[39:0]; the top's own flops form seven
# chains on clk and one on reg_clk. Only the two reset synchronizers (their four flops, the
# only ones with an asynchronous reset) stay out of the chains; the reset pipeline behind
# them (u_reset_dist.g_pipeline and the per-region stages) is chained like any other flop.
export FIB_SCAN_CHAINS = 8
export FIB_SCAN_DOMAINS = {clk 40 46} {reg_clk 47 47}
export FIB_SCAN_EXCLUDE = u_reset_dist.u_sync.* u_reg_front.u_reset_sync.*

# placement: the top's logic is sparse in a die set by its partitions
export PLACE_DENSITY = 0.55
# The placement improver after legalization moves cells out of their region (DPL-0008, 90 of the
# tag FIFO's flops, flow/slice/macro_place.tcl); the legalizer alone keeps them in.
export ENABLE_DPO = 0
export PRE_DETAIL_PLACE_TCL = flow/slice/detail_place_pre.tcl

# clock: partitions on a trunk of their own, the top's tree delayed to their register arrival
# The stock balancing of the 79 gated subtrees left 234 ps between the ingress's gated
# registers; the levels are balanced as well.
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -balance_levels -buf_list "$(CTS_BUF_LIST)"
export PRE_CTS_TCL = flow/slice/cts_pre.tcl
export POST_CTS_TCL = flow/slice/cts_post.tcl

# The top routes M6 and M7 over the partitions; M8 and M9 are the power mesh.
export MAX_ROUTING_LAYER = M7
# The tree is routed on M4 and above, as the placement estimate assumes (flow/scripts/set_rc.tcl).
export MIN_CLK_ROUTING_LAYER = M4
export FASTROUTE_TCL = flow/slice/fastroute.tcl
# Up to 30 extra iterations against overflow: the stock step's incremental route after power
# recovery stops on any overflow that the first route leaves (GRT-0116, even with
# -allow_congestion), and the ECO stage's route on the engine of c95d12e left 8 after 15 (M2 and
# M4, one column at x = 335.2 um), where 30 reached none at the 17th. A route that reaches no
# overflow sooner stops there, as before.
export GLOBAL_ROUTE_ARGS = -congestion_iterations 30 -congestion_report_iter_step 5 -allow_congestion -verbose
# Repair after global routing put buffers over the partitions, out of the placer's
# reach (DPL-0036 on wire9470 and load_slew9422); the top is repaired after the tree
# and by the ECO stage.
export SKIP_INCREMENTAL_REPAIR = 1
# So the tree's repair keeps 15 ps of hold: on the trial views the routed top read hold up to
# 45 ps worse than the placement estimate after the tree (header inputs, the prefix table's
# write data), which the flavour-only ECO could not recover.
export HOLD_SLACK_MARGIN = 15

# reports
export PRE_FINAL_REPORT_TCL = flow/slice/final_pre.tcl
