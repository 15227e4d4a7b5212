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
set block [ord::get_db_block]
puts "refresh_block_def: [llength [$block getInsts]] instances, [llength [$block getNets]] nets from $def_file"
write_db $::env(RESULTS_DIR)/5_2_route.odb
file delete $def_file
