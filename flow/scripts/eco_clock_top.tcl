# Clock ECO on the routed top, ahead of the setup ECO (eco_setup.tcl), which routes every signal
# net again in detail from its global route: this stage makes its edits, legalizes them with every
# other cell locked and routes the touched nets globally (incremental global routing), and leaves
# the detailed routing to the setup ECO. Timed on the extracted wires of the variant's last finish
# (6_final.spef; the global routes' estimates read the port registers 20 ps nearer the mean than
# that extraction, and clock pin slews up to 106 ps apart).
#
# 1. Register clock pins over the clock slew limit. On the top built at this landing the register
#    core's gated tree read up to 130.4 ps at TT against sign-off's 60 ps
#    (u_reg_core.core_rdata[16]): buffers of the tree builder stood up to 60 um from the
#    registers they drive. A driver whose register clock pins read over FIB_ECO_CLOCK_SLEW_LIMIT
#    (ps at the slow corner) moves to the median point of its sinks, with the tree builder's dummy
#    loads on its net. Where some sinks lie over FIB_ECO_LEAF_SPAN um (default 20) from that
#    point, the driver is cloned (same master, same input net): those sinks go to the clone at
#    their median point, the others keep the driver at theirs. A clone keeps the tree's depth.
#    Drivers that are no buffer are reported and left.
# 2. Port registers early against the mean clock arrival of all the clock's registers, as sign-off
#    takes it (clock gates and partitions aside). The top's tree left its ungated port registers
#    early (u_ingress.pending 93.8 ps before the mean at SS, against sign-off's window of 44.4 ps,
#    5% of the period; the ingress header registers about 40 ps), while the gated regions, which
#    carry a clock gate's delay, lie after them. The port registers of one leaf net that are more
#    than FIB_ECO_PORT_EARLY ps (default 20) before the mean get delay buffers
#    (FIB_ECO_PORT_DELAY_CELL) at their median point until their arrival has moved by their
#    offset less half a step, at most FIB_ECO_PORT_DELAY_STEPS (default 6). Other registers on
#    the leaf stay on it. A delay buffer's step is timed with its output net's pins alone (the new
#    net has no extracted wire), a few ps short of its delay on the wire to its registers.
#
# The edits are made by the database alone: in an incremental global routing session in which the
# resizer has estimated parasitics, a cell moved by the database stops the resizer with EST-0104
# (inconsistent parasitics state); hence this stage of its own ahead of the setup ECO.

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_2_route.odb 5_1_grt.sdc
source [file join [file dirname [info script]] eco_partition_views.tcl]
eco_partition_hold_views

proc eco_clock_report {message} {
  puts $message
  set out [open $::env(REPORTS_DIR)/5_eco_clock.rpt a]
  puts $out $message
  close $out
}

proc eco_clock_point {iterm} {
  set box [[$iterm getInst] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc eco_clock_median {values} {
  set sorted [lsort -integer $values]
  return [lindex $sorted [expr {[llength $sorted] / 2}]]
}

proc eco_clock_distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

# median point of a list of iterms, in database units
proc eco_clock_centre {iterms} {
  set xs {}
  set ys {}
  foreach iterm $iterms {
    lassign [eco_clock_point $iterm] x y
    lappend xs $x
    lappend ys $y
  }
  return [list [eco_clock_median $xs] [eco_clock_median $ys]]
}

# A tree builder's dummy load (an inverter or buffer with its output open) only balances a
# net's capacitance: it is no sink here, and it goes with its driver.
proc eco_clock_is_dummy {inst} {
  if {![regexp {^(BUF|INV)} [[$inst getMaster] getName]]} {
    return 0
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      return 0
    }
  }
  return 1
}

proc eco_clock_sinks {net} {
  set sinks {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && ![eco_clock_is_dummy [$iterm getInst]]} {
      lappend sinks $iterm
    }
  }
  return $sinks
}

proc eco_clock_dummies {net} {
  set dummies {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [eco_clock_is_dummy [$iterm getInst]]} {
      lappend dummies [$iterm getInst]
    }
  }
  return $dummies
}

proc eco_clock_place {inst point} {
  set box [$inst getBBox]
  set width [expr {[$box xMax] - [$box xMin]}]
  set height [expr {[$box yMax] - [$box yMin]}]
  $inst setLocation [expr {[lindex $point 0] - $width / 2}] [expr {[lindex $point 1] - $height / 2}]
  $inst setPlacementStatus PLACED
}

proc eco_clock_um {value} {
  return [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc eco_clock_pin_slew {pin} {
  return [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
}

# register clock pins (clock gates and partitions aside)
proc eco_clock_register_pins {} {
  set pins {}
  foreach pin [all_registers -clock_pins] {
    set cell [get_cells -of_objects $pin]
    if {[string match ICG* [get_property $cell ref_name]]} continue
    if {[[[sta::sta_to_db_inst $cell] getMaster] isBlock]} continue
    lappend pins $pin
  }
  return $pins
}

# Part 1, plan: drivers of register clock pins over the limit, {driver slew ...}
proc eco_clock_slew_plan {limit} {
  set drivers [dict create]
  set over 0
  foreach pin [eco_clock_register_pins] {
    set slew [eco_clock_pin_slew $pin]
    if {$slew <= $limit} continue
    incr over
    set driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
    if {[llength $driver] != 1} {
      eco_clock_report [format "eco clock: %s at %.1f ps has %d drivers, left" [get_full_name $pin] $slew [llength $driver]]
      continue
    }
    set name [[sta::sta_to_db_inst [get_cells -of_objects $driver]] getName]
    if {![dict exists $drivers $name] || [dict get $drivers $name] < $slew} {
      dict set drivers $name $slew
    }
  }
  eco_clock_report [format "eco clock: %d register clock pins over %.1f ps at the slow corner, %d drivers" \
    $over $limit [dict size $drivers]]
  return $drivers
}

# Part 1, edits: each driver moves to its sinks, or is split with a clone; returns the cells changed
proc eco_clock_slew_edits {drivers span} {
  set block [ord::get_db_block]
  set changed {}
  dict for {name slew} $drivers {
    set inst [$block findInst $name]
    set master [[$inst getMaster] getName]
    if {![string match BUF* $master]} {
      eco_clock_report [format "eco clock: %s (%s, %.1f ps) is no buffer, left" $name $master $slew]
      continue
    }
    set output [$inst findITerm Y]
    set net [$output getNet]
    set sinks [eco_clock_sinks $net]
    set here [eco_clock_point $output]
    set centre [eco_clock_centre $sinks]
    set first {}
    set second {}
    foreach iterm $sinks {
      if {[eco_clock_distance [eco_clock_point $iterm] $centre] > $span} {
        lappend second $iterm
      } else {
        lappend first $iterm
      }
    }
    if {[llength $second] == 0} {
      if {[eco_clock_distance $here $centre] <= $span} {
        eco_clock_report [format "eco clock: %s (%s, %.1f ps, %d sinks) stands within %.1f um of its sinks, left" \
          $name $master $slew [llength $sinks] [eco_clock_um $span]]
        continue
      }
      eco_clock_report [format "eco clock: %s (%s, %.1f ps, %d sinks) moves from (%.1f, %.1f) to (%.1f, %.1f) um" \
        $name $master $slew [llength $sinks] [eco_clock_um [lindex $here 0]] [eco_clock_um [lindex $here 1]] \
        [eco_clock_um [lindex $centre 0]] [eco_clock_um [lindex $centre 1]]]
      eco_clock_place $inst $centre
      lappend changed $name
      foreach dummy [eco_clock_dummies $net] {
        eco_clock_place $dummy $centre
        lappend changed [$dummy getName]
      }
      continue
    }
    # the sinks far from the median go to a clone at their own median point, the rest keep the
    # driver, which moves to theirs
    set first_centre [eco_clock_centre $first]
    set second_centre [eco_clock_centre $second]
    eco_clock_report [format "eco clock: %s (%s, %.1f ps, %d sinks, %d of them over %.1f um from their median) split in two: %d sinks on it at (%.1f, %.1f), %d on a clone at (%.1f, %.1f) um" \
      $name $master $slew [llength $sinks] [llength $second] [eco_clock_um $span] \
      [llength $first] [eco_clock_um [lindex $first_centre 0]] [eco_clock_um [lindex $first_centre 1]] \
      [llength $second] [eco_clock_um [lindex $second_centre 0]] [eco_clock_um [lindex $second_centre 1]]]
    foreach dummy [eco_clock_dummies $net] {
      eco_clock_place $dummy $first_centre
      lappend changed [$dummy getName]
    }
    set input_net [[$inst findITerm A] getNet]
    set clone_name ${name}_split
    if {[$block findInst $clone_name] ne "NULL"} {
      error "eco clock: $clone_name exists already"
    }
    set clone [odb::dbInst_create $block [$inst getMaster] $clone_name]
    set clone_net [odb::dbNet_create $block [$net getName]_split]
    $clone_net setSigType CLOCK
    [$clone findITerm A] connect $input_net
    [$clone findITerm Y] connect $clone_net
    foreach iterm $second {
      $iterm disconnect
      $iterm connect $clone_net
    }
    eco_clock_place $inst $first_centre
    eco_clock_place $clone $second_centre
    lappend changed $name $clone_name
  }
  return $changed
}

# port registers of a clock: endpoints of paths from the inputs, startpoints of paths to the outputs
proc eco_clock_port_registers {clock_name} {
  set names [dict create]
  foreach path_end [find_timing_paths -from [all_inputs -no_clocks] -path_delay max \
    -group_path_count 100000 -endpoint_path_count 1] {
    set clock [get_property $path_end endpoint_clock]
    if {$clock eq "" || [get_property $clock full_name] ne $clock_name} continue
    dict set names [get_full_name [get_cells -of_objects [get_property $path_end endpoint]]] 1
  }
  foreach path_end [find_timing_paths -to [all_outputs] -path_delay max \
    -group_path_count 100000 -endpoint_path_count 16 -unique_paths_to_endpoint] {
    set clock [get_property $path_end startpoint_clock]
    if {$clock eq "" || [get_property $clock full_name] ne $clock_name} continue
    set pin [get_property $path_end startpoint]
    if {[string first / [get_full_name $pin]] < 0} continue
    dict set names [get_full_name [get_cells -of_objects $pin]] 1
  }
  set registers {}
  foreach name [dict keys $names] {
    set cell [get_cells $name]
    if {[string match ICG* [get_property $cell ref_name]]} continue
    if {[[[sta::sta_to_db_inst $cell] getMaster] isBlock]} continue
    set pin [get_pins -quiet $name/CLK]
    if {$pin eq ""} continue
    lappend registers $pin
  }
  return $registers
}

proc eco_clock_mean {pins} {
  set total 0.0
  foreach pin $pins {
    set total [expr {$total + [get_property $pin arrival_max_rise]}]
  }
  return [expr {$total / [llength $pins]}]
}

proc eco_clock_mean_of_clock {clock_name} {
  set pins {}
  foreach pin [eco_clock_register_pins] {
    foreach clock [get_property $pin clocks] {
      if {[get_property $clock full_name] eq $clock_name} {
        lappend pins $pin
        break
      }
    }
  }
  return [eco_clock_mean $pins]
}

# Part 2, plan: {leaf_net {{register clock pin names} offset} ...} of the early port registers
proc eco_clock_port_plan {clock_name early} {
  set ports [eco_clock_port_registers $clock_name]
  set mean [eco_clock_mean_of_clock $clock_name]
  set groups [dict create]
  set worst 0.0
  foreach pin $ports {
    set offset [expr {[get_property $pin arrival_max_rise] - $mean}]
    set worst [expr {max($worst, abs($offset))}]
    if {$offset >= -$early} continue
    dict lappend groups [get_full_name [get_nets -of_objects $pin]] $pin
  }
  eco_clock_report [format "eco clock: clock %s, %d port registers, mean of all its registers %.1f ps, farthest port register %.1f ps from it, %d leaf nets with port registers over %.1f ps early" \
    $clock_name [llength $ports] $mean $worst [dict size $groups] $early]
  set plan [dict create]
  dict for {net_name pins} $groups {
    set offset [expr {[eco_clock_mean $pins] - $mean}]
    set total [llength [get_pins -of_objects [get_nets $net_name] -filter "direction == input"]]
    eco_clock_report [format "eco clock: %s, %d of its %d sinks early port registers, %.1f ps from the mean (%s)" \
      $net_name [llength $pins] $total $offset [join [lrange [lmap pin $pins {get_full_name $pin}] 0 3] ", "]]
    dict set plan $net_name [list [lmap pin $pins {get_full_name $pin}] $offset]
  }
  return $plan
}

# a delay buffer ahead of the given clock sinks, by the database alone: the resizer's insert_buffer
# stops with EST-0104 (inconsistent parasitics state) in the incremental global routing session
# once cells have moved by the database
proc eco_clock_insert_delay {iterms cell point} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $cell]
  if {$master eq "NULL"} {
    error "eco clock: no master $cell"
  }
  set index 0
  while {[$block findInst eco_port_clock_$index] ne "NULL"} {
    incr index
  }
  set name eco_port_clock_$index
  set input_net [[lindex $iterms 0] getNet]
  foreach iterm $iterms {
    if {[$iterm getNet] ne $input_net} {
      error "eco clock: the sinks ahead of $name are on more than one net"
    }
  }
  set inst [odb::dbInst_create $block $master $name]
  set output_net [odb::dbNet_create $block ${name}_net]
  $output_net setSigType CLOCK
  [$inst findITerm A] connect $input_net
  [$inst findITerm Y] connect $output_net
  foreach iterm $iterms {
    $iterm disconnect
    $iterm connect $output_net
  }
  eco_clock_place $inst $point
  return $name
}

# Part 2, edits: delay buffers ahead of each group until its clock arrival has moved by the
# group's offset, less half a step; the arrivals are those of the session's parasitics
proc eco_clock_port_edits {plan cell steps estimate} {
  set block [ord::get_db_block]
  set added {}
  # the groups by the nets the registers are on now, after the slew edits' clones
  set groups [dict create]
  dict for {net_name item} $plan {
    lassign $item names offset
    foreach name $names {
      set now_net [[[sta::sta_to_db_pin [get_pins $name]] getNet] getName]
      set now_names [expr {[dict exists $groups $now_net] ? [lindex [dict get $groups $now_net] 0] : {}}]
      lappend now_names $name
      dict set groups $now_net [list $now_names $offset]
    }
  }
  dict for {net_name item} $groups {
    lassign $item names offset
    set pins [lmap name $names {get_pins $name}]
    set iterms [lmap pin $pins {sta::sta_to_db_pin $pin}]
    lassign [eco_clock_centre $iterms] x y
    set start [eco_clock_mean $pins]
    set moved 0.0
    set last_step 0.0
    for {set step 0} {$step < $steps && $moved < -$offset - $last_step / 2.0} {incr step} {
      set driver_name [eco_clock_insert_delay $iterms $cell [list $x $y]]
      lappend added $driver_name
      {*}$estimate
      set now [expr {[eco_clock_mean $pins] - $start}]
      set last_step [expr {$now - $moved}]
      set moved $now
      eco_clock_report [format "eco clock: %s (%s) ahead of the %d early port registers of %s, %.1f ps later in all (%.1f ps wanted)" \
        $driver_name $cell [llength $pins] $net_name $moved [expr {-$offset}]]
    }
  }
  return $added
}

# {drivers groups} from the parasitics loaded now
proc eco_clock_plan {} {
  set limit [expr {[info exists ::env(FIB_ECO_CLOCK_SLEW_LIMIT)] ? $::env(FIB_ECO_CLOCK_SLEW_LIMIT) : 64.0}]
  set early [expr {[info exists ::env(FIB_ECO_PORT_EARLY)] ? $::env(FIB_ECO_PORT_EARLY) : 20.0}]
  return [list [eco_clock_slew_plan $limit] [eco_clock_port_plan clk $early]]
}

proc eco_clock_check_slews {tag} {
  set limit [expr {[info exists ::env(FIB_ECO_CLOCK_SLEW_LIMIT)] ? $::env(FIB_ECO_CLOCK_SLEW_LIMIT) : 64.0}]
  set over 0
  set worst 0.0
  foreach pin [eco_clock_register_pins] {
    set slew [eco_clock_pin_slew $pin]
    set worst [expr {max($worst, $slew)}]
    if {$slew > $limit} {
      incr over
    }
  }
  eco_clock_report [format "eco clock: %s, %d register clock pins over %.1f ps, worst %.1f ps" $tag $over $limit $worst]
}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
file delete $::env(REPORTS_DIR)/5_eco_clock.rpt
set spef $::env(RESULTS_DIR)/6_final.spef
if {![file exists $spef]} {
  error "eco clock: $spef is missing (the variant has no finish yet)"
}
if {[file mtime $spef] < [file mtime $::env(RESULTS_DIR)/5_2_route.odb]} {
  error "eco clock: $spef is older than 5_2_route.odb"
}
foreach corner [sta::scenes] {
  read_spef -corner $corner $spef
}
set ::clock_tree_built 1
source $::env(FIB_SDC_FILE)
set_propagated_clock [all_clocks]
eco_partition_derate
eco_partition_setup_uncertainty
eco_partition_hold_uncertainty
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

lassign [eco_clock_plan] drivers groups
set placed [dict create]
foreach inst [$block getInsts] {
  dict set placed [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
}

global_route -start_incremental
set span [expr {round(([info exists ::env(FIB_ECO_LEAF_SPAN)] ? $::env(FIB_ECO_LEAF_SPAN) : 20.0) * $dbu)}]
set cell [expr {[info exists ::env(FIB_ECO_PORT_DELAY_CELL)] ? $::env(FIB_ECO_PORT_DELAY_CELL) : "BUFx2_ASAP7_75t_L"}]
set steps [expr {[info exists ::env(FIB_ECO_PORT_DELAY_STEPS)] ? $::env(FIB_ECO_PORT_DELAY_STEPS) : 6}]
set changed [eco_clock_slew_edits $drivers $span]
set changed [concat $changed [eco_clock_port_edits $groups $cell $steps {}]]
eco_clock_check_slews "after the edits (the edited nets on their old extraction or none)"
set after_groups [eco_clock_port_plan clk [expr {[info exists ::env(FIB_ECO_PORT_EARLY)] ? $::env(FIB_ECO_PORT_EARLY) : 20.0}]]

if {[llength $changed] == 0} {
  eco_clock_report "eco clock: nothing to change, the routed database is kept as it is"
  global_route -end_incremental
} else {
  # legalize the moved and new cells, every other cell locked
  set locked {}
  foreach inst [$block getInsts] {
    if {[$inst getName] in $changed || [$inst isFixed]} continue
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose

  # wires of every net on a moved or new cell
  set touched [dict create]
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $placed $name]} {
      lassign [dict get $placed $name] location master
      if {$location eq [$inst getLocation] && $master eq [[$inst getMaster] getName]} continue
    }
    foreach iterm [$inst getITerms] {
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
  eco_clock_report "eco clock: [llength $changed] cells moved or added, [llength $locked] locked; wires of [dict size $touched] nets removed, routed globally again; the setup ECO routes them in detail"
  global_route -end_incremental
}

set in [open $::env(REPORTS_DIR)/5_eco_clock.rpt]
puts [read $in]
close $in
orfs_write_db $::env(RESULTS_DIR)/5_2_route.odb
