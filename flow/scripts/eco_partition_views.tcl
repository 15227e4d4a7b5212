# Hold at the top against the partitions' early paths, for the top's ECO sessions (eco.tcl,
# eco_repair.tcl). Sign-off times the partitions by their one-table views; flat timing across the
# levels (scripts/flat_timing.tcl) showed hold out of the partitions worse than the views do:
#  - the slow view carries the late clock-to-output (setup); each partition's slow_early view
#    (flow/scripts/abstract.tcl) carries the early one and serves as the slow corner's min library
#    here (FIB_ECO_EARLY_LIBS), 33 to 35 ps earlier on average;
#  - with that, u_bank3's output into crossbar stage 3 still arrived 26 ps earlier in flat timing
#    than at the top (628.6 against 654.6 ps at SS), from the top's clock trunk through the
#    partition's clock pin and tree: the view loads the top's clock wire with one pin capacitance,
#    and its arcs were measured from an ideal clock edge. The early cell derate of the
#    partitions' instances (FIB_ECO_PARTITION_EARLY_DERATE, in place of the SDC's 0.95) covers it
#    for hold repair: 0.90 takes 23 ps from a 460 ps clock-to-output at SS and 15 ps from 290 at FF.
# Setup at the partitions' inputs is the other side. A slow view's setup constraint is one value
# per input, written from the partition's own run without the SDC's derates, and a derate on the
# view's instance scales its delay arcs, not that check. The check stands for the path from the
# input to the register inside less the clock tree from the partition's clock pin to that register
# (about 340 ps in a bank at SS), and flat timing derates both (late data 1.05, early capture clock
# 0.95). Flat timing therefore reads setup at every partition input 15 to 40 ps worse than the top
# with views does (SS, func, 1874 inputs: median 29 ps into the banks and 27 ps into the engine,
# largest 40.4 ps; scan_in[7] into u_bank0: +21.3 ps through the view, -7.2 ps flat). Without
# derates on either side the offset falls to a median of 4 to 8 ps (largest 16.6 ps), so 18 to
# 23 ps of it is the derate. At scan_in[7] the 28.5 ps are 23.0 ps of derate and 5.5 ps from the
# top's clock trunk, which drives the view's lumped clock pin capacitance more slowly than the
# bank's real clock input. FIB_ECO_PARTITION_SETUP_UNCERTAINTY (ps) is the setup clock
# uncertainty at the partitions' clock pins in the top's repair: the SDC's clock uncertainty
# (27 ps) plus the largest offset, rounded up (41 ps), so 68. It replaces the clock's setup
# uncertainty for the checks at the partition inputs only; hold and the top's own registers keep
# the SDC's values.
# All are set for the top only; sign-off and the partitions' own runs read none.

proc eco_partition_hold_views {} {
  if {![info exists ::env(FIB_ECO_EARLY_LIBS)]} {
    return
  }
  foreach lib $::env(FIB_ECO_EARLY_LIBS) {
    if {![file exists $lib]} {
      error "eco: early view $lib is missing"
    }
    read_liberty -corner slow -min $lib
  }
  # a library read after delays were found would otherwise go unused
  sta::delays_invalid
  puts "eco: [llength $::env(FIB_ECO_EARLY_LIBS)] early views as the slow corner's min libraries"
}

# after the SDC, whose derates it partly overrides
proc eco_partition_derate {} {
  if {![info exists ::env(FIB_ECO_PARTITION_EARLY_DERATE)]} {
    return
  }
  set partitions [get_cells -quiet -filter "ref_name == fib_bank || ref_name == fib_engine"]
  if {[llength $partitions] == 0} {
    error "eco: FIB_ECO_PARTITION_EARLY_DERATE is set but the design has no partition"
  }
  set_timing_derate -early -cell_delay $::env(FIB_ECO_PARTITION_EARLY_DERATE) $partitions
  puts "eco: early cell derate $::env(FIB_ECO_PARTITION_EARLY_DERATE) on [llength $partitions] partitions"
}

# after the SDC, whose clock uncertainty it replaces at the partitions' clock pins
proc eco_partition_setup_uncertainty {} {
  if {![info exists ::env(FIB_ECO_PARTITION_SETUP_UNCERTAINTY)]} {
    return
  }
  set uncertainty $::env(FIB_ECO_PARTITION_SETUP_UNCERTAINTY)
  if {![string is double -strict $uncertainty] || $uncertainty < 0} {
    error "eco: FIB_ECO_PARTITION_SETUP_UNCERTAINTY is $uncertainty, not a time in ps"
  }
  set partitions [get_cells -quiet -filter "ref_name == fib_bank || ref_name == fib_engine"]
  if {[llength $partitions] == 0} {
    error "eco: FIB_ECO_PARTITION_SETUP_UNCERTAINTY is set but the design has no partition"
  }
  # the partitions' inputs that a clock reaches are their clock pins
  set clock_pins {}
  foreach pin [get_pins -of_objects $partitions -filter "direction == input"] {
    if {[llength [get_property $pin clocks]] > 0} {
      lappend clock_pins $pin
    }
  }
  if {[llength $clock_pins] < [llength $partitions]} {
    error "eco: [llength $clock_pins] clock pins found on [llength $partitions] partitions"
  }
  set_clock_uncertainty -setup $uncertainty $clock_pins
  puts "eco: setup clock uncertainty $uncertainty ps at [llength $clock_pins] partition clock pins"
}

# Hold at the partitions' inputs, the same way: the view's hold value is one number without the
# SDC's derates, where flat timing takes the early data path inside the partition (0.95) and the
# late capture clock through its tree (1.05). Flat timing of the top of commit 692eade read
# -1.6 ps at FF from crossbar stage 2 into u_bank2/s2_mac_data[0], which the views passed.
# FIB_ECO_PARTITION_HOLD_UNCERTAINTY (ps) is the hold clock uncertainty at the partitions' clock
# pins in the top's repair, in place of the SDC's 8 ps there.
proc eco_partition_hold_uncertainty {} {
  if {![info exists ::env(FIB_ECO_PARTITION_HOLD_UNCERTAINTY)]} {
    return
  }
  set uncertainty $::env(FIB_ECO_PARTITION_HOLD_UNCERTAINTY)
  if {![string is double -strict $uncertainty] || $uncertainty < 0} {
    error "eco: FIB_ECO_PARTITION_HOLD_UNCERTAINTY is $uncertainty, not a time in ps"
  }
  set partitions [get_cells -quiet -filter "ref_name == fib_bank || ref_name == fib_engine"]
  if {[llength $partitions] == 0} {
    error "eco: FIB_ECO_PARTITION_HOLD_UNCERTAINTY is set but the design has no partition"
  }
  set clock_pins {}
  foreach pin [get_pins -of_objects $partitions -filter "direction == input"] {
    if {[llength [get_property $pin clocks]] > 0} {
      lappend clock_pins $pin
    }
  }
  if {[llength $clock_pins] < [llength $partitions]} {
    error "eco: [llength $clock_pins] clock pins found on [llength $partitions] partitions"
  }
  set_clock_uncertainty -hold $uncertainty $clock_pins
  puts "eco: hold clock uncertainty $uncertainty ps at [llength $clock_pins] partition clock pins"
}
