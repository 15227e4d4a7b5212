# Scan chain stitch by clock subtree and location, after the first global placement.
# Settings: FIB_SCAN_CHAINS (chains), FIB_SCAN_MAX_FLOPS (longest chain),
# FIB_SCAN_IN and FIB_SCAN_OUT (port bus names), FIB_SCAN_DOMAINS (optional
# list of {clock_port first_chain last_chain}; one domain takes every chain).
#
# Every SDFH stage inverts (QN is the inverse of SI while shifting), so a chain
# of odd length ends in an inverter: scan_out then repeats scan_in exactly,
# chain-length cycles later, on every chain.

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

set chain_count $::env(FIB_SCAN_CHAINS)
set max_flops $::env(FIB_SCAN_MAX_FLOPS)
set in_bus [expr {[info exists ::env(FIB_SCAN_IN)] ? $::env(FIB_SCAN_IN) : "scan_in"}]
set out_bus [expr {[info exists ::env(FIB_SCAN_OUT)] ? $::env(FIB_SCAN_OUT) : "scan_out"}]
set band_height 5.4

# clock root of a pin, through buffers, inverters and clock gates
proc scan_clock_root {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 64} {incr depth} {
    if {$net eq "NULL"} {
      return ""
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver [$candidate getInst]
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set master_name [[$driver getMaster] getName]
    if {[string match ICG* $master_name]} {
      set net [[$driver findITerm CLK] getNet]
    } else {
      set inputs {}
      foreach candidate [$driver getITerms] {
        if {[$candidate isInputSignal]} {
          lappend inputs $candidate
        }
      }
      if {[llength $inputs] != 1} {
        error "clock of [[$iterm getInst] getName] passes $master_name [$driver getName]"
      }
      set net [[lindex $inputs 0] getNet]
    }
  }
  error "clock of [[$iterm getInst] getName] is more than 64 cells deep"
}

proc scan_port_net {block name} {
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    error "scan port $name not found"
  }
  return $bterm
}

# scan flops by clock root and edge
set groups {}
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![regexp {^SDF([HL])x} $master_name -> edge]} continue
  set root [scan_clock_root [$inst findITerm CLK]]
  if {$root eq ""} {
    error "scan flop [$inst getName] has no clock port"
  }
  dict lappend groups "$root $edge" $inst
}

# chains of each group
if {[info exists ::env(FIB_SCAN_DOMAINS)] && $::env(FIB_SCAN_DOMAINS) ne ""} {
  set domains $::env(FIB_SCAN_DOMAINS)
} else {
  if {[dict size $groups] != 1} {
    error "flops on [join [dict keys $groups] {, }]: give FIB_SCAN_DOMAINS"
  }
  set domains [list [list [lindex [dict keys $groups] 0 0] 0 [expr {$chain_count - 1}]]]
}

set report {}
set inverter_master [$db findMaster INVx2_ASAP7_75t_R]
foreach domain $domains {
  lassign $domain root first last
  set flops {}
  dict for {key members} $groups {
    if {[lindex $key 0] eq $root} {
      if {[llength $flops] && [lindex $key 1] ne "H"} {
        error "clock $root has flops on both edges; give each edge its own chains"
      }
      set flops [concat $flops $members]
    }
  }
  set chains [expr {$last - $first + 1}]
  set per_chain [expr {int(ceil([llength $flops] / double($chains)))}]
  if {$per_chain > $max_flops} {
    error "clock $root: [llength $flops] flops in $chains chains exceed $max_flops a chain"
  }

  # Flops that share a clock net (one clock gate's output, or the clock
  # itself) share a subtree of the tree that is built later, so their scan
  # links see little skew. The walk therefore takes one such group after the
  # other, groups in order of their mean x, each group in a serpentine over
  # bands of rows; the walk is then cut into chains of equal flop count. A
  # chain crosses between subtrees only where one group ends.
  set by_clock_net {}
  foreach inst $flops {
    set clock_net [[$inst findITerm CLK] getNet]
    dict lappend by_clock_net [$clock_net getName] $inst
  }
  set group_order {}
  dict for {net_name members} $by_clock_net {
    set sum 0
    foreach inst $members {
      incr sum [lindex [$inst getLocation] 0]
    }
    lappend group_order [list [expr {$sum / [llength $members]}] $net_name]
  }
  set walk {}
  foreach group [lsort -integer -index 0 $group_order] {
    set keyed {}
    foreach inst [dict get $by_clock_net [lindex $group 1]] {
      lassign [$inst getLocation] x y
      set band [expr {int($y / ($band_height * $dbu))}]
      set along [expr {$band % 2 ? -$x : $x}]
      lappend keyed [list $band $along $inst]
    }
    foreach entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
      lappend walk [lindex $entry 2]
    }
  }
  lappend report [format "clock %s: %d flops in %d clock-net groups" $root [llength $walk] [dict size $by_clock_net]]

  for {set chain 0} {$chain < $chains} {incr chain} {
    set ordered [lrange $walk [expr {$chain * $per_chain}] [expr {($chain + 1) * $per_chain - 1}]]
    if {![llength $ordered]} {
      error "clock $root: chain [expr {$first + $chain}] would be empty"
    }

    set index [expr {$first + $chain}]
    set in_term [scan_port_net $block "$in_bus\[$index\]"]
    set out_term [scan_port_net $block "$out_bus\[$index\]"]
    set in_net [$in_term getNet]
    if {$in_net eq "NULL"} {
      set in_net [odb::dbNet_create $block "$in_bus\[$index\]"]
      $in_term connect $in_net
    }

    # stitch
    set previous $in_net
    foreach inst $ordered {
      set si [$inst findITerm SI]
      if {[$si getNet] ne "NULL"} {
        $si disconnect
      }
      $si connect $previous
      set qn [$inst findITerm QN]
      set previous [$qn getNet]
      if {$previous eq "NULL"} {
        set previous [odb::dbNet_create $block "scan_q_[$inst getId]"]
        $qn connect $previous
      }
    }

    # odd chains end in an inverter
    set inverted 0
    if {[llength $ordered] % 2} {
      set last_inst [lindex $ordered end]
      set inverter [odb::dbInst_create $block $inverter_master "scan_out_inv_$index"]
      [$inverter findITerm A] connect $previous
      set previous [odb::dbNet_create $block "scan_out_inv_${index}_y"]
      [$inverter findITerm Y] connect $previous
      $inverter setLocation {*}[$last_inst getLocation]
      $inverter setPlacementStatus PLACED
      set inverted 1
    }

    # The RTL ties scan_out low; its tie cell goes with the old net.
    set old_net [$out_term getNet]
    $out_term disconnect
    $out_term connect $previous
    if {$old_net ne "NULL" && [llength [$old_net getBTerms]] == 0} {
      set loads 0
      foreach iterm [$old_net getITerms] {
        if {![$iterm isOutputSignal]} {
          incr loads
        }
      }
      if {$loads == 0} {
        foreach iterm [$old_net getITerms] {
          odb::dbInst_destroy [$iterm getInst]
        }
        odb::dbNet_destroy $old_net
      }
    }

    lappend report [format "chain %2d  clock %-8s flops %5d  end inverter %d  first %s  last %s" \
      $index $root [llength $ordered] $inverted [[lindex $ordered 0] getName] [[lindex $ordered end] getName]]
  }
}

set file [open $::env(REPORTS_DIR)/scan_chains.rpt w]
puts $file [join $report "\n"]
close $file
puts [join $report "\n"]
