# Clock leaf ECO on the routed ECO variant. The tree builder can leave a leaf buffer far from
# the registers it drives: in the bank built from scratch, clkbuf_3_3__f__15106_ stood at
# x = 128 um while 15 of its 16 registers lay at x = 173 to 189 um, and their clock pins read
# 96 ps of slew at TT against sign-off's 60 ps, with the buffer already SL. A leaf whose
# register clock pins read over FIB_ECO_CLOCK_SLEW_LIMIT (ps at the slow corner, as in eco.tcl)
# on the extracted wires of the variant's last finish (6_final.spef), and whose driver stands
# over FIB_ECO_LEAF_SPAN um (default 20) from the median point of its registers, moves to that
# point. A register that is then still over the span from it goes to the nearest other leaf of
# the same clock root, if one is nearer. Only the moved buffers are legalized, every other cell
# locked, and only the nets on them are routed again.

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_2_route.odb 5_1_grt.sdc

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set report_file $::env(REPORTS_DIR)/5_eco_clock_leaf.rpt
set rpt [open $report_file w]

set spef $::env(RESULTS_DIR)/6_final.spef
if {![file exists $spef]} {
  error "eco clock leaf: $spef is missing (the variant has no finish yet)"
}
foreach corner [sta::scenes] {
  read_spef -corner $corner $spef
}
set ::clock_tree_built 1
source $::env(FIB_SDC_FILE)
set_propagated_clock [all_clocks]

set slew_limit [expr {[info exists ::env(FIB_ECO_CLOCK_SLEW_LIMIT)] ? $::env(FIB_ECO_CLOCK_SLEW_LIMIT) : 64.0}]
set span [expr {([info exists ::env(FIB_ECO_LEAF_SPAN)] ? $::env(FIB_ECO_LEAF_SPAN) : 20.0) * $dbu}]

proc median {values} {
  set sorted [lsort -integer $values]
  return [lindex $sorted [expr {[llength $sorted] / 2}]]
}

proc iterm_point {iterm} {
  set box [[$iterm getInst] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

# register loads of a leaf net
proc leaf_sinks {net} {
  set sinks {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    lappend sinks $iterm
  }
  return $sinks
}

# leaf drivers over the limit
set leaves [dict create]
foreach pin [all_registers -clock_pins] {
  set slew [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
  if {$slew <= $slew_limit} continue
  set driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
  if {[llength $driver] != 1} continue
  set cell [get_cells -of_objects $driver]
  if {![string match BUF* [get_property $cell ref_name]]} {
    puts $rpt [format "eco clock leaf: %s at %.1f ps, its driver %s is no buffer" [get_full_name $pin] $slew \
      [get_full_name $cell]]
    continue
  }
  set name [[sta::sta_to_db_inst $cell] getName]
  if {![dict exists $leaves $name] || [dict get $leaves $name] < $slew} {
    dict set leaves $name $slew
  }
}
puts $rpt "eco clock leaf: [dict size $leaves] leaf drivers with clock pins over $slew_limit ps at the slow corner"

set moved {}
set moves {}
set reassigned {}
set regrown [dict create]
dict for {name slew} $leaves {
  set inst [$block findInst $name]
  set net [[$inst findITerm Y] getNet]
  set sinks [leaf_sinks $net]
  set xs {}
  set ys {}
  foreach iterm $sinks {
    lassign [iterm_point $iterm] x y
    lappend xs $x
    lappend ys $y
  }
  set target [list [median $xs] [median $ys]]
  set box [$inst getBBox]
  set here [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  if {[distance $here $target] <= $span} {
    puts $rpt [format "eco clock leaf: %s (%.1f ps) stands within the span of its registers, kept" $name $slew]
    continue
  }
  set width [expr {[$box xMax] - [$box xMin]}]
  set height [expr {[$box yMax] - [$box yMin]}]
  lappend moves [list $inst [expr {[lindex $target 0] - $width / 2}] [expr {[lindex $target 1] - $height / 2}]]
  lappend moved $name
  puts $rpt [format "eco clock leaf: %s (%.1f ps) moved from (%.1f, %.1f) to (%.1f, %.1f) um, %d registers" \
    $name $slew [expr {[lindex $here 0] / double($dbu)}] [expr {[lindex $here 1] / double($dbu)}] \
    [expr {[lindex $target 0] / double($dbu)}] [expr {[lindex $target 1] / double($dbu)}] [llength $sinks]]

  # registers still far from the moved leaf go to the nearest sibling leaf of the same root
  if {![regexp {^clknet_\d+_\d+__leaf_(.+)$} [$net getName] -> root]} continue
  set siblings {}
  foreach other [$block getNets] {
    set other_name [$other getName]
    if {$other_name eq [$net getName] || ![string match "clknet_*__leaf_$root" $other_name]} continue
    foreach iterm [$other getITerms] {
      if {[$iterm isOutputSignal]} {
        lappend siblings [list $other [iterm_point $iterm]]
      }
    }
  }
  foreach iterm $sinks {
    set point [iterm_point $iterm]
    set own [distance $point $target]
    if {$own <= $span} continue
    set best ""
    set best_distance $own
    foreach sibling $siblings {
      lassign $sibling other where
      set d [distance $point $where]
      if {$d < $best_distance} {
        set best $other
        set best_distance $d
      }
    }
    if {$best eq ""} continue
    lappend reassigned [list $iterm $best]
    dict set regrown [$best getName] $best
    puts $rpt [format "eco clock leaf: %s/%s from %s to %s, %.1f um from its driver" \
      [[$iterm getInst] getName] [[$iterm getMTerm] getName] [$net getName] [$best getName] \
      [expr {$best_distance / double($dbu)}]]
  }
}

if {[llength $moved] == 0} {
  puts $rpt "eco clock leaf: no leaf moved, the routed database is kept as it is"
} else {
  global_route -start_incremental
  foreach move $moves {
    lassign $move inst x y
    $inst setLocation $x $y
  }
  foreach pair $reassigned {
    lassign $pair iterm net
    $iterm disconnect
    $iterm connect $net
  }

  set locked {}
  foreach inst [$block getInsts] {
    if {[$inst getName] in $moved || [$inst isFixed]} continue
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose

  # wires of every net on a moved buffer, and of the sibling leaves that took a register
  set touched $regrown
  foreach name $moved {
    foreach iterm [[$block findInst $name] getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net isSpecial]} continue
      dict set touched [$net getName] $net
    }
  }
  dict for {name net} $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  puts $rpt "eco clock leaf: wires of [dict size $touched] nets removed for routing again"
  global_route -end_incremental

  set route_args [list -output_drc $::env(REPORTS_DIR)/5_eco_clock_leaf_drc.rpt -verbose 1]
  if {[info exists ::env(OR_SEED)]} {
    lappend route_args -or_seed $::env(OR_SEED)
  }
  detailed_route {*}$route_args
  if {![design_is_routed]} {
    error "eco clock leaf: nets left unrouted"
  }
}
close $rpt
set in [open $report_file]
puts [read $in]
close $in

orfs_write_db $::env(RESULTS_DIR)/5_2_route.odb
