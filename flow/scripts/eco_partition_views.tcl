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
# Both are set for the top only; sign-off and the partitions' own runs read neither.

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
