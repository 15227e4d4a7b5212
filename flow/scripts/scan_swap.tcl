# Scan flop swap: every flop becomes its SDFH/SDFL twin, clock gates take scan enable.
# Settings: FIB_SCAN_ENABLE (port, default scan_en), FIB_SCAN_EXCLUDE (instance patterns).

set block [ord::get_db_block]
set db [ord::get_db]

set scan_enable_port [expr {[info exists ::env(FIB_SCAN_ENABLE)] ? $::env(FIB_SCAN_ENABLE) : "scan_en"}]
set exclude [expr {[info exists ::env(FIB_SCAN_EXCLUDE)] ? $::env(FIB_SCAN_EXCLUDE) : {}}]

set enable_term [$block findBTerm $scan_enable_port]
if {$enable_term eq "NULL"} {
  error "scan enable port $scan_enable_port not found"
}
set enable_net [$enable_term getNet]
if {$enable_net eq "NULL"} {
  set enable_net [odb::dbNet_create $block $scan_enable_port]
  $enable_term connect $enable_net
}

proc scan_excluded {name patterns} {
  foreach pattern $patterns {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  return 0
}

# flops to swap
set swapped 0
set kept 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {[regexp {^(DFF|DHL|DLL|ASYNC)} $master_name] && [scan_excluded [$inst getName] $exclude]} {
    incr kept
    continue
  }
  if {![regexp {^DFF([HL])QN(x[0-9]+)_ASAP7_75t_(\w+)$} $master_name -> edge drive vt]} {
    if {[regexp {^(DFF|SDF|DHL|DLL|ASYNC)} $master_name] && ![string match SDF* $master_name]} {
      error "no scan twin for [$inst getName] ($master_name)"
    }
    continue
  }
  set scan_master [$db findMaster SDF${edge}${drive}_ASAP7_75t_${vt}]
  if {$scan_master eq "NULL"} {
    error "scan master SDF${edge}${drive}_ASAP7_75t_${vt} not found"
  }

  # The SDFH cells have the same QN polarity as DFFHQN, so D and QN keep their nets.
  set name [$inst getName]
  set nets {}
  foreach pin {D CLK QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  set location [$inst getLocation]
  set status [$inst getPlacementStatus]
  odb::dbInst_destroy $inst

  set scan_inst [odb::dbInst_create $block $scan_master $name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} {
      [$scan_inst findITerm $pin] connect $net
    }
  }
  [$scan_inst findITerm SE] connect $enable_net
  if {$status ne "NONE" && $status ne "UNPLACED"} {
    $scan_inst setLocation {*}$location
    $scan_inst setPlacementStatus $status
  }
  incr swapped
}

# Clock gates: the test enable goes to scan enable in place of its tie.
set gates 0
set ties {}
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} continue
  set test_pin [$inst findITerm SE]
  set old_net [$test_pin getNet]
  if {$old_net eq $enable_net} continue
  $test_pin disconnect
  $test_pin connect $enable_net
  if {$old_net ne "NULL"} {
    lappend ties $old_net
  }
  incr gates
}

# tie cells left without loads
foreach net [lsort -unique $ties] {
  set loads 0
  set drivers {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      lappend drivers [$iterm getInst]
    } else {
      incr loads
    }
  }
  if {$loads == 0 && [llength [$net getBTerms]] == 0} {
    foreach driver $drivers {
      odb::dbInst_destroy $driver
    }
    odb::dbNet_destroy $net
  }
}

puts "scan swap: $swapped flops to scan flops, $kept kept, $gates clock gates on $scan_enable_port"
