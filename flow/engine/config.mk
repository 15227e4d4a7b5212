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

# Bank pins begin this far from the middle line: half the top's centre channel
# (5.4 um) plus the bank's clock corner and first track (3.06 um from its edge).
export FIB_BANK_PIN_INSET = 8.46
export PLACE_PINS_ARGS = -min_distance 2 -min_distance_in_tracks

# clock tree, repair and routing settings, kept apart so that a change to them does not
# restart the run from its floorplan
include flow/engine/stages.mk
