# Clock arrival at the port registers of the engine, the banks and the top's crossbar stages, for one
# corner in one OpenSTA session. Settings come from check_clock_levels.py through the environment.

foreach library $env(CHECK_LIBERTY) {
  read_liberty $library
}
foreach netlist $env(CHECK_NETLISTS) {
  read_verilog $netlist
}
link_design $env(CHECK_TOP)

foreach {spef instance} $env(CHECK_SPEF) {
  if { $instance eq "-" } {
    read_spef $spef
  } else {
    read_spef -path $instance $spef
  }
}
# constraints as at sign-off, on the built tree
set ::env(SIGNOFF_MODE) func
set ::clock_tree_built 1
read_sdc $env(CHECK_SDC)
set_propagated_clock [all_clocks]
report_checks -path_delay min_max -format end > /dev/null

# registers on either side of each partition port
proc registers_from { pins } {
  return [get_fanout -from $pins -flat -endpoints_only -only_cells]
}
proc registers_to { pins } {
  return [get_fanin -to $pins -flat -startpoints_only -only_cells]
}

set output [open $env(CHECK_OUTPUT) w]
proc record { group cells } {
  global output
  foreach cell $cells {
    set name [get_full_name $cell]
    # A clock gate's enable is a data endpoint too, but the gate is no register: its clock pin sits
    # above the gated registers' tree and would read as the earliest port register.
    if { [string match ICG* [get_property $cell ref_name]] } {
      continue
    }
    set clock_pins [get_pins -quiet $name/CLK]
    if { [llength $clock_pins] == 0 } {
      continue
    }
    set late [get_property $clock_pins arrival_max_rise]
    set early [get_property $clock_pins arrival_min_rise]
    puts $output "ARRIVAL $group $name $late $early"
  }
}

set engine $env(CHECK_ENGINE)
set requests [get_pins $engine/b*_req_*]
set responses [get_pins $engine/b*_rsp_*]
record engine [registers_to $requests]
record engine [registers_from $responses]
record crossbar [registers_from $requests]
record crossbar [registers_to $responses]
foreach bank $env(CHECK_BANKS) {
  record bank [registers_from [get_pins $bank/req_*]]
  record bank [registers_to [get_pins $bank/rsp_*]]
}
puts $output "PERIOD [get_property [get_clocks $env(CHECK_CLOCK)] period]"
close $output
