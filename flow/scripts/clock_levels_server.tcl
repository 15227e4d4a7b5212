# One corner of the flat design (the top with every partition's final netlist and parasitics) in
# an OpenSTA session that takes commands on its standard input from clock_levels_align.py.
# Settings come through the environment:
#   ALIGN_LIBERTY   Liberty files of the corner
#   ALIGN_NETLISTS  the levels' final netlists
#   ALIGN_SPEF      pairs of SPEF file and instance ("-" for the top)
#   ALIGN_SDC       the top's functional constraints
#   ALIGN_BANKS     the bank instances; ALIGN_ENGINE the engine instance
# The registers are those of the project's clock-levels measurement (scripts/check_clock_levels.tcl):
# the registers on either side of every partition port, and every register of the top's own logic
# for the mean that sign-off holds the top's port registers to.

fconfigure stdout -buffering line

foreach library $env(ALIGN_LIBERTY) {
  read_liberty $library
}
foreach netlist $env(ALIGN_NETLISTS) {
  read_verilog $netlist
}
link_design fib_slice
foreach {spef instance} $env(ALIGN_SPEF) {
  if { $instance eq "-" } {
    read_spef $spef
  } else {
    read_spef -path $instance $spef
  }
}
set ::env(SIGNOFF_MODE) func
set ::clock_tree_built 1
# the constraints, with the top's ports timed from the register that ALIGN_REFERENCE names (see
# align_reference) where it is given
set sdc_file $env(ALIGN_SDC)
if { [info exists env(ALIGN_REFERENCE)] && $env(ALIGN_REFERENCE) ne "" } {
  set file [open $sdc_file]
  set text [read $file]
  close $file
  set replaced [string map [list {[at_mean_arrival clk]} \
    "\[list -clock clk -reference_pin \[get_pins {$env(ALIGN_REFERENCE)}\]\]"] $text]
  if { $replaced eq $text } {
    error "align: no at_mean_arrival clk in $sdc_file"
  }
  set sdc_file $env(ALIGN_WORK)/reference_$env(ALIGN_CORNER).sdc
  set file [open $sdc_file w]
  puts -nonewline $file $replaced
  close $file
}
read_sdc $sdc_file
set_propagated_clock [all_clocks]
report_checks -path_delay min_max -format end > /dev/null

proc align_registers_from { pins } {
  return [get_fanout -from $pins -flat -endpoints_only -only_cells]
}
proc align_registers_to { pins } {
  return [get_fanin -to $pins -flat -startpoints_only -only_cells]
}

# register clock pins by category: port (engine, crossbar, bank) and top (the top's own registers on
# clk), top_port (the top's registers on its own ports)
proc align_clock_pin { cell } {
  if { [string match ICG* [get_property $cell ref_name]] } {
    return ""
  }
  set pin [get_pins -quiet [get_full_name $cell]/CLK]
  if { $pin eq "" } {
    return ""
  }
  set clocks [get_property $pin clocks]
  if { [llength $clocks] == 0 || [get_property [lindex $clocks 0] full_name] ne "clk" } {
    return ""
  }
  return $pin
}

set ::align_category [dict create]
proc align_add { category cells } {
  foreach cell $cells {
    set pin [align_clock_pin $cell]
    if { $pin eq "" } {
      continue
    }
    dict set ::align_category [get_full_name $pin] $category 1
  }
}

set engine $env(ALIGN_ENGINE)
set requests [get_pins $engine/b*_req_*]
set responses [get_pins $engine/b*_rsp_*]
align_add engine [align_registers_to $requests]
align_add engine [align_registers_from $responses]
align_add crossbar [align_registers_from $requests]
align_add crossbar [align_registers_to $responses]
foreach bank $env(ALIGN_BANKS) {
  align_add bank [align_registers_from [get_pins $bank/req_*]]
  align_add bank [align_registers_to [get_pins $bank/rsp_*]]
}
foreach pin [all_registers -clock_pins] {
  set cell [get_cells -of_objects $pin]
  if { [string first / [get_full_name $cell]] >= 0 } {
    continue
  }
  align_add top [list $cell]
}
set top_ports {}
foreach cell [concat [align_registers_from [all_inputs -no_clocks]] [align_registers_to [all_outputs]]] {
  if { [string first / [get_full_name $cell]] < 0 } {
    lappend top_ports $cell
  }
}
align_add top_port $top_ports

# the driver of a pin's net, crossing a partition's clock pin to the top's net
proc align_driver { pin } {
  set net [get_nets -of_objects $pin]
  set driver [get_pins -quiet -of_objects $net -filter "direction==output"]
  if { [llength $driver] == 0 } {
    # a partition's clock pin: the top's net of the same port
    set name [get_full_name $pin]
    if { ![regexp {^([^/]+)/} $name -> instance] } {
      return ""
    }
    set outer [get_nets -quiet -of_objects [get_pins -quiet $instance/clk]]
    if { $outer eq "" } {
      return ""
    }
    set driver [get_pins -quiet -of_objects $outer -filter "direction==output"]
    if { [llength $driver] == 0 } {
      return ""
    }
  }
  return [lindex $driver 0]
}

proc align_clock_input { cell } {
  foreach pin [get_pins -of_objects $cell -filter "direction==input"] {
    if { [get_property $pin lib_pin_name] in {A CLK} } {
      return $pin
    }
  }
  return ""
}

# every register's leaf: the cell that drives its clock pin; the top's cells on each path up to the
# root are the knobs
set ::align_leaf [dict create]
set ::align_knobs [dict create]
set ::align_up [dict create]
proc align_walk { pin } {
  set current $pin
  for { set depth 0 } { $depth < 80 } { incr depth } {
    set driver [align_driver $current]
    if { $driver eq "" } {
      return
    }
    set cell [get_cells -of_objects $driver]
    set name [get_full_name $cell]
    if { [string first / $name] < 0 } {
      if { [dict exists $::align_knobs $name] } {
        return
      }
      dict set ::align_knobs $name [get_property $cell ref_name]
    }
    set current [align_clock_input $cell]
    if { $current eq "" } {
      return
    }
  }
}
dict for {name categories} $::align_category {
  set pin [get_pins $name]
  set driver [align_driver $pin]
  dict set ::align_leaf $name [get_full_name [get_cells -of_objects $driver]]
  align_walk $pin
}

# one representative clock pin a leaf, and one leaf of each partition
set ::align_representative [dict create]
set ::align_partition_leaf [dict create]
dict for {name leaf} $::align_leaf {
  if { ![dict exists $::align_representative $leaf] } {
    dict set ::align_representative $leaf [get_pins $name]
  }
  if { [regexp {^([^/]+)/} $name -> partition] && ![dict exists $::align_partition_leaf $partition] } {
    dict set ::align_partition_leaf $partition $leaf
  }
}

proc align_arrival { pin } {
  return [get_property $pin arrival_max_rise]
}

# REG lines: clock pin, leaf, arrival, categories
proc align_registers { } {
  dict for {name categories} $::align_category {
    puts [format "REG %s %s %.3f %s" $name [dict get $::align_leaf $name] \
      [align_arrival [get_pins $name]] [join [dict keys $categories] ,]]
  }
  puts "REGS_END"
}

# KNOB lines: cell, master, the flavours of the same size that the libraries have
proc align_alternatives { master } {
  if { ![regexp {^(.*_ASAP7_75t_)(R|L|SL)$} $master -> base flavour] } {
    return {}
  }
  set found {}
  foreach other {R L SL} {
    if { [get_lib_cells -quiet */$base$other] ne "" } {
      lappend found $base$other
    }
  }
  return $found
}
proc align_knob_list { } {
  dict for {name master} $::align_knobs {
    puts "KNOB $name [get_property [get_cells $name] ref_name] [join [align_alternatives $master] ,]"
  }
  puts "KNOBS_END"
}

# the arrival of every leaf at its representative register, and of every other clock pin that a
# timing path of align_paths starts or ends at
set ::align_tracked [dict create]
proc align_leaves { } {
  set out {}
  dict for {leaf pin} $::align_representative {
    lappend out [format "%s=%.3f" $leaf [align_arrival $pin]]
  }
  dict for {key pin} $::align_tracked {
    lappend out [format "%s=%.3f" $key [align_arrival $pin]]
  }
  return [join $out " "]
}

# The clock pin of the cell at one end of a path (a register's data output or input, a clock gate's
# enable, a memory's pin), as a key of align_leaves: a register's leaf, a
# partition's first leaf for any other register inside it (the top's cells move a partition's clock as
# a whole), a tracked pin of its own otherwise; PORT for the top's ports and NONE off clk.
proc align_path_key { name } {
  if { [string first / $name] < 0 } {
    return $::align_port_key
  }
  set instance [file dirname $name]
  set clock_pin [get_pins -quiet $instance/CLK]
  if { $clock_pin eq "" } {
    set clock_pin [get_pins -quiet $instance/clk]
  }
  if { $clock_pin eq "" } {
    return NONE
  }
  set clock_name [get_full_name $clock_pin]
  if { [dict exists $::align_leaf $clock_name] } {
    return [dict get $::align_leaf $clock_name]
  }
  set clocks [get_property $clock_pin clocks]
  if { [llength $clocks] == 0 || [get_property [lindex $clocks 0] full_name] ne "clk" } {
    return NONE
  }
  if { [regexp {^([^/]+)/} $clock_name -> partition] && [dict exists $::align_partition_leaf $partition] } {
    return [dict get $::align_partition_leaf $partition]
  }
  set key "pin:$clock_name"
  dict set ::align_tracked $key $clock_pin
  return $key
}

# The top's ports count from one register at the mean clock arrival (at_mean_arrival of the
# sign-off's SDC helpers). Sign-off times the top with the partitions as views, so it takes the
# register nearest the mean of the top's own registers; the flat design's mean would be another.
# align_reference names that register; a session started with it in ALIGN_REFERENCE reads the
# constraints with it, and its leaf stands for the ports in the paths.
set ::align_port_key PORT
proc align_reference { } {
  set total 0.0
  set count 0
  set arrivals {}
  dict for {name categories} $::align_category {
    if { [dict exists $categories top] } {
      set arrival [align_arrival [get_pins $name]]
      set total [expr {$total + $arrival}]
      incr count
      lappend arrivals [list $name $arrival]
    }
  }
  set mean [expr {$total / $count}]
  set best ""
  set distance 1e9
  foreach entry [lsort -index 0 $arrivals] {
    lassign $entry name arrival
    if { abs($arrival - $mean) < $distance } {
      set distance [expr {abs($arrival - $mean)}]
      set best $name
    }
  }
  puts "REFERENCE $best"
}
if { [info exists env(ALIGN_REFERENCE)] && $env(ALIGN_REFERENCE) ne "" } {
  set ::align_port_key [align_path_key $env(ALIGN_REFERENCE)]
}
puts "ALIGN_PORT_KEY $::align_port_key"

# PATH lines: kind, slack, launch key, capture key and whether a port ends the path, for every end
# point with a path under the slack
proc align_paths { kind slack_max } {
  # the path objects do not outlive another timing query, so their ends are read first
  set ends {}
  foreach path [find_timing_paths -path_delay $kind -group_path_count 400000 -endpoint_path_count 6 \
                  -unique_paths_to_endpoint \
                  -slack_max $slack_max] {
    lappend ends [list [get_property $path slack] [get_full_name [get_property $path startpoint]] \
                    [get_full_name [get_property $path endpoint]]]
  }
  set count 0
  foreach end $ends {
    lassign $end slack start finish
    set launch [align_path_key $start]
    set capture [align_path_key $finish]
    if { $launch eq $capture } {
      continue
    }
    # 1 for a path from or to a port of the top
    set port [expr { [string first / $start] < 0 || [string first / $finish] < 0 }]
    puts "PATH $kind $slack $launch $capture $port"
    incr count
  }
  puts "PATHS $kind $count"
}

proc align_swap { name master } {
  replace_cell [get_cells $name] [lindex [get_lib_cells */$master] 0]
}

# each knob's other flavours, one at a time
proc align_sensitivity { } {
  puts "BASE [align_leaves]"
  dict for {name master0} $::align_knobs {
    set master [get_property [get_cells $name] ref_name]
    foreach other [align_alternatives $master] {
      if { $other eq $master } {
        continue
      }
      align_swap $name $other
      puts "TRIAL $name $other [align_leaves]"
      align_swap $name $master
    }
  }
  puts "SENSITIVITY_END"
}

# worst setup and hold slack, and the end points of the worst hold and setup paths
proc align_worst { kind } {
  set slack INF
  foreach path [find_timing_paths -path_delay $kind -group_path_count 1] {
    set value [get_property $path slack]
    if { $slack eq "INF" || $value < $slack } {
      set slack $value
    }
  }
  return $slack
}
proc align_timing { } {
  puts "TIMING [align_worst max] [align_worst min]"
}

# the worst paths of a kind, their ends and slack
proc align_worst_paths { kind count } {
  set ends {}
  foreach path [find_timing_paths -path_delay $kind -group_path_count $count -endpoint_path_count 1] {
    lappend ends [list [get_property $path slack] [get_full_name [get_property $path startpoint]] \
                    [get_full_name [get_property $path endpoint]]]
  }
  foreach end [lsort -real -index 0 $ends] {
    lassign $end slack start finish
    puts [format "WORST %s %.1f %s (%s) -> %s (%s)" $kind $slack $start [align_path_key $start] $finish \
            [align_path_key $finish]]
  }
}

puts "ALIGN_READY"
