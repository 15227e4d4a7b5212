# Slew ECO on the routed top, after the timing ECO's routing again and its flavour round. The
# last pins over their slew limit sit on long top wires whose buffers the repair gave a drive of
# 2 on wire estimates (up to 353 ps at the slow corner against 320), and on a partition input
# held to its view's 60 ps. Each such net's driver takes the next larger size of its own cell
# and flavour until every load of the net is under FIB_ECO_SLEW_TARGET (default 0.8) of its
# limit at the slow corner, timed on the extracted wires of the variant's last finish
# (6_final.spef; the nets are those of 5_2_route.odb); the size with the lowest slew is kept, and
# where none reaches the target (a long wire into a partition's pin behind a weak edge: an INVx13
# there read worse than the INVx1) a buffer goes beside each load over it. The changed cells are
# legalized with every
# other cell locked, the wires of their nets removed, and only those nets routed again
# (incremental global routing, then detailed routing on the standing routing).

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_2_route.odb 5_1_grt.sdc
source [file join [file dirname [info script]] eco_partition_views.tcl]
eco_partition_hold_views

set block [ord::get_db_block]
set target [expr {[info exists ::env(FIB_ECO_SLEW_TARGET)] ? $::env(FIB_ECO_SLEW_TARGET) : 0.8}]
set report_file $::env(REPORTS_DIR)/5_eco_slew.rpt

set spef $::env(RESULTS_DIR)/6_final.spef
if {![file exists $spef]} {
  error "eco slew: $spef is missing (the variant has no finish yet)"
}
if {[file mtime $spef] < [file mtime $::env(RESULTS_DIR)/5_2_route.odb]} {
  error "eco slew: $spef is older than 5_2_route.odb"
}
foreach corner [sta::scenes] {
  read_spef -corner $corner $spef
}
set ::clock_tree_built 1
source $::env(FIB_SDC_FILE)
set_propagated_clock [all_clocks]
eco_partition_derate
eco_partition_setup_uncertainty
eco_partition_hold_uncertainty

proc report_to_file {file args} {
  sta::redirect_file_begin $file
  if {[catch {{*}$args} message]} {
    sta::redirect_file_end
    error $message
  }
  sta::redirect_file_end
}

# pins over their limit, as the timer reports them: pin, limit, slew
proc slew_violators {} {
  set file [file join $::env(REPORTS_DIR) 5_eco_slew_check.txt]
  report_to_file $file report_check_types -max_slew -violators -digits 3
  set violators {}
  set in [open $file]
  while {[gets $in line] >= 0} {
    set line [string trim $line]
    if {$line eq "" || $line eq "max slew" || [string match "Pin *Limit*" $line] || [regexp {^-+$} $line]} {
      continue
    }
    if {![regexp {^(\S+)\s+([0-9.]+)\s+([0-9.]+)\s+(-[0-9.]+) \(VIOLATED\)$} $line -> pin limit slew slack]} {
      close $in
      error "eco slew: unparsed line in $file: $line"
    }
    if {![dict exists $violators $pin]} {
      dict set violators $pin [list $limit $slew]
    }
  }
  close $in
  return $violators
}

proc worst_load_ratio {net} {
  set worst 0.0
  foreach load [get_pins -of_objects $net -filter "direction == input"] {
    set name [get_full_name $load]
    if {![dict exists $::pin_limits $name]} continue
    set limit [dict get $::pin_limits $name]
    set slew [expr {max([get_property $load slew_max_rise], [get_property $load slew_max_fall])}]
    set worst [expr {max($worst, $slew / $limit)}]
  }
  return $worst
}

# sizes of one cell family, smallest first
proc larger_sizes {master} {
  if {![regexp {^([A-Z]+[0-9]*)x([0-9]+)(f?)(_ASAP7_75t_)([A-Z]+)$} $master -> family drive fast stem flavour]} {
    return {}
  }
  set sizes {}
  foreach lib_cell [get_lib_cells -quiet */${family}x*${stem}$flavour] {
    set name [get_name $lib_cell]
    if {![regexp "^${family}x(\[0-9\]+)(f?)${stem}$flavour\$" $name -> size size_fast]} continue
    if {$size <= $drive} continue
    if {[info exists ::dont_use_masters] && $name in $::dont_use_masters} continue
    lappend sizes [list $size $name]
  }
  set ordered {}
  foreach item [lsort -integer -index 0 $sizes] {
    lappend ordered [lindex $item 1]
  }
  return $ordered
}

set ::dont_use_masters {}
if {[info exists ::env(DONT_USE_CELLS)]} {
  foreach pattern $::env(DONT_USE_CELLS) {
    foreach lib_cell [get_lib_cells -quiet */$pattern] {
      lappend ::dont_use_masters [get_name $lib_cell]
    }
  }
}

# the load limits of every violating pin's net, as reported
set rpt [open $report_file w]
set violators [slew_violators]
puts $rpt "eco slew: [dict size $violators] pins over their limit before"
set ::pin_limits [dict create]
dict for {pin values} $violators {
  dict set ::pin_limits $pin [lindex $values 0]
}

# Nothing over its limit: the database goes on unchanged, with no routing again.
# Setup by sizing only, on the same extracted wires (FIB_ECO_SLEW_SETUP_MARGIN, ps; unset: none).
# Sizing and flavour changes keep every net, so the extraction stays valid for them, where a new
# buffer's net would have no wire. The top's setup ECO (eco_setup.tcl) repairs on global routes;
# its long wires came out of detailed routing slower (the tag FIFO's read multiplexer into the
# result stage: +0.9 ps on global routes, -34.3 ps in the finish's report on the extraction).
set setup_margin [expr {[info exists ::env(FIB_ECO_SLEW_SETUP_MARGIN)] ? $::env(FIB_ECO_SLEW_SETUP_MARGIN) : ""}]
set setup_short 0
if {$setup_margin ne ""} {
  set worst_setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
  puts $rpt [format "eco slew: worst setup slack %.1f ps before, margin %s ps" $worst_setup $setup_margin]
  set setup_short [expr {$worst_setup < $setup_margin}]
}

if {[dict size $violators] == 0 && !$setup_short} {
  puts $rpt "eco slew: no pin over its limit and setup within its margin, the routed database is kept as it is"
  close $rpt
  set in [open $report_file]
  puts [read $in]
  close $in
} else {
  global_route -start_incremental

  set placed [dict create]
  foreach inst [$block getInsts] {
    dict set placed [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
  }

  set resized {}
  set inserted {}
  dict for {pin values} $violators {
    lassign $values limit slew
    set net [get_nets -of_objects [get_pins $pin]]
    set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
    if {[llength $driver] != 1} {
      error "eco slew: $pin has [llength $driver] drivers"
    }
    set cell [get_cells -of_objects $driver]
    set name [get_full_name $cell]
    if {$name in $resized} continue
    set from [get_property $cell ref_name]
    # the limits of every load of the net that is over, for the ratio below
    dict for {other other_values} $violators {
      if {[get_full_name [get_nets -of_objects [get_pins $other]]] eq [get_full_name $net]} {
        dict set ::pin_limits $other [lindex $other_values 0]
      }
    }
    # the smallest size that reaches the target, else the size with the lowest ratio
    set best_ratio [worst_load_ratio $net]
    set best $from
    foreach size [larger_sizes $from] {
      replace_cell $cell [lindex [get_lib_cells */$size] 0]
      set ratio [worst_load_ratio $net]
      if {$ratio < $best_ratio} {
        set best_ratio $ratio
        set best $size
      }
      if {$ratio <= $target} {
        break
      }
    }
    replace_cell $cell [lindex [get_lib_cells */$best] 0]
    if {$best ne $from} {
      lappend resized $name
    }
    puts $rpt [format "eco slew: %s %.1f ps (limit %.1f), driver %s %s -> %s, %.1f%% of the limit" \
      $pin $slew $limit $name $from $best [expr {100.0 * $best_ratio}]]
    if {$best_ratio <= $target} continue

    # No size of the driver brings the far loads under the target (a long wire, or a weak edge into
    # the driver): a buffer of drive 4 and the driver's flavour beside each load over the limit.
    regexp {_ASAP7_75t_([A-Z]+)$} $from -> flavour
    set buffer_cell [lindex [get_lib_cells */BUFx4f_ASAP7_75t_$flavour] 0]
    set dbu [$block getDbUnitsPerMicron]
    foreach load [get_pins -of_objects $net -filter "direction == input"] {
      set load_name [get_full_name $load]
      if {![dict exists $::pin_limits $load_name]} continue
      set load_limit [dict get $::pin_limits $load_name]
      set load_slew [expr {max([get_property $load slew_max_rise], [get_property $load slew_max_fall])}]
      if {$load_slew <= $target * $load_limit} continue
      lassign [lrange [[sta::sta_to_db_pin $load] getAvgXY] 1 2] pin_x pin_y
      insert_buffer -buffer_cell $buffer_cell -net $net -load_pins $load \
        -location [list [expr {$pin_x / double($dbu)}] [expr {$pin_y / double($dbu)}]] \
        -buffer_name eco_slew_buffer -net_name eco_slew_net
      # the tool appends a number to the names given: the new buffer is the load's driver now
      set new_driver [get_pins -of_objects [get_nets -of_objects $load] -filter "direction == output"]
      set buffer [get_full_name [get_cells -of_objects $new_driver]]
      if {[dict exists $placed $buffer]} {
        error "eco slew: no buffer was inserted before $load_name"
      }
      lappend inserted $buffer
      set now [expr {max([get_property $load slew_max_rise], [get_property $load slew_max_fall])}]
      puts $rpt [format "eco slew: %s buffered by %s (%s) at its pin, %.1f ps with no wire on the new net yet" \
        $load_name $buffer [get_name $buffer_cell] $now]
    }
  }
  puts $rpt "eco slew: [llength $resized] drivers resized, [llength $inserted] buffers inserted"

  if {$setup_short} {
    if {[info exists ::env(DONT_USE_CELLS)] && $::env(DONT_USE_CELLS) ne ""} {
      set_dont_use $::env(DONT_USE_CELLS)
    }
    set before_sizing [dict create]
    foreach inst [$block getInsts] {
      dict set before_sizing [$inst getName] [[$inst getMaster] getName]
    }
    repair_timing -setup -setup_margin $setup_margin -skip_buffering -skip_gate_cloning \
      -skip_buffer_removal -skip_pin_swap -repair_tns 100 -verbose
    set sized 0
    foreach inst [$block getInsts] {
      set name [$inst getName]
      if {![dict exists $before_sizing $name]} {
        error "eco slew: the setup sizing added $name"
      }
      if {[dict get $before_sizing $name] ne [[$inst getMaster] getName] && $name ni $resized} {
        lappend resized $name
        incr sized
      }
    }
    puts $rpt [format "eco slew: setup sizing changed %d cells, worst setup slack %.1f ps after" $sized \
      [sta::time_sta_ui [sta::worst_slack_cmd max]]]
  }

  # Legalize the resized cells only.
  set locked {}
  foreach inst [$block getInsts] {
    if {[$inst getName] in $resized || [$inst getName] in $inserted || [$inst isFixed]} continue
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose

  # wires of every net on a resized or moved cell
  set touched [dict create]
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $placed $name]} {
      lassign [dict get $placed $name] location master
      if {$location eq [$inst getLocation] && $master eq [[$inst getMaster] getName]} continue
    } elseif {$name ni $inserted} {
      error "eco slew: new instance $name"
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net isSpecial]} continue
      dict set touched [$net getName] $net
    }
  }
  dict for {name net} $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  puts $rpt "eco slew: wires of [dict size $touched] nets removed for routing again"
  # Detailed routing on the standing routing stopped in its pin access step with DRT-1231 on the
  # top of this stage's second use (the SE pin of a crossbar stage's scan flop without an access
  # point), as the setup ECO's had twice at the same pin; routed from the global routes of every
  # net, it passed. Every standing signal wire is therefore removed too.
  set removed 0
  foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
      incr removed
    }
  }
  puts $rpt "eco slew: wires of $removed more signal nets removed, every standing signal wire"
  global_route -end_incremental

  set route_args [list -output_drc $::env(REPORTS_DIR)/5_eco_slew_drc.rpt -verbose 1]
  if {[info exists ::env(OR_SEED)]} {
    lappend route_args -or_seed $::env(OR_SEED)
  }
  detailed_route {*}$route_args
  if {![design_is_routed]} {
    error "eco slew: nets left unrouted"
  }

  set violators [slew_violators]
  puts $rpt "eco slew: [dict size $violators] pins over their limit after, by the timer on the old extraction (the nets routed again keep their old wires' parasitics, new nets have estimates): the finish's extraction and sign-off judge"
  report_worst_slack -max -digits 1
  report_worst_slack -min -digits 1
  close $rpt
  set in [open $report_file]
  puts [read $in]
  close $in
}

orfs_write_db $::env(RESULTS_DIR)/5_2_route.odb
