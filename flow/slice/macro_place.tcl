# Partition and table placement by query of masters, at the positions that the outline gives
source $::env(SLICE_FLOW_DIR)/outline.tcl

set block [ord::get_db_block]

set plan [flow_plan]

proc insts_of { block master } {
  set found {}
  foreach inst [$block getInsts] {
    if { [[$inst getMaster] getName] == $master } {
      lappend found $inst
    }
  }
  return $found
}

# The instance name carries the role (u_bank2, u_nexthop1, u_mcast); the master carries the kind.
proc role_of { inst pattern } {
  if { ![regexp $pattern [$inst getName] -> role] } {
    error "[$inst getName] does not match $pattern"
  }
  return $role
}

proc place_from_plan { plan inst key } {
  lassign [dict get $plan $key] x y orientation
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
  $inst setPlacementStatus FIRM
  puts "placed [$inst getName] as $key at $x $y $orientation"
}

set expected [dict create fib_bank 4 fib_engine 1 fakeram7_2048x39 1 fakeram_256x64 5]
dict for {master count} $expected {
  set found [llength [insts_of $block $master]]
  if { $found != $count } {
    error "expected $count instances of $master, found $found"
  }
}

# partitions
foreach inst [insts_of $block fib_bank] {
  place_from_plan $plan $inst bank[role_of $inst {u_bank([0-3])}]
}
place_from_plan $plan [insts_of $block fib_engine] engine

# top tables
place_from_plan $plan [insts_of $block fakeram7_2048x39] prefix
foreach inst [insts_of $block fakeram_256x64] {
  if { [string match *u_mcast* [$inst getName]] } {
    place_from_plan $plan $inst mcast
  } else {
    place_from_plan $plan $inst nexthop[role_of $inst {u_nexthop([0-3])}]
  }
}

# Every partition pin must sit on the top's routing tracks, or the router finds no access to it.
proc on_track { block layer_name coordinate vertical } {
  set grid [$block findTrackGrid [[[ord::get_db] getTech] findLayer $layer_name]]
  if { $vertical } {
    lassign [$grid getGridPatternX 0] origin count step
  } else {
    lassign [$grid getGridPatternY 0] origin count step
  }
  return [expr { ($coordinate - $origin) % $step == 0 }]
}

set off_track 0
foreach inst [concat [insts_of $block fib_bank] [insts_of $block fib_engine]] {
  set missed 0
  foreach iterm [$inst getITerms] {
    set mterm [$iterm getMTerm]
    if { [$mterm getSigType] != "SIGNAL" } {
      continue
    }
    lassign [$iterm getAvgXY] found x y
    set layer [[[lindex [[lindex [$mterm getMPins] 0] getGeometry] 0] getTechLayer] getName]
    set vertical [expr { [[[[ord::get_db] getTech] findLayer $layer] getDirection] == "VERTICAL" }]
    if { ![on_track $block $layer [expr { $vertical ? $x : $y }] $vertical] } {
      incr missed
    }
  }
  if { $missed } {
    puts "[$inst getName] ([$inst getOrient]): $missed pins off the top's tracks"
    incr off_track $missed
  }
}
if { $off_track } {
  error "$off_track partition pins off the top's tracks"
}

# Tag FIFO beside the result stage. Its read multiplexer feeds the result registers in the same
# cycle, and with the FIFO spread along the band the multiplexer stood 170 um west of them (setup
# -344 ps at global route). The FIFO is held in a box at the engine's result edge, as high as the
# engine and sized for the FIFO at fifo_density, so that the long hop is the write side's, from the
# ingress's registers into the entries. The box holds the FIFO's flops and every cell whose inputs
# all come from the box (pointer decoding and the read multiplexer): with the flops alone at 0.6,
# the multiplexer's inputs crowded the box's edges (239 global-route overflows there), and with them
# at 0.45 its middle (115): the multiplexer trees need wiring room more than cell room. The box is
# exclusive, so the placer keeps other cells out of it, which the detailed placer requires of any
# region.
set fifo_density 0.28
set dbu [$block getDbUnitsPerMicron]
set engine_box [[$block findInst u_engine] getBBox]

proc driver_inst { net } {
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      return [$iterm getInst]
    }
  }
  return "NULL"
}

set fifo_members [dict create]
foreach inst [$block getInsts] {
  if { [string match "u_tag_fifo.*" [$inst getName]] } {
    dict set fifo_members [$inst getName] 1
  }
}
if { [dict size $fifo_members] == 0 } {
  error "no cell of u_tag_fifo found for its region"
}
set fifo_flops [dict size $fifo_members]
set grown 1
while { $grown } {
  set grown 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    set master [$inst getMaster]
    if { [dict exists $fifo_members $name] || [$master isBlock] || [$master isSequential] } {
      continue
    }
    set inputs 0
    set inside 1
    foreach iterm [$inst getITerms] {
      if { ![$iterm isInputSignal] } {
        continue
      }
      set net [$iterm getNet]
      if { $net eq "NULL" } {
        continue
      }
      set driver [driver_inst $net]
      if { $driver eq "NULL" || ![dict exists $fifo_members [$driver getName]] } {
        set inside 0
        break
      }
      incr inputs
    }
    if { $inside && $inputs > 0 } {
      dict set fifo_members $name 1
      set grown 1
    }
  }
}

set fifo_area 0.0
foreach name [dict keys $fifo_members] {
  set master [[$block findInst $name] getMaster]
  set fifo_area [expr { $fifo_area + [$master getWidth] * double([$master getHeight]) / ($dbu * $dbu) }]
}
set fifo_height [expr { ([$engine_box yMax] - [$engine_box yMin]) / double($dbu) }]
set fifo_width [expr { ceil($fifo_area / $fifo_density / $fifo_height) }]
# A strip of fifo_gap between the engine and the box takes the buffers of the engine's result pins:
# with 2 um, three that the placement's repair put over the engine's east edge found no legal place.
set fifo_gap 6.0
set fifo_x [expr { [$engine_box xMax] + round($fifo_gap * $dbu) }]
set fifo_region [odb::dbRegion_create $block tag_fifo]
$fifo_region setRegionType EXCLUSIVE
odb::dbBox_create $fifo_region $fifo_x [$engine_box yMin] [expr { $fifo_x + round($fifo_width * $dbu) }] \
  [$engine_box yMax]
set fifo_group [odb::dbGroup_create $fifo_region tag_fifo]
foreach name [dict keys $fifo_members] {
  $fifo_group addInst [$block findInst $name]
}
puts [format "tag FIFO: %d flops and %d cells of their logic, %.0f um2, in a box of %.1f x %.1f um" \
  $fifo_flops [expr { [dict size $fifo_members] - $fifo_flops }] $fifo_area $fifo_width $fifo_height]
