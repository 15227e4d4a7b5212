# Registers on port paths must sit within 5% of the period of their mean clock
# arrival. A register later than that moves from its leaf net to the net ahead
# of the leaf's buffer, which takes one buffer delay off its arrival.

set period [get_property [lindex [all_clocks] 0] period]
set window [expr {0.05 * $period * 0.85}]

proc port_registers {} {
  set names [dict create]
  set inputs [find_timing_paths -from [all_inputs -no_clocks] -path_delay max \
    -group_path_count 100000 -endpoint_path_count 1]
  foreach path_end $inputs {
    set pin [get_property $path_end endpoint]
    dict set names [get_full_name [get_cells -of_objects $pin]] 1
  }
  set outputs [find_timing_paths -to [all_outputs] -path_delay max \
    -group_path_count 100000 -endpoint_path_count 16 -unique_paths_to_endpoint]
  foreach path_end $outputs {
    set pin [get_property $path_end startpoint]
    if {[string first / [get_full_name $pin]] >= 0} {
      dict set names [get_full_name [get_cells -of_objects $pin]] 1
    }
  }
  return [dict keys $names]
}

proc clock_arrival {inst_name} {
  set pin [get_pins -quiet $inst_name/CLK]
  if {$pin eq ""} {
    return ""
  }
  return [get_property $pin arrival_max_rise]
}

set arrivals [dict create]
foreach name [port_registers] {
  set arrival [clock_arrival $name]
  if {$arrival ne "" && $arrival ne "INF"} {
    dict set arrivals $name $arrival
  }
}
if {![dict size $arrivals]} {
  error "eco: no port registers found"
}
set total 0.0
dict for {name arrival} $arrivals {
  set total [expr {$total + $arrival}]
}
set mean [expr {$total / [dict size $arrivals]}]
puts [format "eco: %d port registers, mean clock arrival %.1f, window %.1f" [dict size $arrivals] $mean $window]

set moved 0
set early 0
dict for {name arrival} $arrivals {
  if {$arrival < $mean - $window} {
    incr early
    puts [format "eco: %s early at %.1f" $name $arrival]
    continue
  }
  if {$arrival <= $mean + $window} continue
  set inst [$block findInst $name]
  set clock_iterm [$inst findITerm CLK]
  set leaf [$clock_iterm getNet]
  set driver [$leaf getFirstOutput]
  if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
    puts [format "eco: %s late at %.1f, its leaf has no buffer to bypass" $name $arrival]
    continue
  }
  set parent [[[$driver getInst] findITerm A] getNet]
  $clock_iterm disconnect
  $clock_iterm connect $parent
  dict set ::eco_touched [$leaf getName] $leaf
  dict set ::eco_touched [$parent getName] $parent
  incr moved
  puts [format "eco: %s late at %.1f, moved from %s to %s" $name $arrival [$leaf getName] [$parent getName]]
}
puts "eco: $moved late port registers moved up the tree, $early early ones left"
