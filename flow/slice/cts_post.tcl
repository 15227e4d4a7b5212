# After the tree: the SRAMs' clock pins on the register tree, the partitions' clock trunk, the
# register core's gated branch and the top's tree balanced against the partitions' port
# registers, then port budgets and repair on the built tree.
source $::env(SLICE_FLOW_DIR)/outline.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set plan [flow_plan]
set centre_x [dict get $plan centre_x]
lassign [dict get $plan band] band_bottom band_top
lassign [dict get $plan core] core_left core_bottom core_right core_top
set port_net [[$block findBTerm clk] getNet]

# SRAM clock pins onto the register tree, before the trunk joins clk
source flow/scripts/clock_sinks.tcl
source flow/scripts/macro_clock_pins.tcl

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
# engine for banks 0 and 1, one in the strip below it (fed through one beside the engine's west
# edge) for banks 2 and 3, and one of the engine's own at its clock pin on its west edge. The banks and the engine have clock trees of their own
# depths inside, so each side of the crossbar gets its own branch, balanced below.
set trunk_root [trunk_buffer clk_trunk_root $port_net $centre_x [expr { $core_top - 3.0 }]]
set trunk_north [trunk_buffer clk_trunk_north $trunk_root $centre_x [expr { $band_top - 6.0 }]]
set engine_box [[$block findInst u_engine] getBBox]
set trunk_middle [trunk_buffer clk_trunk_middle $trunk_root [expr { [$engine_box xMin] / double($dbu) - 6.0 }] \
  [expr { ($band_bottom + $band_top) / 2.0 }]]
set trunk_south [trunk_buffer clk_trunk_south $trunk_middle $centre_x [expr { $band_bottom + 5.0 }]]

# Clock pins that cts_pre.tcl took off the tree are the partitions' unconnected clk pins.
set partition_insts {}
foreach inst [$block getInsts] {
  set iterm [$inst findITerm clk]
  if { [[$inst getMaster] getName] in {fib_bank fib_engine} && [$iterm getNet] == "NULL" } {
    lappend partition_insts $inst
  }
}

foreach inst $partition_insts {
  set inst_name [$inst getName]
  if { [[$inst getMaster] getName] == "fib_engine" } {
    lassign [lrange [[$inst findITerm clk] getAvgXY] 1 2] pin_x pin_y
    set trunk [trunk_buffer clk_trunk_engine $trunk_root [expr { $pin_x / double($dbu) - 4.0 }] \
      [expr { $pin_y / double($dbu) }]]
  } else {
    set y [expr { [[$inst getBBox] yMin] / double($dbu) }]
    set trunk [expr { $y > $band_bottom ? $trunk_north : $trunk_south }]
  }
  [$inst findITerm clk] connect $trunk
  puts "cts: $inst_name/clk on [$trunk getName]"
}

# The trunk's buffers stand at most about 90 um apart, so its wires need no repair. The tree's
# long wires were repaired by the tree builder itself (CTS_ARGS -repair_clock_nets), balanced;
# a repair here added up to 53 ps of wire buffers to the ingress's leaves alone, and its header
# registers then missed hold from their port by 50 ps after routing.

# timing on the built tree
set ::clock_tree_built 1
source $::env(FIB_SDC_FILE)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Register clock pins below a clock net, through buffers, inverters and clock gates
proc registers_below { net } {
  set found {}
  set pending [list $net]
  while { [llength $pending] } {
    set current [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach iterm [$current getITerms] {
      if { ![$iterm isInputSignal] } {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if { [regexp {^(BUF|INV|ICG)} $master] } {
        foreach output [$inst getITerms] {
          if { [$output isOutputSignal] && [$output getNet] != "NULL" } {
            lappend pending [$output getNet]
          }
        }
      } elseif { [[$iterm getMTerm] getName] == "CLK" } {
        lappend found [get_pins -of_objects [get_cells [$inst getName]] -filter "name == CLK"]
      }
    }
  }
  return $found
}

proc mean_arrival { pins } {
  set total 0.0
  foreach pin $pins {
    set total [expr { $total + [get_property $pin arrival_max_rise] }]
  }
  return [expr { $total / [llength $pins] }]
}

# A region's root clock gate (fib_clock_gate) comes out of the tree as one branch, which the
# builder balances only coarsely against the rest: delay it to the mean of the other registers.
foreach gate [get_cells -hier *u_clock_gate.u_icg] {
  set gate_output [[sta::sta_to_db_inst $gate] findITerm GCLK]
  set region [registers_below [$gate_output getNet]]
  set region_names [lmap pin $region { get_full_name $pin }]
  set others {}
  foreach pin [all_registers -clock clk -clock_pins] {
    if { [get_full_name $pin] ni $region_names } {
      lappend others $pin
    }
  }
  set step 0
  while { $step < 16 } {
    set lead [expr { [mean_arrival $others] - [mean_arrival $region] }]
    puts [format "cts: %s leads the other registers by %.1f ps" [get_full_name $gate] $lead]
    if { $lead < 12.0 } {
      break
    }
    set loads {}
    foreach iterm [[$gate_output getNet] getITerms] {
      if { [$iterm isInputSignal] } {
        lappend loads [get_pins -of_objects [get_cells [[$iterm getInst] getName]] \
          -filter "name == [[$iterm getMTerm] getName]"]
      }
    }
    lassign [lrange [$gate_output getAvgXY] 1 2] gate_x gate_y
    insert_buffer -buffer_cell $delay_cell -net [get_nets -of_objects [lindex $loads 0]] \
      -load_pins $loads -location [list [expr { $gate_x / double($dbu) }] [expr { $gate_y / double($dbu) }]] \
      -buffer_name clk_region_delay_$step -net_name clk_region_delay_$step
    estimate_parasitics -placement
    incr step
  }
}

# North and south banks: the south trunk runs through the buffer beside the engine's west edge and
# one below the crossbar band, so the south banks' clock pins come later (78 ps at SS in flat timing
# of the routed top). Delay cells ahead of the north trunk buffer take the north banks' clock pins
# half way to the south banks'; the balance below then moves both bank trunks together.
proc trunk_bank_pins { trunk_name } {
  set pins {}
  foreach iterm [[[[[ord::get_db_block] findInst $trunk_name] findITerm Y] getNet] getITerms] {
    if { [$iterm isInputSignal] } {
      lappend pins [get_pins [$iterm getName]]
    }
  }
  if { [llength $pins] != 2 } {
    error "cts: $trunk_name drives [llength $pins] pins, two banks expected"
  }
  return $pins
}
set north_pins [trunk_bank_pins clk_trunk_north]
set south_pins [trunk_bank_pins clk_trunk_south]
set north_arrival [mean_arrival $north_pins]
set south_arrival [mean_arrival $south_pins]
set north_target [expr { $north_arrival + ($south_arrival - $north_arrival) / 2.0 }]
puts [format "cts: north banks' clock pins at %.1f ps, south at %.1f ps, north target %.1f ps" \
  $north_arrival $south_arrival $north_target]
lassign [lrange [[[$block findInst clk_trunk_north] findITerm A] getAvgXY] 1 2] north_x north_y
for { set step 0 } { $step < 6 && [mean_arrival $north_pins] < $north_target - 8.0 } { incr step } {
  set north_input [get_pins clk_trunk_north/A]
  insert_buffer -buffer_cell $delay_cell -net [get_nets -of_objects $north_input] -load_pins $north_input \
    -location [list [expr { $north_x / double($dbu) - 2.0 * ($step + 1) }] [expr { $north_y / double($dbu) }]] \
    -buffer_name clk_north_balance_$step -net_name clk_north_balance_$step
  estimate_parasitics -placement
  puts [format "cts: north delay cell %d, north banks' clock pins at %.1f ps" $step [mean_arrival $north_pins]]
}

# Slack into and out of the partitions' crossbar pins, which meet the crossbar stages with no
# logic between. Delaying a partition's branch by d gives d to the hold slack out of it and to the
# setup slack into it, and takes it from the other two; delaying the top's tree does the opposite
# for every partition. Each step delays the branch whose worst hold slack is the worse (the tree
# where it is an input's), and is kept only if the worst hold slack over both kinds of partition
# improves; setup keeps a floor on every side.
proc partition_pins { cells direction } {
  set pins {}
  foreach cell [get_cells $cells] {
    foreach pin [get_pins -of_objects $cell -filter "direction == $direction"] {
      if { [regexp {/(b[0-3]_)?(req|rsp)_} [get_full_name $pin]] } {
        lappend pins $pin
      }
    }
  }
  return $pins
}

proc worst_slack_at { pins side } {
  set worst INF
  foreach pin $pins {
    set slack [get_property $pin slack_$side]
    if { $slack != "INF" && ($worst == "INF" || $slack < $worst) } {
      set worst $slack
    }
  }
  return $worst
}

# {setup_in setup_out hold_in hold_out} of the banks and of the engine
proc partition_slacks {} {
  set result {}
  foreach cells {u_bank* u_engine} {
    set inputs [partition_pins $cells input]
    set outputs [partition_pins $cells output]
    lappend result [list [worst_slack_at $inputs max] [worst_slack_at $outputs max] \
      [worst_slack_at $inputs min] [worst_slack_at $outputs min]]
  }
  return $result
}

proc pins_of_iterms { iterms } {
  set pins {}
  foreach iterm $iterms {
    lappend pins [get_pins -of_objects [get_cells [[$iterm getInst] getName]] \
      -filter "name == [[$iterm getMTerm] getName]"]
  }
  return $pins
}

# loads of each branch: the tree's at the clock pin, the banks' and the engine's at the trunk root
set tree_iterms {}
foreach iterm [$port_net getITerms] {
  if { [$iterm isInputSignal] && [[$iterm getInst] getName] != "clk_trunk_root" } {
    lappend tree_iterms $iterm
  }
}
set tree_loads [pins_of_iterms $tree_iterms]
set branch_loads [dict create \
  tree $tree_loads \
  banks [list [get_pins clk_trunk_north/A] [get_pins clk_trunk_south/A]] \
  engine [list [get_pins clk_trunk_engine/A]]]

# The clock pin's driver is weak, so the tree's root gets a buffer at the pin too.
insert_buffer -buffer_cell $::trunk_cell -net [get_nets [$port_net getName]] -load_pins $tree_loads \
  -location [list $centre_x [expr { $core_top - 3.0 }]] -buffer_name clk_tree_root -net_name clk_tree_root
set chain_y [expr { $core_top - 6.0 }]
set setup_floor 100.0

proc worst_hold { slacks } {
  lassign $slacks banks engine
  return [expr { min([lindex $banks 2], [lindex $banks 3], [lindex $engine 2], [lindex $engine 3]) }]
}

set slacks [partition_slacks]
for { set stage 0 } { $stage < 40 } { incr stage } {
  lassign $slacks banks engine
  lassign $banks bank_setup_in bank_setup_out bank_hold_in bank_hold_out
  lassign $engine engine_setup_in engine_setup_out engine_hold_in engine_hold_out
  puts [format "cts: balance step %d, banks in setup %.1f hold %.1f, out setup %.1f hold %.1f; engine in setup %.1f hold %.1f, out setup %.1f hold %.1f" \
    $stage $bank_setup_in $bank_hold_in $bank_setup_out $bank_hold_out \
    $engine_setup_in $engine_hold_in $engine_setup_out $engine_hold_out]

  set worst [worst_hold $slacks]
  if { $worst == $bank_hold_out } {
    set side banks
    set floor_ok [expr { $bank_setup_out >= $setup_floor }]
  } elseif { $worst == $engine_hold_out } {
    set side engine
    set floor_ok [expr { $engine_setup_out >= $setup_floor }]
  } else {
    set side tree
    set floor_ok [expr { min($bank_setup_in, $engine_setup_in) >= $setup_floor }]
  }
  if { !$floor_ok } {
    puts "cts: balance stops: delaying the $side would take setup below $setup_floor ps"
    break
  }
  # one delay buffer on each net that feeds the branch's loads
  set by_net [dict create]
  foreach pin [dict get $branch_loads $side] {
    dict lappend by_net [get_full_name [get_nets -of_objects $pin]] $pin
  }
  set part 0
  dict for {net_name loads} $by_net {
    insert_buffer -buffer_cell $delay_cell -net [get_nets $net_name] -load_pins $loads \
      -location [list $centre_x $chain_y] -buffer_name clk_${side}_delay_${stage}_$part \
      -net_name clk_${side}_delay_${stage}_$part
    incr part
  }
  estimate_parasitics -placement
  set next [partition_slacks]
  if { [worst_hold $next] <= $worst } {
    set added [get_cells clk_${side}_delay_${stage}_*]
    if { [llength $added] == 0 } {
      error "cts: the delay buffers of step $stage are not found"
    }
    remove_buffers $added
    estimate_parasitics -placement
    puts "cts: balance step $stage on the $side made hold no better and was taken back"
    break
  }
  set slacks $next
  set chain_y [expr { $chain_y - 1.5 }]
}
report_clock_latency -include_internal_latency
report_checks -path_delay max -through [partition_pins {u_bank* u_engine} input] -format full_clock_expanded
report_checks -path_delay max -through [partition_pins {u_bank* u_engine} output] -format full_clock_expanded
report_checks -path_delay min -through [partition_pins {u_bank* u_engine} input] -format full_clock_expanded
report_checks -path_delay min -through [partition_pins {u_bank* u_engine} output] -format full_clock_expanded

# hold before repair, by endpoint
report_checks -path_delay min -group_path_count 400 -format end -digits 1 \
  > $::env(REPORTS_DIR)/4_cts_hold_before_repair.rpt
report_checks -path_delay min -group_path_count 3 -format full_clock_expanded -digits 1 \
  >> $::env(REPORTS_DIR)/4_cts_hold_before_repair.rpt

# The top's hold repair covers every crossbar bit and scan link: the stock cap of 20%
# of the instances is not enough for the top's own cells.
repair_timing_helper -max_buffer_percent 50
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
report_clock_skew
