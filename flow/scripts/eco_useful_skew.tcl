# Setup misses that no flavour change on the data path mends: the clock of the
# two registers moves instead. For each endpoint still under the setup margin,
# the leaf buffer that clocks the capturing register takes the next slower
# flavour (a later capture edge), and the leaf buffer that clocks the launching
# register the next faster one (an earlier launch edge). Each flavour keeps the
# buffer's outline and pins, so no wire changes. A change stays only if the
# endpoint gains, the design's worst setup slack and total negative setup slack
# get no worse, the worst hold slack stays above the hold margin (or no worse
# than before), and every port register that the leaf clocks stays within the
# port-skew window of its clock's mean arrival (eco_port_skew.tcl).
# Sourced by eco.tcl after the flavour rounds; uses its procedures.

# With FIB_ECO_SKEW_PARTITIONS = 1 (the top), a partition's input counts as a register: its clock
# pin (clk) and the trunk buffer that drives it are taken as a register's, so that a miss into a
# partition that no data-path flavour mends (scan_in[38] into the engine on the top of this
# landing, every cell on it SL) can take a later capture edge there.
proc leaf_driver_of {register_pin} {
  set cell [get_cells -of_objects $register_pin]
  set clock_pin [get_pins -quiet [get_full_name $cell]/CLK]
  if {$clock_pin eq "" && [info exists ::env(FIB_ECO_SKEW_PARTITIONS)] && $::env(FIB_ECO_SKEW_PARTITIONS)
    && [get_property $cell ref_name] in {fib_bank fib_engine}} {
    set clock_pin [get_pins -quiet [get_full_name $cell]/clk]
  }
  if {$clock_pin eq ""} {
    return ""
  }
  set driver [get_pins -quiet -of_objects [get_nets -of_objects $clock_pin] -filter "direction == output"]
  if {$driver eq ""} {
    return ""
  }
  return [get_cells -of_objects $driver]
}

# the port registers on a leaf net, each with its clock's name
proc leaf_port_registers {leaf} {
  global port_registers
  set found {}
  set net [get_nets -of_objects [get_pins -of_objects $leaf -filter "direction == output"]]
  foreach pin [get_pins -of_objects $net -filter "direction == input"] {
    set name [get_full_name [get_cells -of_objects $pin]]
    if {[dict exists $port_registers $name]} {
      lappend found $name [dict get $port_registers $name]
    }
  }
  return $found
}

proc leaf_port_skew_holds {leaf} {
  global sink_means window
  foreach {name clock} [leaf_port_registers $leaf] {
    set arrival [clock_arrival $name]
    if {$arrival eq "" || $arrival eq "INF"} continue
    if {abs($arrival - [dict get $sink_means $clock]) > $window} {
      return 0
    }
  }
  return 1
}

# worst setup, total negative setup and worst hold slack of the design, in ps
# (the timer's own commands answer in seconds)
proc design_slacks {} {
  return [list [expr {[sta::worst_slack_cmd max] * 1e12}] [expr {[sta::total_negative_slack_cmd max] * 1e12}] \
    [expr {[sta::worst_slack_cmd min] * 1e12}]]
}

# one flavour step on a leaf buffer for an endpoint; 1 if kept
proc try_leaf {leaf step endpoint setup_margin hold_margin} {
  set twin [flavour_twin $leaf $step]
  if {$twin eq ""} {
    return 0
  }
  set before [pin_slack $endpoint max]
  lassign [design_slacks] wns tns whs
  set from [swap_cell $leaf $twin]
  set after [pin_slack $endpoint max]
  lassign [design_slacks] wns_after tns_after whs_after
  set kept [expr {$after > $before && $wns_after >= $wns && $tns_after >= $tns
    && ($whs_after >= $hold_margin || $whs_after >= $whs) && [leaf_port_skew_holds $leaf]}]
  puts [format "eco: useful skew at %s, leaf %s %s to %s: endpoint %.1f to %.1f, worst setup %.1f to %.1f, worst hold %.1f to %.1f, %s" \
    [get_full_name $endpoint] [get_full_name $leaf] $from [get_property $leaf ref_name] $before $after $wns $wns_after \
    $whs $whs_after [expr {$kept ? "kept" : "undone"}]]
  if {$kept} {
    lappend ::eco_swaps [list [[sta::sta_to_db_inst $leaf] getName] $from [get_property $leaf ref_name] useful_skew]
  } else {
    replace_cell $leaf [lindex [get_lib_cells */$from] 0]
  }
  return $kept
}

proc useful_skew_round {setup_margin hold_margin} {
  set ends {}
  foreach path_end [find_timing_paths -path_delay max -slack_max $setup_margin -group_path_count 100 -endpoint_path_count 1] {
    set start [get_property $path_end startpoint]
    lappend ends [list [get_property $path_end endpoint] [expr {[get_property $start is_port] ? "" : $start}]]
  }
  set kept 0
  foreach entry $ends {
    lassign $entry endpoint start
    # capture later, one step at a time, then launch earlier
    for {set step 0} {$step < 2 && [pin_slack $endpoint max] < $setup_margin} {incr step} {
      set leaf [leaf_driver_of $endpoint]
      if {$leaf eq "" || ![try_leaf $leaf -1 $endpoint $setup_margin $hold_margin]} break
      incr kept
    }
    if {$start eq ""} continue
    for {set step 0} {$step < 2 && [pin_slack $endpoint max] < $setup_margin} {incr step} {
      set leaf [leaf_driver_of $start]
      if {$leaf eq "" || ![try_leaf $leaf 1 $endpoint $setup_margin $hold_margin]} break
      incr kept
    }
  }
  return [list [llength $ends] $kept]
}

set sink_means [sink_means]
lassign [useful_skew_round $setup_margin $hold_margin] skew_ends skew_kept
puts "eco: useful skew, $skew_ends setup endpoints under the margin, $skew_kept leaf buffers changed"
