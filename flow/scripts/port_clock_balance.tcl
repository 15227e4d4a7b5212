# Port registers: every branch of the tree that clocks only port registers is brought to their
# mean clock arrival, measured with the placement estimates. The tree builder balances each
# clock gate's subtree against the rest from its own delay model, which leaves whole branches of
# port registers 20 ps early or late (the bank's trie responses early, its trie request address
# late), while the levels above share one window for all of them (5% of the period or 30 ps).
# An early branch gets a delay buffer at its root; a late one loses a buffer of the chain that
# the tree builder put above it. A branch shared with other registers is left as it is.
# FIB_PORT_CLOCK_PORTS names the ports whose registers are balanced, FIB_PORT_CLOCK_ROOT the
# clock port, FIB_PORT_CLOCK_TOLERANCE (ps, 4 by default) the offset that is left alone.

set port_patterns $::env(FIB_PORT_CLOCK_PORTS)
set port_tolerance [expr {[info exists ::env(FIB_PORT_CLOCK_TOLERANCE)] ? $::env(FIB_PORT_CLOCK_TOLERANCE) : 4.0}]
set port_delay_cells {BUFx2_ASAP7_75t_R BUFx2_ASAP7_75t_L BUFx4_ASAP7_75t_R BUFx4f_ASAP7_75t_L BUFx12f_ASAP7_75t_L}

# Port registers; "all" takes every register, for a level whose port registers share their
# leaves with the rest, so that only the whole tree can move them.
proc port_clock_registers {patterns} {
  set inputs {}
  set outputs {}
  set cells {}
  if {$patterns eq "all"} {
    set cells [all_registers -cells]
  } else {
    foreach port [get_ports $patterns] {
      if {[get_property $port direction] eq "input"} {
        lappend inputs $port
      } else {
        lappend outputs $port
      }
    }
  }
  if {[llength $inputs]} {
    set cells [concat $cells [get_fanout -from $inputs -flat -endpoints_only -only_cells]]
  }
  if {[llength $outputs]} {
    set cells [concat $cells [get_fanin -to $outputs -flat -startpoints_only -only_cells]]
  }
  set registers [dict create]
  foreach cell $cells {
    set ref [get_property $cell ref_name]
    if {[string match ICG* $ref] || [llength [get_pins -quiet -of_objects $cell -filter "name == CLK"]] == 0} continue
    dict set registers [[sta::sta_to_db_inst $cell] getName] 1
  }
  return $registers
}

# clock cells pass the clock on; a tree builder's dummy load (an inverter with its output open)
# is neither a clock cell nor a sink
proc port_clock_is_tree_cell {inst} {
  return [regexp {^(BUF|INV|ICG)} [[$inst getMaster] getName]]
}

proc port_clock_output {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc port_clock_is_dummy {inst} {
  set output [port_clock_output $inst]
  return [expr {[[$inst getMaster] isBlock] == 0 && $output ne "" && [$output getNet] eq "NULL"}]
}

proc port_clock_input {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] in {A CLK}} {
      return $iterm
    }
  }
  return ""
}

# Every tree cell below the clock port whose sinks are all port registers, with those registers:
# the branches that can move on their own.
proc port_clock_branches {registers} {
  set block [ord::get_db_block]
  set root_net [[$block findBTerm $::env(FIB_PORT_CLOCK_ROOT)] getNet]
  set parent_of [dict create]
  set order {}
  set below [dict create]
  set other [dict create]
  set pending [list [list $root_net ""]]
  while {[llength $pending]} {
    lassign [lindex $pending 0] net parent
    set pending [lrange $pending 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set name [$inst getName]
      if {[port_clock_is_dummy $inst]} continue
      if {[port_clock_is_tree_cell $inst] && [[$iterm getMTerm] getName] in {A CLK}} {
        dict set parent_of $name $parent
        dict set below $name {}
        dict set other $name 0
        lappend order $name
        lappend pending [list [[port_clock_output $inst] getNet] $name]
      } elseif {$parent ne ""} {
        if {[dict exists $registers $name]} {
          dict lappend below $parent $name
        } else {
          dict incr other $parent
        }
      }
    }
  }
  foreach name [lreverse $order] {
    set parent [dict get $parent_of $name]
    if {$parent ne ""} {
      dict set below $parent [concat [dict get $below $parent] [dict get $below $name]]
      dict incr other $parent [dict get $other $name]
    }
  }
  set branches [dict create]
  foreach name $order {
    if {[dict get $other $name] == 0 && [llength [dict get $below $name]]} {
      dict set branches $name [dict get $below $name]
    }
  }
  return $branches
}

proc port_clock_arrival {register} {
  return [get_property [get_pins -of_objects [get_cells $register] -filter "name == CLK"] arrival_max_rise]
}

proc port_clock_mean {names} {
  set total 0.0
  foreach name $names {
    set total [expr {$total + [port_clock_arrival $name]}]
  }
  return [expr {$total / [llength $names]}]
}

proc port_clock_report {label registers} {
  set values [lmap name [dict keys $registers] {port_clock_arrival $name}]
  set low [tcl::mathfunc::min {*}$values]
  set high [tcl::mathfunc::max {*}$values]
  puts [format "cts: port registers %s: %d, clock arrival %.1f to %.1f ps, mean %.1f ps, spread %.1f ps" \
    $label [llength $values] $low $high [port_clock_mean [dict keys $registers]] [expr {$high - $low}]]
}

# Delay buffers of a branch's own chain, from its root down to the first fork or clock gate:
# the tree builder's (delaybuf_*) and this script's. Wire buffers stay.
proc port_clock_chain {branch} {
  set block [ord::get_db_block]
  set chain {}
  set name $branch
  while {1} {
    set inst [$block findInst $name]
    if {![string match BUF* [[$inst getMaster] getName]]} break
    set loads {}
    foreach iterm [[[port_clock_output $inst] getNet] getITerms] {
      if {[$iterm isInputSignal] && ![port_clock_is_dummy [$iterm getInst]]} {
        lappend loads [$iterm getInst]
      }
    }
    if {[regexp {^(delaybuf_|port_clock_delay_)} $name]} {
      lappend chain $name
    }
    if {[llength $loads] != 1 || ![port_clock_is_tree_cell [lindex $loads 0]]} break
    set name [[lindex $loads 0] getName]
  }
  return $chain
}

proc port_clock_sta_pin {iterm} {
  return [get_pins -of_objects [get_cells [[$iterm getInst] getName]] -filter "name == [[$iterm getMTerm] getName]"]
}

# a delay buffer of the given cell at the branch root's clock input
proc port_clock_delay {branch cell step} {
  set block [ord::get_db_block]
  set inst [$block findInst $branch]
  set input [port_clock_input $inst]
  lassign [lrange [$input getAvgXY] 1 2] x y
  set pin [port_clock_sta_pin $input]
  set dbu [$block getDbUnitsPerMicron]
  insert_buffer -buffer_cell [lindex [get_lib_cells */$cell] 0] -net [get_nets -of_objects $pin] -load_pins $pin \
    -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
    -buffer_name port_clock_delay_$step -net_name port_clock_delay_$step
  estimate_parasitics -placement
  return [[sta::sta_to_db_inst [get_cells -of_objects [lindex [sta::net_driver_pins [get_nets -of_objects $pin]] 0]]] getName]
}

# The branch root's threshold flavour, a slower one for an early branch and a faster one for a
# late branch, where a whole buffer is too much: the flavour that lands closest to the mean, if
# any does better than the one in place.
proc port_clock_offset {names registers} {
  return [expr {[port_clock_mean $names] - [port_clock_mean [dict keys $registers]]}]
}

proc port_clock_swap {branch names registers} {
  set cell [get_cells [[[ord::get_db_block] findInst $branch] getName]]
  set from [get_property $cell ref_name]
  if {![regexp {^(.*_ASAP7_75t_)(L|R|SL)$} $from -> base flavour]} {
    return ""
  }
  set best $from
  set best_offset [port_clock_offset $names $registers]
  foreach other {R L SL} {
    if {$other eq $flavour} continue
    set lib_cell [lindex [get_lib_cells -quiet */$base$other] 0]
    if {$lib_cell eq ""} continue
    replace_cell $cell $lib_cell
    estimate_parasitics -placement
    set offset [port_clock_offset $names $registers]
    if {abs($offset) < abs($best_offset) - 0.5} {
      set best $base$other
      set best_offset $offset
    }
  }
  replace_cell $cell [lindex [get_lib_cells */$best] 0]
  estimate_parasitics -placement
  if {$best eq $from} {
    return ""
  }
  return [list $from $best $best_offset]
}

set port_registers [port_clock_registers $port_patterns]
if {[dict size $port_registers] == 0} {
  error "cts: no port registers found on $port_patterns"
}
port_clock_report "before balance" $port_registers

set port_step 0
set port_done [dict create]
for {set round 0} {$round < 24} {incr round} {
  set branches [port_clock_branches $port_registers]
  set target [port_clock_mean [dict keys $port_registers]]

  # The branch farthest from the mean; of those at least half as far on the same side, the one
  # with the most registers, so that a whole subtree moves at its root.
  set offsets [dict create]
  set farthest 0.0
  dict for {branch names} $branches {
    if {[dict exists $port_done $branch]} continue
    set offset [expr {[port_clock_mean $names] - $target}]
    dict set offsets $branch $offset
    if {abs($offset) > abs($farthest)} {
      set farthest $offset
    }
  }
  set worst ""
  set worst_offset 0.0
  if {abs($farthest) > $port_tolerance} {
    dict for {branch offset} $offsets {
      if {$offset * $farthest <= 0 || abs($offset) < max($port_tolerance, 0.5 * abs($farthest))} continue
      if {$worst eq "" || [llength [dict get $branches $branch]] > [llength [dict get $branches $worst]]} {
        set worst $branch
        set worst_offset $offset
      }
    }
  }
  if {$worst eq ""} break
  set names [dict get $branches $worst]
  puts [format "cts: port branch %s (%d registers) %+.1f ps from the port mean %.1f ps" \
    $worst [llength $names] $worst_offset $target]

  if {$worst_offset < 0} {
    # early: the delay cell that lands closest to the mean
    set best ""
    set best_offset $worst_offset
    foreach cell $port_delay_cells {
      set buffer [port_clock_delay $worst $cell $port_step]
      set offset [port_clock_offset $names $port_registers]
      remove_buffers [get_cells $buffer]
      estimate_parasitics -placement
      if {abs($offset) < abs($best_offset)} {
        set best $cell
        set best_offset $offset
      }
    }
    if {$best eq ""} {
      set swap [port_clock_swap $worst $names $port_registers]
      if {$swap ne ""} {
        puts [format "cts: port branch %s from %s to %s, now %+.1f ps" $worst {*}$swap]
      }
      dict set port_done $worst 1
      continue
    }
    set buffer [port_clock_delay $worst $best $port_step]
    incr port_step
    puts [format "cts: port branch %s delayed by %s (%s), now %+.1f ps" $worst $buffer $best $best_offset]
  } else {
    # late: a delay buffer of the branch's own chain goes, if that brings it closer
    set chain [port_clock_chain $worst]
    set stage 0.0
    if {[llength $chain]} {
      set victim [lindex $chain 0]
      set stage [expr {[get_property [get_pins $victim/Y] arrival_max_rise] - [get_property [get_pins $victim/A] arrival_max_rise]}]
    }
    if {[llength $chain] == 0 || abs($worst_offset - $stage) >= abs($worst_offset)} {
      set swap [port_clock_swap $worst $names $port_registers]
      if {$swap ne ""} {
        puts [format "cts: port branch %s from %s to %s, now %+.1f ps" $worst {*}$swap]
      }
      dict set port_done $worst 1
      continue
    }
    remove_buffers [get_cells $victim]
    estimate_parasitics -placement
    puts [format "cts: port branch %s lost %s (%.1f ps), now %+.1f ps" $worst $victim $stage \
      [port_clock_offset $names $port_registers]]
  }
}
port_clock_report "after balance" $port_registers
