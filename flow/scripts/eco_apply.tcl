# The ECO's flavour changes, made on the routed database with its patch wires.
# Each line: instance, old master, new master and reason, separated by spaces
# (instance names keep their escapes, so the line is not read as a Tcl list).

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_2_route.odb 5_1_grt.sdc

set block [ord::get_db_block]
set db [ord::get_db]
set changed 0
set file [open $::env(REPORTS_DIR)/5_eco_swaps.txt]
while {[gets $file line] >= 0} {
  if {[string trim $line] eq ""} continue
  lassign [split [string trim $line] " "] name from to reason
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "eco: no instance $name"
  }
  if {[[$inst getMaster] getName] ne $from} {
    error "eco: $name is [[$inst getMaster] getName], not $from"
  }
  set master [$db findMaster $to]
  if {$master eq "NULL"} {
    error "eco: no master $to"
  }
  if {![$inst swapMaster $master]} {
    error "eco: $name could not take $to"
  }
  incr changed
}
close $file
puts "eco: $changed cells changed flavour on the routed database"

# A net named like an instance breaks the written netlist and its parasitics; an
# earlier scan stitch named each chain's output inverter and its net alike.
set renamed 0
foreach net [$block getNets] {
  set name [$net getName]
  if {[$block findInst $name] ne "NULL"} {
    $net rename ${name}_y
    incr renamed
  }
}
puts "eco: $renamed nets renamed apart from instances"

orfs_write_db $::env(RESULTS_DIR)/5_2_route.odb
