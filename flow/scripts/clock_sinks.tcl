# After the tree: every register and clock-gate clock pin that cts_pre.tcl recorded
# must still be connected. The tree builder splits a net that feeds clock gates and
# registers into a gate tree and a register tree; on the engine's lane clock it left
# one of 100 clock gates with its CLK pin unconnected (seen on its placed database,
# 2026-12-24). A clock gate left so goes onto the net of the nearest clock gate that
# came from the same net, which the builder balanced; a register goes onto the nearest
# register leaf of its net. A pin that has neither fails the stage.

set block [ord::get_db_block]

proc clock_sink_xy {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc is_clock_gate {inst} {
  return [string match ICG* [[$inst getMaster] getName]]
}

set reconnected 0
foreach entry $::clock_sink_pins {
  lassign $entry inst_name net_name
  set inst [$block findInst $inst_name]
  if {$inst eq "NULL"} {
    error "cts: recorded clock sink $inst_name is gone after the tree"
  }
  set iterm [$inst findITerm CLK]
  if {[$iterm getNet] ne "NULL"} continue

  lassign [clock_sink_xy $inst] x y
  set best ""
  set best_distance 0
  foreach other $::clock_sink_pins {
    lassign $other other_name other_net
    if {$other_net ne $net_name || $other_name eq $inst_name} continue
    set other_inst [$block findInst $other_name]
    if {$other_inst eq "NULL" || [is_clock_gate $other_inst] != [is_clock_gate $inst]} continue
    set other_net_now [[$other_inst findITerm CLK] getNet]
    if {$other_net_now eq "NULL"} continue
    lassign [clock_sink_xy $other_inst] other_x other_y
    set distance [expr {abs($other_x - $x) + abs($other_y - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $other_net_now
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    error "cts: $inst_name/CLK left unconnected by the tree, and no sink of the same kind on $net_name to join"
  }
  $iterm connect $best
  incr reconnected
  puts [format "cts: %s/CLK left unconnected by the tree; joined %s, %.1f um from its sink" \
    $inst_name [$best getName] [expr {$best_distance / double([$block getDbUnitsPerMicron])}]]
}

set unconnected 0
foreach entry $::clock_sink_pins {
  set inst [$block findInst [lindex $entry 0]]
  if {[[$inst findITerm CLK] getNet] eq "NULL"} {
    incr unconnected
  }
}
if {$unconnected} {
  error "cts: $unconnected clock pins unconnected after the tree"
}
puts "cts: [llength $::clock_sink_pins] clock pins connected after the tree, $reconnected of them joined here"
