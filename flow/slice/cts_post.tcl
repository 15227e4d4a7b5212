# After the tree: the partitions' clock trunk, the SRAMs on the register tree, the top's tree
# delayed to meet the partitions' register arrival, then port budgets and repair on the built tree.
source $::env(SLICE_FLOW_DIR)/outline.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set plan [flow_plan]
set centre_x [dict get $plan centre_x]
lassign [dict get $plan band] band_bottom band_top
lassign [dict get $plan core] core_left core_bottom core_right core_top
set port_net [[$block findBTerm clk] getNet]

set ::trunk_cell BUFx12f_ASAP7_75t_L
set delay_cell BUFx4_ASAP7_75t_L

proc microns_to_dbu { value } {
  return [expr { round($value * [[ord::get_db_block] getDbUnitsPerMicron]) }]
}

proc trunk_buffer { name input_net x y } {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $::trunk_cell]
  set inst [odb::dbInst_create $block $master $name]
  $inst setLocation [microns_to_dbu $x] [microns_to_dbu $y]
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $input_net
  set output_net [odb::dbNet_create $block ${name}_clk]
  $output_net setSigType CLOCK
  [$inst findITerm Y] connect $output_net
  return $output_net
}

# Partition trunk: a root buffer at the clock pin, one buffer in the crossbar strip above the
# engine for bank 0, bank 1 and the engine, one in the strip below it for banks 2 and 3. The
# partitions' clock pins all lie within a few um of the centre channel.
set trunk_root [trunk_buffer clk_trunk_root $port_net $centre_x [expr { $core_top - 3.0 }]]
set trunk_north [trunk_buffer clk_trunk_north $trunk_root $centre_x [expr { $band_top - 6.0 }]]
set trunk_south [trunk_buffer clk_trunk_south $trunk_root $centre_x [expr { $band_bottom + 5.0 }]]
foreach entry $::slice_partition_clock_pins {
  lassign $entry inst_name net_name
  set inst [$block findInst $inst_name]
  set y [expr { [[$inst getBBox] yMin] / double($dbu) }]
  set trunk [expr { $y > $band_bottom ? $trunk_north : $trunk_south }]
  [$inst findITerm clk] connect $trunk
  puts "cts: $inst_name/clk on [$trunk getName]"
}

# leaf nets below a clock net, through the tree's buffers and inverters
proc clock_leaf_nets { net skip } {
  set leaves {}
  set pending [list $net]
  while { [llength $pending] } {
    set current [lindex $pending 0]
    set pending [lrange $pending 1 end]
    set has_sink 0
    foreach iterm [$current getITerms] {
      if { ![$iterm isInputSignal] } {
        continue
      }
      set inst [$iterm getInst]
      if { [$inst getName] in $skip } {
        continue
      }
      if { [regexp {^(BUF|INV)} [[$inst getMaster] getName]] } {
        foreach output [$inst getITerms] {
          if { [$output isOutputSignal] && [$output getNet] != "NULL" } {
            lappend pending [$output getNet]
          }
        }
      } else {
        set has_sink 1
      }
    }
    if { $has_sink } {
      lappend leaves $current
    }
  }
  return $leaves
}

proc driver_xy { net } {
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      return [lrange [$iterm getAvgXY] 1 2]
    }
  }
  return {}
}

# SRAM clock pins on the nearest ungated leaf of the register tree
set leaves [clock_leaf_nets $port_net {clk_trunk_root}]
foreach entry $::slice_sram_clock_pins {
  lassign $entry inst_name net_name
  set iterm [[$block findInst $inst_name] findITerm clk]
  lassign [lrange [$iterm getAvgXY] 1 2] pin_x pin_y
  set best ""
  set best_distance 0
  foreach leaf $leaves {
    set xy [driver_xy $leaf]
    if { ![llength $xy] } {
      continue
    }
    set distance [expr { abs([lindex $xy 0] - $pin_x) + abs([lindex $xy 1] - $pin_y) }]
    if { $best == "" || $distance < $best_distance } {
      set best $leaf
      set best_distance $distance
    }
  }
  $iterm connect $best
  puts [format "cts: %s/clk on %s, driver %.1f um away" $inst_name [$best getName] \
    [expr { $best_distance / double($dbu) }]]
}

# timing on the built tree
set ::clock_tree_built 1
source $::env(FIB_SDC_FILE)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Worst setup slack into and out of the partitions' data pins. Delaying the top's tree by d takes
# d from the first and gives it to the second; the two meet where the top's registers are clocked
# with the partitions' own registers, whose insertion delay the abstracts' arcs carry.
proc partition_slacks {} {
  set inputs {}
  set outputs {}
  foreach cell [get_cells {u_engine u_bank*}] {
    foreach pin [get_pins -of_objects $cell] {
      if { [regexp {/(clk|scan_\w+(\[\d+\])?)$} [get_full_name $pin]] } {
        continue
      }
      set slack [get_property $pin slack_max]
      if { $slack == "INF" } {
        continue
      }
      if { [get_property $pin direction] == "input" } {
        lappend inputs $slack
      } else {
        lappend outputs $slack
      }
    }
  }
  return [list [tcl::mathfunc::min {*}$inputs] [tcl::mathfunc::min {*}$outputs]]
}

# The delay chain goes between the clock pin and the tree's root, ahead of everything but the trunk.
set tree_loads {}
foreach iterm [$port_net getITerms] {
  if { [$iterm isInputSignal] && [[$iterm getInst] getName] != "clk_trunk_root" } {
    lappend tree_loads [get_pins -of_objects [get_cells [[$iterm getInst] getName]] \
      -filter "name == [[$iterm getMTerm] getName]"]
  }
}
set chain_net [$port_net getName]
set chain_x $centre_x
set chain_y [expr { $core_top - 6.0 }]
for { set stage 0 } { $stage < 24 } { incr stage } {
  lassign [partition_slacks] into_partitions out_of_partitions
  set shift [expr { ($into_partitions - $out_of_partitions) / 2.0 }]
  puts [format "cts: root delay stage %d, slack into partitions %.1f, out of them %.1f" \
    $stage $into_partitions $out_of_partitions]
  if { $shift < 10.0 } {
    break
  }
  insert_buffer -buffer_cell $delay_cell -net $chain_net -load_pins $tree_loads \
    -location [list $chain_x $chain_y] -buffer_name clk_root_delay_$stage \
    -net_name clk_root_delay_$stage
  set chain_net [get_full_name [get_nets -of_objects [lindex $tree_loads 0]]]
  set chain_y [expr { $chain_y - 1.5 }]
  estimate_parasitics -placement
}

repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
report_clock_skew
