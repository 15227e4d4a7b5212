# The routed top read again from the DEF that refresh_block_lefs.tcl wrote, into a database
# whose libraries come from the current LEFs (the platform's and ADDITIONAL_LEFS), so that each
# partition's master carries its current obstructions. Without that DEF nothing changes.

set def_file $::env(RESULTS_DIR)/5_2_route_lefs.def
if {![file exists $def_file]} {
  puts "refresh_block_def: no DEF, the routed database stays"
  exit 0
}
read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
  read_lef $lef
}
read_def $def_file
# DEF keeps the supply nets' wires but not every cell's supply pins on them: the top's global
# connections again (as flow/slice/pdn.tcl makes them)
add_global_connection -net {VDD} -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net {VSS} -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set block [ord::get_db_block]
set unconnected 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      incr unconnected
    }
  }
}
if {$unconnected} {
  error "refresh_block_def: $unconnected supply pins on no net"
}
puts "refresh_block_def: [llength [$block getInsts]] instances, [llength [$block getNets]] nets from $def_file"
write_db $::env(RESULTS_DIR)/5_2_route.odb
file delete $def_file
