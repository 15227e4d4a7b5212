# Timing ECO on the routed database: hold and port-register skew repaired
# against extracted parasitics, then the changed nets routed again.
# Reads and writes RESULTS_DIR/5_2_route.odb of the ECO variant, whose other
# results are copies of the base run's.

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_2_route.odb 5_1_grt.sdc

set block [ord::get_db_block]
set report_dir $::env(REPORTS_DIR)
set hold_margin [expr {[info exists ::env(FIB_ECO_HOLD_MARGIN)] ? $::env(FIB_ECO_HOLD_MARGIN) : 0.008}]

proc eco_extract {spef} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $spef
  foreach corner [sta::scenes] {
    read_spef -corner $corner $spef
  }
}

proc eco_timing {tag} {
  global report_dir
  set file $report_dir/5_eco_$tag.rpt
  file delete $file
  foreach corner [sta::scenes] {
    report_checks -scenes $corner -path_delay min -group_path_count 5 -format end -digits 1 >> $file
    report_checks -scenes $corner -path_delay max -group_path_count 3 -format end -digits 1 >> $file
  }
  report_checks -path_delay min -group_path_count 3 -digits 1 >> $file
  puts "eco $tag:"
  report_worst_slack -min -digits 1
  report_worst_slack -max -digits 1
}

# constraints against the routed tree
estimate_parasitics -placement
eco_extract $::env(RESULTS_DIR)/5_2_route_pre_eco.spef
set ::clock_tree_built 1
source $::env(FIB_SDC_FILE)
set_propagated_clock [all_clocks]
eco_timing before

# port registers late against the mean arrival move up the tree
set ::eco_touched [dict create]
if {![info exists ::env(FIB_ECO_PORT_SKEW)] || $::env(FIB_ECO_PORT_SKEW)} {
  source [file join [file dirname [info script]] eco_port_skew.tcl]
}

# hold repair with the extracted nets
global_route -start_incremental
set old_insts [dict create]
foreach inst [$block getInsts] {
  dict set old_insts [$inst getName] 1
}
repair_timing -hold -hold_margin $hold_margin -verbose
set new_insts {}
foreach inst [$block getInsts] {
  if {![dict exists $old_insts [$inst getName]]} {
    lappend new_insts $inst
  }
}
puts "eco: [llength $new_insts] cells added by hold repair"

# new cells legal, old ones where they stand
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
  }
}
detailed_placement
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "LOCKED"} {
    $inst setPlacementStatus PLACED
  }
}
check_placement -verbose

# nets on the new cells lose their wires and are routed again
foreach inst $new_insts {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
    dict set ::eco_touched [$net getName] $net
  }
}
dict for {name net} $::eco_touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "eco: [dict size $::eco_touched] nets routed again"
global_route -end_incremental

set route_args [list -output_drc $report_dir/5_eco_drc.rpt -verbose 1]
if {[info exists ::env(OR_SEED)]} {
  lappend route_args -or_seed $::env(OR_SEED)
}
detailed_route {*}$route_args

if {![design_is_routed]} {
  error "eco: design has unrouted nets"
}

# timing after the ECO, on fresh extraction
eco_extract $::env(RESULTS_DIR)/5_2_route_eco.spef
eco_timing after

orfs_write_db $::env(RESULTS_DIR)/5_2_route.odb
