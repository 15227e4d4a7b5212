# fib_bank: one cuckoo way and two trie lanes, ten SRAM macros
include flow/common.mk

export DESIGN_NAME = fib_bank
export DESIGN_NICKNAME = fib_bank

FIB_BANK_RTL ?= rtl/fib_pkg.sv \
  rtl/common/fib_sram_256x64.sv \
  rtl/common/fib_sram_256x34.sv \
  rtl/common/fib_clock_gate.sv \
  $(sort $(wildcard rtl/bank/*.sv))
export VERILOG_FILES = $(FIB_BANK_RTL)
export SDC_FILE = flow/constraints/fib_bank_func.sdc
export FIB_SDC_FILE = flow/constraints/fib_bank_func.sdc

# SRAM views: one typical Liberty each, used at both repair corners
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x64.lef \
  $(PLATFORM_DIR)/lef/fakeram7_256x34.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib \
  $(PLATFORM_DIR)/lib/NLDM/fakeram7_256x34.lib

# Outline: the macro row sets the width, the logic under it the height (see the bank floorplan record).
export DIE_AREA = 0 0 199.2 82.08
export CORE_AREA = 1.08 1.08 198.12 81.0
export FIB_MACRO_CHANNEL = 10.8
export FIB_TRIE_CHANNEL = 12.96
export FIB_MACRO_BACK_GAP = 1.08
export MACRO_PLACEMENT_TCL = flow/bank/macro_place.tcl
export MACRO_PLACE_HALO = 1 1

export IO_CONSTRAINTS = flow/bank/pins.tcl
export IO_PLACER_H = M4
export IO_PLACER_V = M5

export PLACE_DENSITY = 0.40
# Clock, reset and scan enable take the last 3 um of the south edge's east end; the port
# bits follow at two M5 tracks each, in the order the engine's pins share.
export FIB_PIN_CORNER = 3.0
export PLACE_PINS_ARGS = -min_distance 2 -min_distance_in_tracks

# Port registers' clock branches balanced after the tree (flow/scripts/port_clock_balance.tcl).
# The reset register stands at the port like the request registers and shares their branch.
export FIB_PORT_CLOCK_ROOT = clk
export FIB_PORT_CLOCK_PORTS = rst_n req_* rsp_*
# SRAM clock pins: a chain of buffers past 40 um, the last 2 um outside the SRAM's edge at the
# pin (flow/scripts/macro_clock_pins.tcl). With the default 120 um, one buffer beside a leaf's
# driver 49 to 101 um away left two pins at 81 and 103 ps of slew at SS after the flavour ECO.
export FIB_MACRO_CLOCK_SPAN = 40
