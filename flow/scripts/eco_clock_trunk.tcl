# Clock trunk ECO on the routed top, ahead of the clock alignment across the levels. Flat timing of
# every level's final netlist and parasitics put the south banks' port registers and the late
# crossbar stage's gated registers outside the port-register window of the mean at the fast corner,
# and the engine's earliest ones outside it at the slow corner. Flavours of the top's clock cells
# leave too little range for that, so two cells of the trunk change here:
#  - The south banks' trunk ran from the root buffer at the clock pin round the engine's west edge
#    (clk_trunk_middle, beside the engine's clock pin) and back to the centre line below the
#    crossbar band: 316 um of M4 and M5, with a 176 ps edge at the middle buffer's input (FF) and
#    the south banks' clock pins 34 ps after the north banks'. The engine's abstract blocks M1 to M5
#    only, so the middle buffer now stands in the north crossbar strip beside the north trunk
#    buffer, and its wire runs straight down over the engine on M7 to clk_trunk_south.
#  - The crossbar stage whose gated registers come latest (at the slow corner, against the mean of
#    the other stages) loses the first delay buffer below its root clock gate, where the tree's
#    balancing (flow/slice/cts_post.tcl, on placement estimates) put one more than the routed
#    feed of that gate needs. FIB_TRUNK_STAGE_LEAD_PS (default 20) is the least lateness at which
#    a buffer goes.
# The changed cell is legalized with every other cell locked, and the design is routed again as in
# the slew ECO (every signal wire removed, see the DRT-1231 note in eco_slew.tcl).

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_2_route.odb 5_1_grt.sdc

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set report_file $::env(REPORTS_DIR)/5_eco_trunk.rpt
set rpt [open $report_file w]

set spef $::env(RESULTS_DIR)/6_final.spef
if {![file exists $spef]} {
  error "eco trunk: $spef is missing (the variant has no finish yet)"
}
foreach corner [sta::scenes] {
  read_spef -corner $corner $spef
}
set ::clock_tree_built 1
source $::env(FIB_SDC_FILE)
set_propagated_clock [all_clocks]

proc instance { name } {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} {
    error "eco trunk: no instance $name"
  }
  return $inst
}

proc output_net { inst } {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
  error "eco trunk: [$inst getName] drives no net"
}

proc input_loads { net } {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  return $loads
}

proc microns { value } {
  return [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

global_route -start_incremental

set placed [dict create]
foreach inst [$block getInsts] {
  dict set placed [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
}

# South trunk straight over the engine
set middle [instance clk_trunk_middle]
set north [instance clk_trunk_north]
set south [instance clk_trunk_south]
set south_loads [input_loads [output_net $middle]]
if {[llength $south_loads] != 1 || [[[lindex $south_loads 0] getInst] getName] ne "clk_trunk_south"} {
  error "eco trunk: clk_trunk_middle does not drive clk_trunk_south alone"
}
lassign [$middle getLocation] old_x old_y
lassign [$north getLocation] north_x north_y
set north_width [[$north getMaster] getWidth]
$middle setLocation [expr {$north_x + $north_width + round(1.0 * $dbu)}] $north_y
$middle setPlacementStatus PLACED
puts $rpt [format "eco trunk: clk_trunk_middle from (%.1f, %.1f) to beside clk_trunk_north at (%.1f, %.1f) um, before legalizing" \
  [microns $old_x] [microns $old_y] [microns [expr {$north_x + $north_width + round(1.0 * $dbu)}]] [microns $north_y]]

# Latest crossbar stage: mean late clock arrival of each stage's gated registers (the slow corner's)
proc gated_registers { gate } {
  set found {}
  set pending [list [output_net $gate]]
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach iterm [input_loads $net] {
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[regexp {^(BUF|INV)} $master]} {
        set next [output_net $inst]
        if {$next ne "NULL"} {
          lappend pending $next
        }
      } elseif {[[$iterm getMTerm] getName] eq "CLK"} {
        set pin [get_pins -quiet [$inst getName]/CLK]
        if {[llength $pin] != 1} {
          error "eco trunk: no clock pin for [$inst getName]"
        }
        lappend found $pin
      }
    }
  }
  return $found
}

set stages [dict create]
foreach gate [lsort [lmap cell [get_cells -quiet {g_xbar[*].u_stage.u_clock_gate.u_icg}] {get_full_name $cell}]] {
  set registers [gated_registers [sta::sta_to_db_inst [get_cells $gate]]]
  if {[llength $registers] == 0} {
    error "eco trunk: no register below $gate"
  }
  set total 0.0
  foreach pin $registers {
    set total [expr {$total + [get_property $pin arrival_max_rise]}]
  }
  dict set stages $gate [expr {$total / [llength $registers]}]
  puts $rpt [format "eco trunk: %s, %d gated registers, mean clock arrival %.1f ps" $gate [llength $registers] \
    [dict get $stages $gate]]
}
if {[dict size $stages] < 2} {
  error "eco trunk: [dict size $stages] crossbar stage clock gates found"
}
set latest ""
dict for {gate arrival} $stages {
  if {$latest eq "" || $arrival > [dict get $stages $latest]} {
    set latest $gate
  }
}
set others 0.0
dict for {gate arrival} $stages {
  if {$gate ne $latest} {
    set others [expr {$others + $arrival}]
  }
}
set others [expr {$others / ([dict size $stages] - 1)}]
set lead_limit [expr {[info exists ::env(FIB_TRUNK_STAGE_LEAD_PS)] ? $::env(FIB_TRUNK_STAGE_LEAD_PS) : 20.0}]
set lateness [expr {[dict get $stages $latest] - $others}]
set removed {}
if {$lateness < $lead_limit} {
  puts $rpt [format "eco trunk: %s is %.1f ps after the other stages' mean, under %.1f ps: no buffer removed" \
    $latest $lateness $lead_limit]
} else {
  set gate [sta::sta_to_db_inst [get_cells $latest]]
  set gate_net [output_net $gate]
  set loads [input_loads $gate_net]
  set delay [[lindex $loads 0] getInst]
  if {[llength $loads] != 1 || ![string match clk_region_delay_* [$delay getName]]} {
    error "eco trunk: $latest drives no single region delay buffer"
  }
  set delay_name [$delay getName]
  set delay_net [output_net $delay]
  foreach iterm [input_loads $delay_net] {
    $iterm disconnect
    $iterm connect $gate_net
  }
  odb::dbInst_destroy $delay
  odb::dbNet_destroy $delay_net
  lappend removed $delay_name
  puts $rpt [format "eco trunk: %s is %.1f ps after the other stages' mean: %s removed" $latest $lateness $delay_name]
}

# Legalize the moved buffer only
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getName] eq "clk_trunk_middle" || [$inst isFixed]} continue
  $inst setPlacementStatus LOCKED
  lappend locked $inst
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose
lassign [$middle getLocation] new_x new_y
puts $rpt [format "eco trunk: clk_trunk_middle legalized at (%.1f, %.1f) um" [microns $new_x] [microns $new_y]]

foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $placed $name]} {
    error "eco trunk: new instance $name"
  }
  lassign [dict get $placed $name] location master
  if {$master ne [[$inst getMaster] getName]} {
    error "eco trunk: $name changed master"
  }
  if {$location ne [$inst getLocation] && $name ne "clk_trunk_middle"} {
    error "eco trunk: $name moved"
  }
}

# Every standing signal wire removed, the touched nets routed globally again, every net in detail
set removed_wires 0
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr removed_wires
  }
}
puts $rpt "eco trunk: wires of $removed_wires signal nets removed"
global_route -end_incremental

set route_args [list -output_drc $::env(REPORTS_DIR)/5_eco_trunk_drc.rpt -verbose 1]
if {[info exists ::env(OR_SEED)]} {
  lappend route_args -or_seed $::env(OR_SEED)
}
detailed_route {*}$route_args
if {![design_is_routed]} {
  error "eco trunk: nets left unrouted"
}

close $rpt
set in [open $report_file]
puts [read $in]
close $in

orfs_write_db $::env(RESULTS_DIR)/5_2_route.odb
