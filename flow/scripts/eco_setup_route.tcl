# Routing of the setup ECO (eco_setup.tcl): the repaired database, placed and with every signal
# wire removed, is routed globally with the flow's routing layers and layer adjustments
# (FASTROUTE_TCL) and no overflow allowed, and every signal net is routed in detail from its
# global route.

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_2_route_setup_placed.odb 5_1_grt.sdc

source $::env(FASTROUTE_TCL)
global_route -congestion_iterations 30 -verbose \
  -congestion_report_file $::env(REPORTS_DIR)/congestion_eco_setup.rpt
set message "eco setup: every net routed globally, no overflow"
puts $message
set out [open $::env(REPORTS_DIR)/5_eco_setup.rpt a]
puts $out $message
close $out

set route_args [list -output_drc $::env(REPORTS_DIR)/5_eco_setup_drc.rpt -verbose 1]
if {[info exists ::env(OR_SEED)]} {
  lappend route_args -or_seed $::env(OR_SEED)
}
detailed_route {*}$route_args
if {![design_is_routed]} {
  error "eco setup: nets left unrouted"
}

orfs_write_db $::env(RESULTS_DIR)/5_2_route.odb
