# Slew ECO on the routed top, after the timing ECO's routing again and its flavour round. The
# last pins over their slew limit sit on long top wires whose buffers the repair gave a drive of
# 2 on wire estimates (up to 353 ps at the slow corner against 320), and on a partition input
# held to its view's 60 ps. Each such net's driver takes the next larger size of its own cell
# and flavour until every load of the net is under FIB_ECO_SLEW_TARGET (default 0.8) of its
# limit at the slow corner, timed on the extracted wires of the variant's last finish
# (6_final.spef; the nets are those of 5_2_route.odb); the size with the lowest slew is kept, and
# where none reaches the target (a long wire into a partition's pin behind a weak edge: an INVx13
# there read worse than the INVx1) a buffer goes beside each load over it. The changed cells are
# legalized with every other cell locked, the wires of their nets removed and routed globally
# again (incremental global routing), and every signal net routed in detail from its global route
# (see the DRT-1231 note below). A buffer with
# FIB_ECO_SLEW_SPLIT_LOADS loads or more is split with a clone instead of sized. Where setup is
# short of FIB_ECO_SLEW_SETUP_MARGIN, long wires on the short paths get a buffer half way
# (FIB_ECO_LONG_WIRE_PS, FIB_ECO_LONG_WIRE_MARGIN; FIB_ECO_LONG_WIRE = 0 leaves that out), and
# sizing follows.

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

# Long wires on setup paths short of the margin. A net whose wire from driver to one load takes
# over FIB_ECO_LONG_WIRE_PS (ps at the slow corner, default 40) on a path under
# FIB_ECO_LONG_WIRE_MARGIN (ps, default 10) gets a buffer of its driver's cell half way along
# the wire, for that load. The top built at this landing ran scan_in[38] from its port buffer at
# the die's south edge up the channel between the south banks and round the engine to its west
# edge, 190 um on which the wire alone took 95 ps, and the setup ECO's repair on global routes
# left it (the path crosses no placement site between the partitions but in that channel). The
# point half way along the two L-shaped routes from driver to load is taken where it lies on no
# macro, else moved off the macro it lies on to the nearest edge.
proc long_wire_loads {limit margin} {
  set found [dict create]
  foreach path_end [find_timing_paths -path_delay max -group_path_count 1000 -endpoint_path_count 1 \
    -slack_max $margin] {
    set previous ""
    foreach point [get_property $path_end points] {
      set pin [get_property $point pin]
      set arrival [get_property $point arrival]
      if {$previous ne ""} {
        lassign $previous previous_pin previous_arrival
        if {[get_property $previous_pin direction] eq "output" && ![get_property $previous_pin is_port] \
          && [get_property $pin direction] eq "input" && ![get_property $pin is_port]} {
          set delay [expr {$arrival - $previous_arrival}]
          set name [get_full_name $pin]
          if {$delay > $limit && (![dict exists $found $name] || [lindex [dict get $found $name] 1] < $delay)} {
            dict set found $name [list [get_full_name $previous_pin] $delay [get_property $path_end slack]]
          }
        }
      }
      set previous [list $pin $arrival]
    }
  }
  return $found
}

proc macro_boxes {} {
  set boxes {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set box [$inst getBBox]
      lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  return $boxes
}

proc point_on_macro {point boxes} {
  lassign $point x y
  foreach box $boxes {
    lassign $box x0 y0 x1 y1
    if {$x > $x0 && $x < $x1 && $y > $y0 && $y < $y1} {
      return $box
    }
  }
  return ""
}

proc point_off_macros {point boxes} {
  set gap [expr {round(1.5 * [[ord::get_db_block] getDbUnitsPerMicron])}]
  for {set step 0} {$step < 4} {incr step} {
    set box [point_on_macro $point $boxes]
    if {$box eq ""} {
      return $point
    }
    lassign $point x y
    lassign $box x0 y0 x1 y1
    set moves [list [list [expr {$x - $x0}] [list [expr {$x0 - $gap}] $y]] \
      [list [expr {$x1 - $x}] [list [expr {$x1 + $gap}] $y]] \
      [list [expr {$y - $y0}] [list $x [expr {$y0 - $gap}]]] \
      [list [expr {$y1 - $y}] [list $x [expr {$y1 + $gap}]]]]
    set point [lindex [lsort -integer -index 0 $moves] 0 1]
  }
  error "eco slew: no point off the macros near $point"
}

proc long_wire_point {driver load boxes} {
  lassign [lrange [[sta::sta_to_db_pin $driver] getAvgXY] 1 2] x0 y0
  lassign [lrange [[sta::sta_to_db_pin $load] getAvgXY] 1 2] x1 y1
  set dx [expr {$x1 - $x0}]
  set dy [expr {$y1 - $y0}]
  set half [expr {(abs($dx) + abs($dy)) / 2.0}]
  set sx [expr {$dx < 0 ? -1 : 1}]
  set sy [expr {$dy < 0 ? -1 : 1}]
  # along x first, then y; and along y first, then x
  if {$half <= abs($dx)} {
    set across [list [expr {round($x0 + $sx * $half)}] $y0]
  } else {
    set across [list $x1 [expr {round($y0 + $sy * ($half - abs($dx)))}]]
  }
  if {$half <= abs($dy)} {
    set up [list $x0 [expr {round($y0 + $sy * $half)}]]
  } else {
    set up [list [expr {round($x0 + $sx * ($half - abs($dy)))}] $y1]
  }
  foreach point [list $across $up] {
    if {[point_on_macro $point $boxes] eq ""} {
      return $point
    }
  }
  set first [point_off_macros $across $boxes]
  set second [point_off_macros $up $boxes]
  set mid [list [expr {($x0 + $x1) / 2.0}] [expr {($y0 + $y1) / 2.0}]]
  set d1 [expr {abs([lindex $first 0] - [lindex $mid 0]) + abs([lindex $first 1] - [lindex $mid 1])}]
  set d2 [expr {abs([lindex $second 0] - [lindex $mid 0]) + abs([lindex $second 1] - [lindex $mid 1])}]
  return [expr {$d1 <= $d2 ? $first : $second}]
}

# A new cell inside a region's box joins the region's group: the detailed placer keeps the cells
# of no group out of an exclusive region (the tag FIFO's, flow/slice/macro_place.tcl).
proc join_region_groups {names} {
  set block [ord::get_db_block]
  set joined 0
  foreach region [$block getRegions] {
    set group [$block findGroup [$region getName]]
    if {$group eq "NULL"} continue
    foreach box [$region getBoundaries] {
      foreach name $names {
        set inst [$block findInst $name]
        if {[$inst getGroup] ne "NULL"} continue
        lassign [$inst getLocation] x y
        if {$x >= [$box xMin] && $x < [$box xMax] && $y >= [$box yMin] && $y < [$box yMax]} {
          $group addInst $inst
          incr joined
        }
      }
    }
  }
  return $joined
}

# the clone of a buffer for the loads on one side of their median (see the split above); returns
# the clone's name
proc split_driver {inst} {
  set block [ord::get_db_block]
  set name [$inst getName]
  set output [$inst findITerm Y]
  set input [$inst findITerm A]
  if {$output eq "NULL" || $input eq "NULL"} {
    error "eco slew: $name has no A and Y pins to split"
  }
  set net [$output getNet]
  set points {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set box [[$iterm getInst] getBBox]
    lappend points [list $iterm [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
  set xs [lmap point $points {lindex $point 1}]
  set ys [lmap point $points {lindex $point 2}]
  set axis [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]) >= \
    ([tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) ? 1 : 2}]
  set ordered [lsort -integer -index $axis $points]
  set half [expr {[llength $ordered] / 2}]
  set first [lrange $ordered 0 [expr {$half - 1}]]
  set second [lrange $ordered $half end]
  set clone_name ${name}_split
  if {[$block findInst $clone_name] ne "NULL"} {
    error "eco slew: $clone_name exists already"
  }
  set clone [odb::dbInst_create $block [$inst getMaster] $clone_name]
  set clone_net [odb::dbNet_create $block [$net getName]_split]
  [$clone findITerm A] connect [$input getNet]
  [$clone findITerm Y] connect $clone_net
  foreach point $second {
    set iterm [lindex $point 0]
    $iterm disconnect
    $iterm connect $clone_net
  }
  foreach pair [list [list $inst $first] [list $clone $second]] {
    lassign $pair target group
    set gx [lsort -integer [lmap point $group {lindex $point 1}]]
    set gy [lsort -integer [lmap point $group {lindex $point 2}]]
    set box [$target getBBox]
    set width [expr {[$box xMax] - [$box xMin]}]
    $target setLocation [expr {[lindex $gx [expr {[llength $gx] / 2}]] - $width / 2}] \
      [lindex $gy [expr {[llength $gy] / 2}]]
    $target setPlacementStatus PLACED
  }
  # a clone of a cell in a region's group belongs to that group
  if {[$inst getGroup] ne "NULL"} {
    [$inst getGroup] addInst $clone
  }
  return $clone_name
}

# buffers with at least this many loads are split, not sized (FIB_ECO_SLEW_SPLIT_LOADS)
set split_loads [expr {[info exists ::env(FIB_ECO_SLEW_SPLIT_LOADS)] ? $::env(FIB_ECO_SLEW_SPLIT_LOADS) : 16}]

# the load limits of every violating pin's net, as reported
set rpt [open $report_file w]
set violators [slew_violators]
puts $rpt "eco slew: [dict size $violators] pins over their limit before"
set ::pin_limits [dict create]
dict for {pin values} $violators {
  dict set ::pin_limits $pin [lindex $values 0]
}

# Register and clock-gate clock pins over the clock slew limit: sign-off holds them to 60 ps at
# TT, about 64 ps at the slow corner that this session times (FIB_ECO_CLOCK_SLEW_LIMIT, as in
# eco_repair.tcl). On the rebuilt top the clock ECO's delay buffers (eco_clock_top.tcl,
# BUFx2_ASAP7_75t_L) drove up to 24 port registers each, which read up to 68.0 ps at TT in
# sign-off (139 pins over). Such a driver, a buffer, takes the next larger size of its own
# family and flavour until its clock pins are under the limit (the size with the lowest slew
# where none is); it is legalized and its nets routed again with the other changed cells.
proc clock_pin_slew {pin} {
  return [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
}
proc clock_net_slew {net} {
  set worst 0.0
  foreach load [get_pins -of_objects $net -filter "direction == input"] {
    set worst [expr {max($worst, [clock_pin_slew $load])}]
  }
  return $worst
}
set clock_slew_limit [expr {[info exists ::env(FIB_ECO_CLOCK_SLEW_LIMIT)] ? $::env(FIB_ECO_CLOCK_SLEW_LIMIT) : 64.0}]
set clock_sinks [all_registers -clock_pins]
foreach gate [get_cells -quiet -hier -filter "ref_name =~ ICG*"] {
  lappend clock_sinks [get_pins -of_objects $gate -filter "name == CLK"]
}
set clock_drivers [dict create]
foreach pin $clock_sinks {
  set slew [clock_pin_slew $pin]
  if {$slew <= $clock_slew_limit} continue
  set driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
  if {[llength $driver] != 1} continue
  set name [get_full_name [get_cells -of_objects $driver]]
  if {![dict exists $clock_drivers $name] || [dict get $clock_drivers $name] < $slew} {
    dict set clock_drivers $name $slew
  }
}
puts $rpt [format "eco slew: %d drivers of clock pins over %.1f ps at the slow corner" [dict size $clock_drivers] $clock_slew_limit]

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

if {[dict size $violators] == 0 && [dict size $clock_drivers] == 0 && !$setup_short} {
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
    if {$name in $resized || $name in $inserted} continue
    set from [get_property $cell ref_name]
    # A buffer with many loads over its limit is split: a clone on the same input net takes the
    # loads on one side of the median of the axis on which they spread most, and each of the two
    # stands at the median point of its loads. The path keeps its depth, where a buffer beside
    # each load would add a stage. On the top built at this landing one select line of the tag
    # FIFO's read multiplexer (a BUFx16f with 66 loads over its 35 x 87 um box) read up to 337 ps.
    set loads [get_pins -of_objects $net -filter "direction == input"]
    if {[string match BUF* $from] && [llength $loads] >= $split_loads} {
      set clone [split_driver [sta::sta_to_db_inst $cell]]
      lappend resized $name
      lappend inserted $clone
      puts $rpt [format "eco slew: %s %.1f ps (limit %.1f), driver %s (%s, %d loads) split with %s" \
        $pin $slew $limit $name $from [llength $loads] $clone]
      continue
    }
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

  dict for {name slew} $clock_drivers {
    if {$name in $resized || $name in $inserted} continue
    set cell [get_cells $name]
    set from [get_property $cell ref_name]
    if {![string match BUF* $from]} {
      puts $rpt [format "eco slew: clock driver %s (%s, %.1f ps) is no buffer, left" $name $from $slew]
      continue
    }
    set net [get_nets -of_objects [get_pins -of_objects $cell -filter "direction == output"]]
    set best_slew [clock_net_slew $net]
    set best $from
    foreach size [larger_sizes $from] {
      replace_cell $cell [lindex [get_lib_cells */$size] 0]
      set now [clock_net_slew $net]
      if {$now < $best_slew} {
        set best_slew $now
        set best $size
      }
      if {$now <= $clock_slew_limit} {
        break
      }
    }
    replace_cell $cell [lindex [get_lib_cells */$best] 0]
    if {$best ne $from} {
      lappend resized $name
    }
    puts $rpt [format "eco slew: clock driver %s %s -> %s, its clock pins %.1f -> %.1f ps" \
      $name $from $best $slew $best_slew]
  }

  set long_wires_on [expr {![info exists ::env(FIB_ECO_LONG_WIRE)] || $::env(FIB_ECO_LONG_WIRE)}]
  if {$setup_short && $long_wires_on} {
    set long_limit [expr {[info exists ::env(FIB_ECO_LONG_WIRE_PS)] ? $::env(FIB_ECO_LONG_WIRE_PS) : 40.0}]
    set long_margin [expr {[info exists ::env(FIB_ECO_LONG_WIRE_MARGIN)] ? $::env(FIB_ECO_LONG_WIRE_MARGIN) : 10.0}]
    set boxes [macro_boxes]
    set dbu [$block getDbUnitsPerMicron]
    set long_wires [long_wire_loads $long_limit $long_margin]
    puts $rpt [format "eco slew: %d loads behind a wire of over %.1f ps on setup paths under %.1f ps" \
      [dict size $long_wires] $long_limit $long_margin]
    dict for {load_name item} $long_wires {
      lassign $item driver_name delay slack
      set load [get_pins $load_name]
      set driver [get_pins $driver_name]
      set net [get_nets -of_objects $load]
      if {[get_full_name [get_nets -of_objects $driver]] ne [get_full_name $net]} {
        puts $rpt "eco slew: $load_name is no longer on the net of $driver_name, left"
        continue
      }
      set point [long_wire_point $driver $load $boxes]
      set buffer_cell [lindex [get_lib_cells */[get_property [get_cells -of_objects $driver] ref_name]] 0]
      insert_buffer -buffer_cell $buffer_cell -net $net -load_pins $load \
        -location [list [expr {[lindex $point 0] / double($dbu)}] [expr {[lindex $point 1] / double($dbu)}]] \
        -buffer_name eco_wire_buffer -net_name eco_wire_net
      set new_driver [get_pins -of_objects [get_nets -of_objects $load] -filter "direction == output"]
      set buffer [get_full_name [get_cells -of_objects $new_driver]]
      if {[dict exists $placed $buffer]} {
        error "eco slew: no buffer was inserted before $load_name"
      }
      lappend inserted $buffer
      puts $rpt [format "eco slew: %s to %s, %.1f ps of wire on a path at %.1f ps: %s (%s) at (%.1f, %.1f) um" \
        $driver_name $load_name $delay $slack $buffer [get_name $buffer_cell] \
        [expr {[lindex $point 0] / double($dbu)}] [expr {[lindex $point 1] / double($dbu)}]]
    }
  }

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

  puts $rpt "eco slew: [join_region_groups $inserted] new cells joined a region's group"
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
