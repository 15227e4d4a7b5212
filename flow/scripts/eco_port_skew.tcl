# Registers on port paths must sit within 5% of the period of their clock's
# mean arrival, taken over every register that the clock reaches (as sign-off
# takes it: the mean of all the clock's sinks, not of the port registers
# alone). A leaf buffer that clocks a register outside that window changes
# flavour, a faster one for a late register and a slower one for an early one.
# Each clock's port registers are held to their own clock's mean: the register
# clock's arrivals have nothing to do with the core clock's.

set period [get_property [lindex [all_clocks] 0] period]
set window [expr {0.05 * $period * 0.85}]

proc clock_name_of {clock} {
  if {$clock eq "" || $clock eq "NULL"} {
    return ""
  }
  return [get_property $clock full_name]
}

# port registers and the clock of each
proc port_registers {} {
  set names [dict create]
  set inputs [find_timing_paths -from [all_inputs -no_clocks] -path_delay max \
    -group_path_count 100000 -endpoint_path_count 1]
  foreach path_end $inputs {
    set pin [get_property $path_end endpoint]
    set clock [clock_name_of [get_property $path_end endpoint_clock]]
    if {$clock ne ""} {
      dict set names [get_full_name [get_cells -of_objects $pin]] $clock
    }
  }
  set outputs [find_timing_paths -to [all_outputs] -path_delay max \
    -group_path_count 100000 -endpoint_path_count 16 -unique_paths_to_endpoint]
  foreach path_end $outputs {
    set pin [get_property $path_end startpoint]
    set clock [clock_name_of [get_property $path_end startpoint_clock]]
    if {[string first / [get_full_name $pin]] >= 0 && $clock ne ""} {
      dict set names [get_full_name [get_cells -of_objects $pin]] $clock
    }
  }
  return $names
}

# clock gates are not port registers
proc clock_arrival {inst_name} {
  if {[string match ICG* [get_property [get_cells $inst_name] ref_name]]} {
    return ""
  }
  set pin [get_pins -quiet $inst_name/CLK]
  if {$pin eq ""} {
    return ""
  }
  return [get_property $pin arrival_max_rise]
}

# {clock {register arrival ...} ...}
proc port_arrivals {registers} {
  set arrivals [dict create]
  dict for {name clock} $registers {
    set arrival [clock_arrival $name]
    if {$arrival ne "" && $arrival ne "INF"} {
      dict set arrivals $clock $name $arrival
    }
  }
  if {![dict size $arrivals]} {
    error "eco: no port registers found"
  }
  return $arrivals
}

# {clock mean ...} over every register clock pin of each clock (clock gates and
# the partitions' clock pins aside)
proc sink_means {} {
  set sums [dict create]
  set counts [dict create]
  foreach pin [all_registers -clock_pins] {
    set inst [get_cells -of_objects $pin]
    if {[string match ICG* [get_property $inst ref_name]]} continue
    if {[[[sta::sta_to_db_inst $inst] getMaster] isBlock]} continue
    set arrival [get_property $pin arrival_max_rise]
    if {$arrival eq "" || $arrival eq "INF"} continue
    foreach clock [get_property $pin clocks] {
      set name [clock_name_of $clock]
      dict incr counts $name
      if {![dict exists $sums $name]} {
        dict set sums $name 0.0
      }
      dict set sums $name [expr {[dict get $sums $name] + $arrival}]
    }
  }
  set means [dict create]
  dict for {name total} $sums {
    puts [format "eco: clock %s reaches %d register clock pins" $name [dict get $counts $name]]
    dict set means $name [expr {$total / [dict get $counts $name]}]
  }
  return $means
}

proc mean_of {arrivals} {
  set total 0.0
  dict for {name arrival} $arrivals {
    set total [expr {$total + $arrival}]
  }
  return [expr {$total / [dict size $arrivals]}]
}

# With FIB_ECO_SKEW_PARENT = 1 (the top): where a port register's leaf buffer has no twin, the
# buffer that drives the leaf takes the flavour step instead. That moves every register below it,
# so the step stays only if the register comes nearer the mean and no port register of the clock
# that was within the window leaves it. On the top of this landing u_result.s1_nh[5] lay 44.8 ps
# after the mean at FF (window 44.4 ps) on a leaf that was SL already.
proc port_skew_parent {name arrival leaf step clock} {
  set input [get_pins -quiet [get_full_name $leaf]/A]
  if {$input eq ""} {
    puts [format "eco: %s at %.1f, its leaf buffer %s has no twin and no input A" $name $arrival [get_full_name $leaf]]
    return 0
  }
  set driver [get_pins -quiet -of_objects [get_nets -of_objects $input] -filter "direction == output"]
  if {[llength $driver] != 1} {
    return 0
  }
  set parent [get_cells -of_objects $driver]
  if {![regexp {^(BUF|INV)} [get_property $parent ref_name]]} {
    puts [format "eco: %s at %.1f, leaf %s has no twin, its driver %s is no buffer" $name $arrival \
      [get_full_name $leaf] [get_full_name $parent]]
    return 0
  }
  set twin [flavour_twin $parent $step]
  if {$twin eq ""} {
    puts [format "eco: %s at %.1f, neither leaf %s nor its driver %s has a twin" $name $arrival \
      [get_full_name $leaf] [get_full_name $parent]]
    return 0
  }
  set mean [dict get [sink_means] $clock]
  set inside {}
  dict for {other other_arrival} [dict get [port_arrivals $::port_registers] $clock] {
    if {abs($other_arrival - $mean) <= $::window} {
      lappend inside $other
    }
  }
  set before [expr {abs($arrival - $mean)}]
  set from [swap_cell $parent $twin]
  set mean_after [dict get [sink_means] $clock]
  set after_arrivals [dict get [port_arrivals $::port_registers] $clock]
  set after [expr {abs([dict get $after_arrivals $name] - $mean_after)}]
  set left 0
  foreach other $inside {
    if {abs([dict get $after_arrivals $other] - $mean_after) > $::window} {
      incr left
    }
  }
  set kept [expr {$after < $before && $left == 0}]
  puts [format "eco: %s %.1f from the mean, leaf %s has no twin, its driver %s %s to %s: %.1f from the mean, %d port registers leave the window, %s" \
    $name $before [get_full_name $leaf] [get_full_name $parent] $from [get_property $parent ref_name] $after $left \
    [expr {$kept ? "kept" : "undone"}]]
  if {$kept} {
    lappend ::eco_swaps [list [[sta::sta_to_db_inst $parent] getName] $from [get_property $parent ref_name] skew]
  } else {
    replace_cell $parent [lindex [get_lib_cells */$from] 0]
  }
  return $kept
}

set port_registers [port_registers]
set by_clock [port_arrivals $port_registers]
set sink_means [sink_means]
set swapped [dict create]
dict for {clock arrivals} $by_clock {
  if {![dict exists $sink_means $clock]} {
    error "eco: clock $clock reaches port registers but no register clock pin"
  }
  set mean [dict get $sink_means $clock]
  puts [format "eco: clock %s, %d port registers (their own mean %.1f), mean clock arrival of all its registers %.1f, window %.1f" \
    $clock [dict size $arrivals] [mean_of $arrivals] $mean $window]
  dict for {name arrival} $arrivals {
    if {abs($arrival - $mean) <= $window} continue
    set leaf_driver [get_cells -of_objects [get_pins -of_objects [get_nets -of_objects [get_pins $name/CLK]] -filter "direction == output"]]
    set leaf_name [get_full_name $leaf_driver]
    if {[dict exists $swapped $leaf_name]} continue
    set step [expr {$arrival > $mean ? 1 : -1}]
    set twin [flavour_twin $leaf_driver $step]
    if {$twin eq "" && [info exists ::env(FIB_ECO_SKEW_PARENT)] && $::env(FIB_ECO_SKEW_PARENT)} {
      port_skew_parent $name $arrival $leaf_driver $step $clock
      continue
    }
    if {$twin eq ""} {
      puts [format "eco: %s at %.1f, its leaf buffer %s has no twin" $name $arrival $leaf_name]
      continue
    }
    set from [swap_cell $leaf_driver $twin]
    dict set swapped $leaf_name 1
    lappend ::eco_swaps [list [[sta::sta_to_db_inst $leaf_driver] getName] $from [get_property $leaf_driver ref_name] skew]
    puts [format "eco: %s at %.1f, leaf buffer %s from %s to %s, now %.1f" $name $arrival $leaf_name $from \
      [get_property $leaf_driver ref_name] [clock_arrival $name]]
  }
}

set by_clock [port_arrivals $port_registers]
set sink_means [sink_means]
dict for {clock arrivals} $by_clock {
  set mean [dict get $sink_means $clock]
  set worst 0.0
  dict for {name arrival} $arrivals {
    set worst [expr {max($worst, abs($arrival - $mean))}]
  }
  puts [format "eco: clock %s port registers after: mean %.1f, farthest %.1f from it" $clock $mean $worst]
}
