# Macro clock pins after the tree: each pin that cts_pre.tcl held off the tree
# (::macro_clock_pins) goes onto the register tree near it. Sourced by every
# level's POST_CTS_TCL.

# leaf nets below a clock net, through the tree's buffers
proc clock_leaf_nets {net} {
  set leaves {}
  set pending [list $net]
  while {[llength $pending]} {
    set current [lindex $pending 0]
    set pending [lrange $pending 1 end]
    set has_sink 0
    foreach iterm [$current getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {[string match BUF* [[$inst getMaster] getName]]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend pending [$output getNet]
          }
        }
      } else {
        set has_sink 1
      }
    }
    if {$has_sink} {
      lappend leaves $current
    }
  }
  return $leaves
}

proc net_driver_xy {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [lrange [$iterm getAvgXY] 1 2]
    }
  }
  foreach bterm [$net getBTerms] {
    set box [$bterm getBBox]
    return [list [$box xMin] [$box yMin]]
  }
  return {}
}

# Each macro clock pin gets a buffer of its own beside the driver of the nearest
# register leaf, fed from that driver's input: the pin then sits at the leaf's
# level of the tree without loading the leaf, whose registers keep their slew.
set block [ord::get_db_block]
set macro_clock_master [[ord::get_db] findMaster BUFx8_ASAP7_75t_L]
if {$macro_clock_master eq "NULL"} {
  error "cts: no BUFx8_ASAP7_75t_L for the macro clock pins"
}

proc net_driver_iterm {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

# register leaves of each clock net, taken before any macro buffer joins the tree
set register_leaves [dict create]
foreach entry $::macro_clock_pins {
  set net_name [lindex $entry 2]
  if {![dict exists $register_leaves $net_name]} {
    dict set register_leaves $net_name [clock_leaf_nets [$block findNet $net_name]]
  }
}

foreach entry $::macro_clock_pins {
  lassign $entry inst_name pin_name net_name
  set inst [$block findInst $inst_name]
  set iterm [$inst findITerm $pin_name]
  lassign [lrange [$iterm getAvgXY] 1 2] pin_x pin_y

  set best ""
  set best_distance 0
  foreach leaf [dict get $register_leaves $net_name] {
    set xy [net_driver_xy $leaf]
    if {![llength $xy]} continue
    set distance [expr {abs([lindex $xy 0] - $pin_x) + abs([lindex $xy 1] - $pin_y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $leaf
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    error "cts: no register leaf for $inst_name/$pin_name below $net_name"
  }

  set leaf_driver [net_driver_iterm $best]
  if {$leaf_driver eq "" || ![string match BUF* [[[$leaf_driver getInst] getMaster] getName]]} {
    error "cts: leaf [$best getName] for $inst_name/$pin_name has no tree buffer as its driver"
  }
  set driver_inst [$leaf_driver getInst]
  set driver_input ""
  foreach driver_iterm [$driver_inst getITerms] {
    if {[$driver_iterm isInputSignal]} {
      set driver_input [$driver_iterm getNet]
    }
  }

  set buffer_name "macro_clkbuf_${inst_name}_${pin_name}"
  regsub -all {[^A-Za-z0-9_]} $buffer_name _ buffer_name
  set buffer [odb::dbInst_create $block $macro_clock_master $buffer_name]
  set buffer_net [odb::dbNet_create $block "${buffer_name}_net"]
  $buffer_net setSigType CLOCK
  lassign [$driver_inst getLocation] driver_x driver_y
  $buffer setLocation $driver_x $driver_y
  $buffer setPlacementStatus PLACED
  foreach buffer_iterm [$buffer getITerms] {
    if {[$buffer_iterm isInputSignal]} {
      $buffer_iterm connect $driver_input
    } elseif {[$buffer_iterm isOutputSignal]} {
      $buffer_iterm connect $buffer_net
    }
  }
  $iterm connect $buffer_net
  puts [format "cts: %s/%s on %s beside the driver of %s, %.1f um away" $inst_name $pin_name \
    $buffer_name [$best getName] [expr {$best_distance / double([$block getDbUnitsPerMicron])}]]
}
global_connect
detailed_placement

