# fib_engine: key build, hashing, trie walk, results and maintenance; two register-file macros
include flow/common.mk

export DESIGN_NAME = fib_engine
export DESIGN_NICKNAME = fib_engine

FIB_ENGINE_RTL ?= rtl/fib_pkg.sv \
  rtl/common/fib_rf_32x46.sv \
  rtl/common/fib_clock_gate.sv \
  $(sort $(wildcard rtl/engine/*.sv))
export VERILOG_FILES = $(FIB_ENGINE_RTL)
export SDC_FILE = flow/constraints/fib_engine_func.sdc
export FIB_SDC_FILE = flow/constraints/fib_engine_func.sdc

# learn-queue macros: one typical Liberty, used at both repair corners
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeregfile_32x46.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeregfile_32x46.lib
export GDS_ALLOW_EMPTY = fake.*

# Outline: synthesized area at 55%, wider than high to keep the band low (see the engine floorplan record).
export DIE_AREA = 0 0 117.18 87.48
export CORE_AREA = 1.08 1.08 116.1 86.4
export FIB_MACRO_BACK_GAP = 1.08
export FIB_MACRO_EDGE_STRIP = 6.048
export MACRO_PLACEMENT_TCL = flow/engine/macro_place.tcl
export MACRO_PLACE_HALO = 1 1

export IO_CONSTRAINTS = flow/engine/pins.tcl
export IO_PLACER_H = M4
export IO_PLACER_V = M3 M5

export PLACE_DENSITY = 0.65

# The tree's hold repair runs without margin here: with 2 ps it added 676 more hold
# buffers and global routing ended with 10 overflows on M4. The ECO stage finishes
# hold on extracted parasitics. Global routing may leave a few overflows for the
# detailed router to resolve.
export SETUP_SLACK_MARGIN = 0.01
export FIB_CTS_HOLD_SLACK_MARGIN = 0.03
# After global routing the repair keeps 2 ps of hold: the routed wires moved scan
# links into u_maint.u_seq 9 to 17 ps short of hold, which the flavour-only ECO
# could not recover without setup misses on the launching flops' functional paths.
# With 4 ps the incremental route after the repair ended in congestion (GRT-0116).
export HOLD_SLACK_MARGIN = 2
# The tree is routed on M4 and M5, as the placement estimate assumes (set_rc.tcl).
# On M3 to M5 the global route gave leaf nets of one level 25 to 66 ps of delay at
# FF, and scan links between such leaves missed hold by up to 24 ps.
export MIN_CLK_ROUTING_LAYER = M4
export GLOBAL_ROUTE_ARGS = -congestion_iterations 30 -congestion_report_iter_step 5 -allow_congestion -verbose
# Bank pins begin this far from the middle line: half the top's centre channel
# (5.4 um) plus the bank's clock corner and first track (3.06 um from its edge).
export FIB_BANK_PIN_INSET = 8.46
export PLACE_PINS_ARGS = -min_distance 2 -min_distance_in_tracks
