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

# Points of a chain from the driver at (x0, y0) to the point (x1, y1) beside a
# pin: count + 1 buffers, the first at the driver, the last at (x1, y1), the
# others at equal steps along an L-shaped path. The horizontal-first path is
# taken unless a point falls on a block or SRAM; then the vertical-first one; an
# empty list if both do.
proc macro_clock_chain_points {x0 y0 x1 y1 count} {
  set block [ord::get_db_block]
  set length [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
  foreach first {x y} {
    set points {}
    for {set k 0} {$k <= $count} {incr k} {
      set walk [expr {$length * $k / $count}]
      if {$first eq "x"} {
        set leg [expr {abs($x1 - $x0)}]
        if {$walk <= $leg} {
          set point [list [expr {$x0 + ($x1 >= $x0 ? $walk : -$walk)}] $y0]
        } else {
          set rest [expr {$walk - $leg}]
          set point [list $x1 [expr {$y0 + ($y1 >= $y0 ? $rest : -$rest)}]]
        }
      } else {
        set leg [expr {abs($y1 - $y0)}]
        if {$walk <= $leg} {
          set point [list $x0 [expr {$y0 + ($y1 >= $y0 ? $walk : -$walk)}]]
        } else {
          set rest [expr {$walk - $leg}]
          set point [list [expr {$x0 + ($x1 >= $x0 ? $rest : -$rest)}] $y1]
        }
      }
      lappend points [lmap v $point {expr {int($v)}}]
    }
    set clear 1
    foreach point [lrange $points 1 end] {
      lassign $point px py
      foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        set box [$inst getBBox]
        if {$px >= [$box xMin] && $px <= [$box xMax] && $py >= [$box yMin] && $py <= [$box yMax]} {
          set clear 0
        }
      }
    }
    if {$clear} {
      return $points
    }
  }
  return {}
}

# A point 2 um outside the macro's edge nearest to its pin, where the last
# buffer of a chain stands.
proc macro_pin_escape {inst pin_x pin_y} {
  set box [$inst getBBox]
  set offset [expr {2 * [[ord::get_db_block] getDbUnitsPerMicron]}]
  set edges [list \
    [list [expr {abs($pin_x - [$box xMax])}] [expr {[$box xMax] + $offset}] $pin_y] \
    [list [expr {abs($pin_x - [$box xMin])}] [expr {[$box xMin] - $offset}] $pin_y] \
    [list [expr {abs($pin_y - [$box yMax])}] $pin_x [expr {[$box yMax] + $offset}]] \
    [list [expr {abs($pin_y - [$box yMin])}] $pin_x [expr {[$box yMin] - $offset}]]]
  return [lrange [lindex [lsort -real -index 0 $edges] 0] 1 2]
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

  # Past FIB_MACRO_CLOCK_SPAN um (120 by default; the bank's longest, 100.8 um,
  # met its clock-pin slew) the pin gets a chain of buffers: the first beside
  # the leaf's driver, the last 2 um outside the macro's edge at the pin, the
  # others spread evenly between along an L-shaped path, horizontal or
  # vertical first, whichever keeps every buffer off the blocks and SRAMs. With
  # one buffer, the top's prefix table, 174 um from its nearest leaf, read 547 ps
  # of slew and 241 ps of wire delay at its clock pin (25 fF) at global routing;
  # with two, the second 87 um away, still 200 ps and 88 ps.
  lassign [$driver_inst getLocation] driver_x driver_y
  set units [$block getDbUnitsPerMicron]
  set span [expr {([info exists ::env(FIB_MACRO_CLOCK_SPAN)] ? $::env(FIB_MACRO_CLOCK_SPAN) : 120.0) * $units}]
  lassign [macro_pin_escape $inst $pin_x $pin_y] escape_x escape_y
  set path_length [expr {abs($escape_x - $driver_x) + abs($escape_y - $driver_y)}]
  if {$path_length <= $span} {
    set points [list [list $driver_x $driver_y]]
  } else {
    set steps [expr {int(ceil($path_length / double($span)))}]
    set points [macro_clock_chain_points $driver_x $driver_y $escape_x $escape_y $steps]
    if {![llength $points]} {
      error "cts: no path for the clock chain of $inst_name/$pin_name clear of blocks"
    }
  }
  set stages [llength $points]

  set buffer_name "macro_clkbuf_${inst_name}_${pin_name}"
  regsub -all {[^A-Za-z0-9_]} $buffer_name _ buffer_name
  set feed $driver_input
  set stage 0
  foreach point $points {
    set name [expr {$stage == 0 ? $buffer_name : "${buffer_name}_$stage"}]
    set buffer [odb::dbInst_create $block $macro_clock_master $name]
    set buffer_net [odb::dbNet_create $block "${name}_net"]
    $buffer_net setSigType CLOCK
    $buffer setLocation {*}$point
    $buffer setPlacementStatus PLACED
    foreach buffer_iterm [$buffer getITerms] {
      if {[$buffer_iterm isInputSignal]} {
        $buffer_iterm connect $feed
      } elseif {[$buffer_iterm isOutputSignal]} {
        $buffer_iterm connect $buffer_net
      }
    }
    set feed $buffer_net
    incr stage
  }
  $iterm connect $feed
  puts [format "cts: %s/%s on %s beside the driver of %s, %.1f um away, %d buffers" $inst_name $pin_name \
    $buffer_name [$best getName] [expr {$best_distance / double($units)}] $stages]
}
global_connect
detailed_placement

