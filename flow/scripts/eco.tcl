# Timing ECO on the routed database, against extracted parasitics. Cells change
# threshold voltage only: every flavour of an ASAP7 cell has the same outline
# and pins, so the routing stands as it is. Pins over the slew limit get a
# faster driver, setup misses get faster cells, hold misses slower ones, port
# registers outside their skew window get a faster or slower leaf clock buffer,
# and setup misses that the data path's flavours leave get a later capture or
# an earlier launch leaf buffer (eco_useful_skew.tcl). This session only chooses the changes and
# writes them to REPORTS_DIR/5_eco_swaps.txt: extraction drops the router's
# patch wires from the database, so eco_apply.tcl makes the changes on the
# routed database in a session of its own.

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_2_route.odb 5_1_grt.sdc
source [file join [file dirname [info script]] eco_partition_views.tcl]
eco_partition_hold_views

set block [ord::get_db_block]
set report_dir $::env(REPORTS_DIR)
set hold_margin [expr {[info exists ::env(FIB_ECO_HOLD_MARGIN)] ? $::env(FIB_ECO_HOLD_MARGIN) : 4.0}]
set setup_margin [expr {[info exists ::env(FIB_ECO_SETUP_MARGIN)] ? $::env(FIB_ECO_SETUP_MARGIN) : 4.0}]
set ::eco_swaps {}

# extraction, one rule set for every corner
proc eco_extract {spef} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $spef
  foreach corner [sta::scenes] {
    read_spef -corner $corner $spef
  }
}

proc eco_constraints {} {
  set ::clock_tree_built 1
  source $::env(FIB_SDC_FILE)
  set_propagated_clock [all_clocks]
  eco_partition_derate
  eco_partition_setup_uncertainty
  eco_partition_hold_uncertainty
}

proc eco_report {tag} {
  global report_dir
  set file $report_dir/5_eco_$tag.rpt
  file delete $file
  foreach corner [sta::scenes] {
    report_checks -scenes $corner -path_delay min -group_path_count 5 -format end -digits 1 >> $file
    report_checks -scenes $corner -path_delay max -group_path_count 5 -format end -digits 1 >> $file
  }
  report_checks -path_delay min -group_path_count 3 -digits 1 >> $file
  report_checks -path_delay max -group_path_count 3 -digits 1 >> $file
  puts "eco $tag:"
  report_worst_slack -min -digits 1
  report_worst_slack -max -digits 1
}

# flavours from slowest to fastest
set ::flavours {R L SL}

proc flavour_twin {cell step} {
  set master [get_property $cell ref_name]
  if {![regexp {^(.*_ASAP7_75t_)(SL|L|R)$} $master -> stem flavour]} {
    return ""
  }
  set index [expr {[lsearch $::flavours $flavour] + $step}]
  if {$index < 0 || $index >= [llength $::flavours]} {
    return ""
  }
  set twin_name $stem[lindex $::flavours $index]
  set twin [get_lib_cells -quiet */$twin_name]
  if {$twin eq ""} {
    return ""
  }
  return [lindex $twin 0]
}

proc swap_cell {cell lib_cell} {
  set from [get_property $cell ref_name]
  replace_cell $cell $lib_cell
  return $from
}

proc pin_slack {pin side} {
  set slack [get_property $pin slack_$side]
  if {$slack eq "INF" || $slack eq ""} {
    return 1e9
  }
  return $slack
}

# output pins of the cells on a path's data part; the path's pins run from
# the endpoint back to the clock source, and the data part ends at the startpoint
proc path_drivers {path_end} {
  set pins [[$path_end path] pins]
  set start [lsearch -exact $pins [get_property $path_end startpoint]]
  if {$start < 0} {
    error "eco: startpoint not on its own path"
  }
  set drivers {}
  foreach pin [lrange $pins 0 $start] {
    if {[get_property $pin is_port]} continue
    if {[get_property $pin direction] ne "output"} continue
    lappend drivers $pin
  }
  return $drivers
}

# One round over the endpoints that miss: cells on each path change flavour one
# step at a time, and a change stays only if the endpoint gains and the other
# side keeps its margin at the cell's output.
proc repair_round {side margin other_margin} {
  set step [expr {$side eq "min" ? -1 : 1}]
  set other [expr {$side eq "min" ? "max" : "min"}]
  # Paths are read before any change, which invalidates them.
  set paths {}
  foreach path_end [find_timing_paths -path_delay $side -slack_max $margin -group_path_count 400 -endpoint_path_count 1] {
    lappend paths [list [get_property $path_end endpoint] [path_drivers $path_end]]
  }
  set kept 0
  foreach entry $paths {
    lassign $entry endpoint drivers
    foreach driver $drivers {
      set before [pin_slack $endpoint $side]
      if {$before >= $margin} break
      set cell [get_cells -of_objects $driver]
      set twin [flavour_twin $cell $step]
      if {$twin eq ""} continue
      set other_before [pin_slack $driver $other]
      set from [swap_cell $cell $twin]
      set after [pin_slack $endpoint $side]
      set other_after [pin_slack $driver $other]
      if {$after > $before && ($other_after >= $other_margin || $other_after >= $other_before)} {
        lappend ::eco_swaps [list [[sta::sta_to_db_inst $cell] getName] $from [get_property $cell ref_name] $side]
        incr kept
      } else {
        replace_cell $cell [lindex [get_lib_cells */$from] 0]
      }
    }
  }
  return [list [llength $paths] $kept]
}

# Pins whose slew passes the limit less a margin (FIB_ECO_SLEW_LIMIT, ps): the
# driver of each such pin's net takes the next faster flavour, whose output
# edge is sharper, unless that breaks hold at the driver's output.
proc slew_violators {limit} {
  set_max_transition $limit [current_design]
  sta::redirect_string_begin
  report_check_types -max_slew -violators -digits 1
  set text [sta::redirect_string_end]
  set pins {}
  foreach line [split $text "\n"] {
    if {[regexp {^\s*(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+\s+\(VIOLATED\)} $line -> name]} {
      set pin [get_pins -quiet $name]
      if {$pin ne ""} {
        lappend pins $pin
      }
    }
  }
  return $pins
}

proc slew_round {limit hold_margin} {
  set kept 0
  set seen {}
  set pins [slew_violators $limit]
  foreach pin $pins {
    set driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
    if {$driver eq ""} continue
    set cell [get_cells -of_objects $driver]
    set name [get_full_name $cell]
    if {$name in $seen} continue
    lappend seen $name
    set twin [flavour_twin $cell 1]
    if {$twin eq ""} continue
    set from [swap_cell $cell $twin]
    if {[pin_slack $driver min] >= $hold_margin} {
      lappend ::eco_swaps [list [[sta::sta_to_db_inst $cell] getName] $from [get_property $cell ref_name] slew]
      incr kept
    } else {
      replace_cell $cell [lindex [get_lib_cells */$from] 0]
    }
  }
  return [list [llength $pins] $kept]
}

# constraints against the routed tree, on extracted wires
eco_extract $::env(RESULTS_DIR)/5_2_route_pre_eco.spef
eco_constraints
eco_report before

# port registers into their skew window
source [file join [file dirname [info script]] eco_port_skew.tcl]
eco_constraints

# slew at the slow corner first, then setup, then hold, until a round changes nothing
set slew_limit [expr {[info exists ::env(FIB_ECO_SLEW_LIMIT)] ? $::env(FIB_ECO_SLEW_LIMIT) : 300.0}]
for {set round 0} {$round < 3} {incr round} {
  lassign [slew_round $slew_limit $hold_margin] slew_pins slew_kept
  puts "eco: slew round $round, $slew_pins pins over $slew_limit ps, $slew_kept swaps"
  if {$slew_kept == 0} break
}
eco_constraints

# Clock pins: sign-off holds them to 60 ps at the typical corner. This session times the slow and
# the fast corner, where a clock pin reads about 1.13 times its typical slew (69.0 against 60.8 ps
# on the top's reg_clk reset synchronizer), so a register or clock-gate clock pin over
# FIB_ECO_CLOCK_SLEW_LIMIT (ps at the slow corner, default 64) has its net's driver take the next
# faster flavour.
set clock_slew_limit [expr {[info exists ::env(FIB_ECO_CLOCK_SLEW_LIMIT)] ? $::env(FIB_ECO_CLOCK_SLEW_LIMIT) : 64.0}]
set clock_sinks [all_registers -clock_pins]
foreach gate [get_cells -quiet -hier -filter "ref_name =~ ICG*"] {
  lappend clock_sinks [get_pins -of_objects $gate -filter "name == CLK"]
}
set clock_seen {}
set clock_over 0
foreach pin $clock_sinks {
  set slew [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
  if {$slew <= $clock_slew_limit} continue
  incr clock_over
  set driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
  if {$driver eq ""} continue
  set cell [get_cells -of_objects $driver]
  set name [get_full_name $cell]
  if {$name in $clock_seen} continue
  lappend clock_seen $name
  set twin [flavour_twin $cell 1]
  if {$twin eq ""} {
    puts [format "eco: clock pin %s at %.1f ps, its driver %s has no faster twin" [get_full_name $pin] $slew $name]
    continue
  }
  set from [swap_cell $cell $twin]
  lappend ::eco_swaps [list [[sta::sta_to_db_inst $cell] getName] $from [get_property $cell ref_name] clock_slew]
  puts [format "eco: clock pin %s at %.1f ps, driver %s from %s to %s, now %.1f ps" [get_full_name $pin] $slew $name \
    $from [get_property $cell ref_name] [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]]
}
puts "eco: $clock_over clock pins over $clock_slew_limit ps at the slow corner, [llength $clock_seen] drivers"
eco_constraints

# setup first, then hold, until a round changes nothing
for {set round 0} {$round < 6} {incr round} {
  lassign [repair_round max $setup_margin $hold_margin] setup_ends setup_kept
  lassign [repair_round min $hold_margin $setup_margin] hold_ends hold_kept
  puts "eco: round $round, setup $setup_ends endpoints $setup_kept swaps, hold $hold_ends endpoints $hold_kept swaps"
  if {$setup_kept + $hold_kept == 0} break
}

# setup misses left after the data path's flavours: the leaf clock buffers of the two registers
source [file join [file dirname [info script]] eco_useful_skew.tcl]

# the wires again, so that the report owes nothing to the incremental updates
foreach corner [sta::scenes] {
  read_spef -corner $corner $::env(RESULTS_DIR)/5_2_route_pre_eco.spef
}
eco_report after
set log [open $report_dir/5_eco_swaps.txt w]
foreach swap $::eco_swaps {
  puts $log [join $swap " "]
}
close $log
puts "eco: [llength $::eco_swaps] cells changed flavour"
