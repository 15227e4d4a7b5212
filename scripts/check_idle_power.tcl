# Power of one activity window on the linked netlists of every level, in one OpenSTA session.
# Settings come from check_idle_power.py through the environment.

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

read_vcd -scope $env(CHECK_SCOPE) $env(CHECK_VCD)

# A duty is a fraction of the window; one above 1 means the window's times were misread, and
# the state-dependent leakage with it.
set over 0
set first_pin -
set first_duty 0
foreach pin [get_pins -hierarchical *] {
  set activity [get_property $pin activity]
  if { [llength $activity] < 2 } {
    continue
  }
  set duty [lindex $activity 1]
  if { [string is double -strict $duty] && $duty > 1.001 } {
    if { $over == 0 } {
      set first_pin [get_full_name $pin]
      set first_duty $duty
    }
    incr over
  }
}
puts "DUTY_ABOVE_ONE $over $first_pin $first_duty"
report_power > $env(CHECK_OUTPUT)
