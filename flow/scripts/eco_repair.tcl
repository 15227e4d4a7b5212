# Timing ECO with new cells on the routed database, after the flavour ECO
# (eco.tcl, eco_apply.tcl): setup and hold repair against extracted wires, with
# buffers where flavours cannot reach. Only new and resized cells move. The
# database is then written as the variant's tree database with every signal
# wire removed, and the flow's global and detailed routing route it again:
# detailed routing on top of the standing routing, after destroying the wires
# of the changed nets, read every guide again and ended in a connectivity
# error (DRT on the top, 771,971 violations after its first pass).
#
# Slew and capacitance repair comes first (repair_design, 20% margin on the limits), and again
# after the timing repair.
# Margins in ps: FIB_ECO_REPAIR_SETUP_MARGIN (default 4) and
# FIB_ECO_REPAIR_HOLD_MARGIN (default 15, for the new routing's differences: with 8, two
# write-data pins of the prefix table missed hold by 2.8 ps at FF after the routing again).

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_2_route.odb 5_1_grt.sdc
source [file join [file dirname [info script]] eco_partition_views.tcl]
eco_partition_hold_views

set block [ord::get_db_block]
set report_dir $::env(REPORTS_DIR)
set setup_margin [expr {[info exists ::env(FIB_ECO_REPAIR_SETUP_MARGIN)] ? $::env(FIB_ECO_REPAIR_SETUP_MARGIN) : 4.0}]
set hold_margin [expr {[info exists ::env(FIB_ECO_REPAIR_HOLD_MARGIN)] ? $::env(FIB_ECO_REPAIR_HOLD_MARGIN) : 15.0}]

proc eco_constraints {} {
  set ::clock_tree_built 1
  source $::env(FIB_SDC_FILE)
  set_propagated_clock [all_clocks]
  eco_partition_derate
  eco_partition_setup_uncertainty
  eco_partition_hold_uncertainty
}

proc eco_report {tag} {
  set file $::env(REPORTS_DIR)/5_eco_repair_$tag.rpt
  file delete $file
  foreach corner [sta::scenes] {
    report_checks -scenes $corner -path_delay min -group_path_count 5 -format end -digits 1 >> $file
    report_checks -scenes $corner -path_delay max -group_path_count 5 -format end -digits 1 >> $file
  }
  report_checks -path_delay min -group_path_count 3 -digits 1 >> $file
  report_checks -path_delay max -group_path_count 3 -digits 1 >> $file
  puts "eco repair $tag:"
  report_worst_slack -min -digits 1
  report_worst_slack -max -digits 1
  report_tns -digits 1
}

# a net's pins and their cells' places and masters, to find the nets that the
# repair touched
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

# extracted wires at every corner
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/5_2_route_pre_repair.spef
foreach corner [sta::scenes] {
  read_spef -corner $corner $::env(RESULTS_DIR)/5_2_route_pre_repair.spef
}
eco_constraints
eco_report before

set signatures [dict create]
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  dict set signatures [$net getName] [net_signature $net]
}
set placed [dict create]
foreach inst [$block getInsts] {
  dict set placed [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName] [$inst getPlacementStatus]]
}

if {[info exists ::env(DONT_USE_CELLS)] && $::env(DONT_USE_CELLS) ne ""} {
  set_dont_use $::env(DONT_USE_CELLS)
}
# Slew and capacitance first: on the routed wires some nets with many loads pass the
# slew limit although their drivers are already the fastest flavour (the top's header
# registers' enable nets, 80 loads each), so they need buffers. 20% margin on the limits: with
# 10% one output port's buffer still read 328 ps (at most 320) after the routing again.
repair_design -slew_margin 20 -cap_margin 20
report_check_types -max_slew -max_capacitance -violators

# Clock pins: sign-off holds them to 60 ps at TT, about 64 ps at the slow corner that this session
# times (FIB_ECO_CLOCK_SLEW_LIMIT). The flavour ECO before this one gives their drivers the fastest
# flavour. A driver with one load over the limit is an SRAM's clock buffer, which the tree stage
# put beside a register leaf's driver, 8 to 28 um from the pin: its slew is in that wire, and a
# BUFx24 there still read 64 to 67 ps, so the buffer moves beside the SRAM's clock pin, where the
# wire is short (the routing again measures it). A driver with more loads takes the next larger
# size that brings the pin under the limit. Both are legalized with the other changed cells below.
proc clock_pin_slew {pin} {
  return [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
}
set clock_slew_limit [expr {[info exists ::env(FIB_ECO_CLOCK_SLEW_LIMIT)] ? $::env(FIB_ECO_CLOCK_SLEW_LIMIT) : 64.0}]
set clock_sinks [all_registers -clock_pins]
foreach gate [get_cells -quiet -hier -filter "ref_name =~ ICG*"] {
  lappend clock_sinks [get_pins -of_objects $gate -filter "name == CLK"]
}
set clock_drivers {}
set moved_clock_buffers {}
foreach pin $clock_sinks {
  set slew [clock_pin_slew $pin]
  if {$slew <= $clock_slew_limit} continue
  set net [get_nets -of_objects $pin]
  set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
  if {$driver eq ""} continue
  set cell [get_cells -of_objects $driver]
  if {[get_full_name $cell] in $clock_drivers} continue
  lappend clock_drivers [get_full_name $cell]
  set from [get_property $cell ref_name]
  if {![regexp {^BUFx([0-9]+)f?_ASAP7_75t_([A-Z]+)$} $from -> drive flavour]} {
    puts [format "eco repair: clock pin %s at %.1f ps, its driver %s (%s) is no buffer" [get_full_name $pin] $slew \
      [get_full_name $cell] $from]
    continue
  }
  set loads [get_pins -of_objects $net -filter "direction == input"]
  if {[llength $loads] == 1} {
    set inst [sta::sta_to_db_inst $cell]
    lassign [lrange [[sta::sta_to_db_pin $pin] getAvgXY] 1 2] pin_x pin_y
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    lassign [lrange [$inst getLocation] 0 1] old_x old_y
    $inst setLocation [expr {$pin_x - round(3.0 * $dbu) - [[$inst getMaster] getWidth]}] $pin_y
    lappend moved_clock_buffers $inst
    puts [format "eco repair: clock pin %s at %.1f ps, driver %s moved from (%.1f, %.1f) to beside the pin (%.1f, %.1f)" \
      [get_full_name $pin] $slew [get_full_name $cell] [expr {$old_x / double($dbu)}] [expr {$old_y / double($dbu)}] \
      [expr {$pin_x / double($dbu)}] [expr {$pin_y / double($dbu)}]]
    continue
  }
  foreach size {BUFx10 BUFx12f BUFx16f BUFx24} {
    regexp {[0-9]+} $size larger
    if {$larger <= $drive} continue
    set lib_cell [lindex [get_lib_cells -quiet */${size}_ASAP7_75t_$flavour] 0]
    if {$lib_cell eq ""} continue
    replace_cell $cell $lib_cell
    if {[clock_pin_slew $pin] <= $clock_slew_limit} break
  }
  puts [format "eco repair: clock pin %s at %.1f ps, driver %s from %s to %s, now %.1f ps" [get_full_name $pin] $slew \
    [get_full_name $cell] $from [get_property $cell ref_name] [clock_pin_slew $pin]]
}
puts "eco repair: [llength $clock_drivers] clock-pin drivers over $clock_slew_limit ps at the slow corner"
repair_timing -setup -setup_margin $setup_margin -repair_tns 100 -verbose
repair_timing -hold -hold_margin $hold_margin -setup_margin $setup_margin -verbose

# Slew and capacitance again, on placement estimates of every wire: timing repair resized the loads
# of some nets that the first pass passed (the landed top kept a 128-load net at 383 ps, which the
# first pass had seen under its limit), and the buffers that repair adds have no extracted wire, so
# the resizer gave them none (EST-0027): 13 partition scan inputs, buffered by the first pass, came
# out of the routing again at 77 ps against their views' 60 ps. Then setup once more, on the same
# estimates, for what the new buffers cost.
source $::env(LAYER_PARASITICS_FILE)
estimate_parasitics -placement
repair_design -slew_margin 20 -cap_margin 20
report_check_types -max_slew -max_capacitance -violators
repair_timing -setup -setup_margin $setup_margin -repair_tns 100 -verbose
report_check_types -max_slew -max_capacitance -violators
eco_report after_estimates

# Legalize only the new and the resized cells: every other cell is locked in place.
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $placed $name]} continue
  lassign [dict get $placed $name] location master status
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

# every signal wire goes; the flow routes the database again from its tree stage
set stripped 0
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr stripped
  }
}
set changed 0
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  set name [$net getName]
  if {![dict exists $signatures $name] || [dict get $signatures $name] ne [net_signature $net]} {
    incr changed
  }
}
puts "eco repair: $changed nets new or changed; wires of $stripped nets removed for routing again"

orfs_write_db $::env(RESULTS_DIR)/4_cts.odb
