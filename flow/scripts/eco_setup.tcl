# Setup ECO on the routed top, timed on global-route parasitics, after the timing ECO's routing
# again and its flavour round. The timing ECO (eco_repair.tcl) repairs setup last on placement
# estimates, whose signal wire (the platform's 32 ohm/um) is lighter than the routing that the
# long top nets get: on the top of this stage's first run, the tag FIFO's read multiplexer into
# the result stage crossed 145 um of the die twice on drive-6 buffers, 48.8 fF and 7.6 kohm on
# one net after extraction, and the finish read -152.5 ps where the estimates had +11.8 ps.
# Here every net is timed on its global route (its layers' resistance, the platform's
# set_layer_rc), repair_design and repair_timing buffer and size on that, the changed cells are
# legalized with every other cell locked, every net is routed globally again, every signal net
# is routed in detail from its global route, and
# the flow finishes the variant again. Margins in ps: FIB_ECO_SETUP_MARGIN (default 4; FIB_ECO_SETUP_GR_MARGIN
# in its place where set), FIB_ECO_SETUP_HOLD_MARGIN (default 8, hold kept by the setup repair and
# repaired after it).

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_2_route.odb 5_1_grt.sdc
source [file join [file dirname [info script]] eco_partition_views.tcl]
eco_partition_hold_views

set block [ord::get_db_block]
set setup_margin [expr {[info exists ::env(FIB_ECO_SETUP_MARGIN)] ? $::env(FIB_ECO_SETUP_MARGIN) : 4.0}]
# on global routes, the margin of this stage's repair (FIB_ECO_SETUP_GR_MARGIN, ps), where set
if {[info exists ::env(FIB_ECO_SETUP_GR_MARGIN)]} {
  set setup_margin $::env(FIB_ECO_SETUP_GR_MARGIN)
}
set hold_margin [expr {[info exists ::env(FIB_ECO_SETUP_HOLD_MARGIN)] ? $::env(FIB_ECO_SETUP_HOLD_MARGIN) : 8.0}]
set report_file $::env(REPORTS_DIR)/5_eco_setup.rpt
file delete $report_file

proc eco_report {tag} {
  set file $::env(REPORTS_DIR)/5_eco_setup.rpt
  puts "eco setup $tag:"
  sta::redirect_file_append_begin $file
  puts "eco setup $tag:"
  report_worst_slack -max -digits 1
  report_worst_slack -min -digits 1
  report_tns -digits 1
  report_check_types -max_slew -max_capacitance -violators
  report_checks -path_delay max -group_path_count 5 -format end -digits 1
  report_checks -path_delay max -digits 1
  sta::redirect_file_end
  report_worst_slack -max -digits 1
  report_worst_slack -min -digits 1
  report_tns -digits 1
}

# a net's pins and their cells' places and masters, to find the nets that the repair touched
proc net_signature {net} {
  set parts {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    lappend parts "[$inst getName]/[[$iterm getMTerm] getName]@[$inst getLocation]:[[$inst getMaster] getName]"
  }
  foreach bterm [$net getBTerms] {
    lappend parts [$bterm getName]
  }
  return [lsort $parts]
}

set signatures [dict create]
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  dict set signatures [$net getName] [net_signature $net]
}
set placed [dict create]
foreach inst [$block getInsts] {
  dict set placed [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
}

# global routes of every net, as the repair's parasitics; the resizer routes the nets it changes
# again in the same incremental session
source $::env(LAYER_PARASITICS_FILE)
# the flow's routing layers and layer adjustments (FASTROUTE_TCL), which loading a database does
# not set, for the repair's global routes and the full global route below
source $::env(FASTROUTE_TCL)
global_route -start_incremental
set ::clock_tree_built 1
source $::env(FIB_SDC_FILE)
set_propagated_clock [all_clocks]
eco_partition_derate
eco_partition_setup_uncertainty
eco_partition_hold_uncertainty
estimate_parasitics -global_routing
eco_report before

if {[info exists ::env(DONT_USE_CELLS)] && $::env(DONT_USE_CELLS) ne ""} {
  set_dont_use $::env(DONT_USE_CELLS)
}
repair_design -slew_margin 20 -cap_margin 20
repair_timing -setup -setup_margin $setup_margin -repair_tns 100 -verbose

# Register inputs (data and scan) far under the hold margin get delay buffers on the pin alone
# before the hold repair. On the top built at commit 105ff0e the clock ECO had put the port
# register u_ingress.pending (101.8 ps early) behind a chain of five delay buffers; its scan input
# comes straight from u_reset_dist.result_rst_n, which stayed on the old leaf, and read -82.2 ps
# of hold, its data input -30.6 ps. Here each such pin gets a chain of slow buffers at the pin,
# one at a time, until its hold slack reaches the margin (FIB_ECO_SCAN_HOLD_LIMIT, default 20 ps
# under the margin, picks the pins; at most 8 buffers a pin), and the hold repair takes what is
# left.
set scan_hold_limit [expr {[info exists ::env(FIB_ECO_SCAN_HOLD_LIMIT)] ? $::env(FIB_ECO_SCAN_HOLD_LIMIT) : 20.0}]
set scan_hold_cell [lindex [get_lib_cells */BUFx2_ASAP7_75t_R] 0]
if {$scan_hold_cell eq ""} {
  error "eco setup: no BUFx2_ASAP7_75t_R for the register inputs' hold"
}
set scan_hold_buffers 0
set scan_hold_pins 0
set dbu [$block getDbUnitsPerMicron]
foreach pin [concat [get_pins -quiet */SI] [get_pins -quiet */D]] {
  if {![regexp {^(SDF|DFF)} [get_property [get_cells -of_objects $pin] ref_name]]} continue
  set slack [get_property $pin slack_min]
  if {![string is double -strict $slack] || abs($slack) > 1e20} continue
  if {$slack >= -$scan_hold_limit} continue
  set name [get_full_name $pin]
  incr scan_hold_pins
  set start $slack
  for {set step 0} {$step < 8 && $slack < $hold_margin} {incr step} {
    lassign [lrange [[sta::sta_to_db_pin $pin] getAvgXY] 1 2] pin_x pin_y
    insert_buffer -buffer_cell $scan_hold_cell -net [get_nets -of_objects $pin] -load_pins $pin \
      -location [list [expr {$pin_x / double($dbu)}] [expr {$pin_y / double($dbu)}]] \
      -buffer_name eco_scan_hold -net_name eco_scan_hold_net
    incr scan_hold_buffers
    estimate_parasitics -global_routing
    set slack [get_property $pin slack_min]
  }
  set message [format "eco setup: register input %s hold %.1f ps, %d buffers at the pin, now %.1f ps" \
    $name $start $step $slack]
  puts $message
  set out [open $report_file a]
  puts $out $message
  close $out
}
puts "eco setup: $scan_hold_pins register inputs under -$scan_hold_limit ps of hold, $scan_hold_buffers buffers"

repair_timing -hold -hold_margin $hold_margin -setup_margin $setup_margin -verbose
eco_report after

# Legalize only the new and the resized cells: every other cell is locked in place.
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $placed $name]} continue
  lassign [dict get $placed $name] location master
  if {$master ne [[$inst getMaster] getName]} continue
  if {$location ne [$inst getLocation]} continue
  if {[$inst isFixed]} continue
  $inst setPlacementStatus LOCKED
  lappend locked $inst
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# wires of every net whose pins, their cells' places or masters changed, and of every new net
set changed 0
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  set name [$net getName]
  if {[dict exists $signatures $name] && [dict get $signatures $name] eq [net_signature $net]} continue
  incr changed
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
# Every standing signal wire is removed too, and detailed routing starts from the global routes of
# every signal net. With only the changed nets' wires removed, and then also those of every net on
# the 3,614 cells within 3 um of a changed cell, detailed routing stopped in its pin access step
# with DRT-1231 (the SE pin of a crossbar stage's scan flop without an access point, on a net
# that the repair had not touched), both times at the same pin.
set removed 0
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr removed
  }
}
set message "eco setup: wires of $removed more signal nets removed, every standing signal wire"
puts $message
set out [open $report_file a]
puts $out $message
close $out

set new_cells [expr {[llength [$block getInsts]] - [dict size $placed]}]
set message "eco setup: $changed nets new or changed and routed again, [llength $locked] cells locked, instance count changed by $new_cells"
puts $message
set out [open $report_file a]
puts $out $message
close $out
# The incremental session is closed and its routes are not kept: every net is routed globally
# again in a session of its own (eco_setup_route.tcl), from the database written here. On the
# rebuilt top (798 hold buffers) the incremental global route of only the changed nets ended
# with one overflow on M2 (GRT-0116), and a full global route in this session after it with two
# on M4 and 4% more wire, where a full global route of the same database in a new session had
# none.
global_route -end_incremental -allow_congestion
orfs_write_db $::env(RESULTS_DIR)/5_2_route_setup_placed.odb
