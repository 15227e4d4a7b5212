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
report_power > $env(CHECK_OUTPUT)
