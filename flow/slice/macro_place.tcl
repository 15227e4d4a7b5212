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
