# After the tree: macro clock pins onto the nearest register leaf, the port registers'
# branches balanced, port budgets against the built tree, then setup and hold repair at
# both corners.

set block [ord::get_db_block]

source flow/scripts/clock_sinks.tcl
source flow/scripts/macro_clock_pins.tcl

# Port registers' branches to their mean clock arrival, where a level names its ports, before
# the port budgets take that mean.
if {[info exists ::env(FIB_PORT_CLOCK_PORTS)]} {
  set_propagated_clock [all_clocks]
  estimate_parasitics -placement
  source flow/scripts/port_clock_balance.tcl
}

# port budgets count from the built tree
set ::clock_tree_built 1
source $::env(FIB_SDC_FILE)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# A level may repair hold after the tree with a margin of its own
# (FIB_CTS_HOLD_SLACK_MARGIN) and keep HOLD_SLACK_MARGIN for the repair after
# global routing, where the wires' estimates are closer to the routed ones.
set global_hold_margin [expr {[info exists ::env(HOLD_SLACK_MARGIN)] ? $::env(HOLD_SLACK_MARGIN) : ""}]
if {[info exists ::env(FIB_CTS_HOLD_SLACK_MARGIN)]} {
  set ::env(HOLD_SLACK_MARGIN) $::env(FIB_CTS_HOLD_SLACK_MARGIN)
}
repair_timing_helper
if {$global_hold_margin ne ""} {
  set ::env(HOLD_SLACK_MARGIN) $global_hold_margin
}
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min

# worst paths after repair
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 1 \
  > $::env(REPORTS_DIR)/4_cts_setup.rpt
report_checks -path_delay min -group_path_count 5 -fields {slew cap fanout} -digits 1 \
  > $::env(REPORTS_DIR)/4_cts_hold.rpt
report_clock_skew > $::env(REPORTS_DIR)/4_cts_skew.rpt
