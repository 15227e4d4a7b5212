# ECO on the routed top, before its repair (sourced by flow/scripts/eco_repair.tcl through
# FIB_ECO_REPAIR_PRE_TCL): the north and south banks' clock trunks.
#
# The south banks' trunk runs from the trunk root through a buffer beside the engine's west edge
# and one below the crossbar band, the north banks' through one buffer above it, so the south
# banks' clock pins come later: flat timing across the levels on the routed top read the north
# banks' registers 78 ps earlier than the south banks' at SS (mean arrivals 524 and 602 ps, the
# crossbar's port stages 555 ps and the engine's 538 ps). Out of the north banks hold then failed
# into the crossbar at FF (-23 ps), and into them setup failed from a scan input at SS (-21 ps),
# while setup out of them had 75 to 87 ps. Delay cells ahead of the north trunk buffer take the
# north banks' clock pins half way towards the south banks', which leaves setup out of the north
# banks about 40 ps and brings their registers to the crossbar's mean.

set balance_cell BUFx4_ASAP7_75t_L

proc trunk_loads { trunk_name } {
  set block [ord::get_db_block]
  set trunk [$block findInst $trunk_name]
  if { $trunk == "NULL" } {
    error "trunk balance: no $trunk_name"
  }
  set pins {}
  foreach iterm [[[$trunk findITerm Y] getNet] getITerms] {
    if { [$iterm isInputSignal] } {
      lappend pins [get_pins [$iterm getName]]
    }
  }
  if { [llength $pins] != 2 } {
    error "trunk balance: $trunk_name drives [llength $pins] pins, two banks expected"
  }
  return $pins
}

# slowest corner's arrival, the mean of a trunk's bank clock pins
proc trunk_arrival { pins } {
  set total 0.0
  foreach pin $pins {
    set total [expr { $total + [get_property $pin arrival_max_rise] }]
  }
  return [expr { $total / [llength $pins] }]
}

set north_pins [trunk_loads clk_trunk_north]
set south_pins [trunk_loads clk_trunk_south]
set north [trunk_arrival $north_pins]
set south [trunk_arrival $south_pins]
set target [expr { $north + ($south - $north) / 2.0 }]
puts [format "trunk balance: north banks' clock pins at %.1f ps, south at %.1f ps, target %.1f ps" $north $south $target]

set north_input [get_pins clk_trunk_north/A]
set trunk_box [[[ord::get_db_block] findInst clk_trunk_north] getBBox]
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
set x [expr { [$trunk_box xMin] / double($dbu) }]
set y [expr { [$trunk_box yMin] / double($dbu) }]
set step 0
while { $step < 6 } {
  set before [trunk_arrival $north_pins]
  if { $before >= $target - 8.0 } {
    break
  }
  insert_buffer -buffer_cell $balance_cell -net [get_nets -of_objects $north_input] -load_pins $north_input \
    -location [list [expr { $x - 2.0 * ($step + 1) }] $y] \
    -buffer_name clk_north_balance_$step -net_name clk_north_balance_$step
  set after [trunk_arrival $north_pins]
  puts [format "trunk balance: delay cell %d, north banks' clock pins %.1f -> %.1f ps" $step $before $after]
  if { $after <= $before } {
    error "trunk balance: the delay cell did not delay the north trunk"
  }
  incr step
}
puts [format "trunk balance: %d delay cells, north %.1f ps, south %.1f ps" $step [trunk_arrival $north_pins] \
  [trunk_arrival $south_pins]]
