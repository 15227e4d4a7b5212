# Buffer tap ECO on the routed ECO variant of a partition. A setup path that runs down a
# high-fanout buffer tree (a reset or enable spread by placement buffers) reaches its last cell
# through every level of the tree: in the engine built at commit 5151f75, rst_n reached the clock
# gate enable _53227_/ENA through BUFx12, BUFx10 (47 loads) and BUFx6f (62 loads, a 98 ps edge at
# SS) and missed setup by 3.2 ps in sign-off. Every buffer of such a tree passes the same logic
# value, so the path's first cell after the tree may take its input from an earlier level of it.
#
# For each endpoint under FIB_ECO_TAP_MARGIN ps (default 4, as eco.tcl's setup margin) of setup
# at the slow corner (on the extracted wires of the variant's last finish, 6_final.spef), the worst
# path is read back from the endpoint. Where two or more non-inverting buffers drive one another
# in a row ahead of a cell input, that input moves to the output net of the earliest buffer of
# the row whose nearest pin lies within FIB_ECO_TAP_SPAN um (default 25) of the input, provided
# its arrival there is at least FIB_ECO_TAP_GAIN ps (default 10) earlier at the slow corner and
# every path through the moved input keeps FIB_ECO_TAP_HOLD ps (default 10) of hold at the fast
# corner after the same loss of delay. No cell is added or moved; the two nets of each moved
# input are routed again.

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_2_route.odb 5_1_grt.sdc

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set report_file $::env(REPORTS_DIR)/5_eco_buffer_tap.rpt
set rpt [open $report_file w]

set spef $::env(RESULTS_DIR)/6_final.spef
if {![file exists $spef]} {
  error "eco buffer tap: $spef is missing (the variant has no finish yet)"
}
foreach corner [sta::scenes] {
  read_spef -corner $corner $spef
}
set ::clock_tree_built 1
source $::env(FIB_SDC_FILE)
set_propagated_clock [all_clocks]

set margin [expr {[info exists ::env(FIB_ECO_TAP_MARGIN)] ? $::env(FIB_ECO_TAP_MARGIN) : 4.0}]
set span [expr {([info exists ::env(FIB_ECO_TAP_SPAN)] ? $::env(FIB_ECO_TAP_SPAN) : 25.0) * $dbu}]
set min_gain [expr {[info exists ::env(FIB_ECO_TAP_GAIN)] ? $::env(FIB_ECO_TAP_GAIN) : 10.0}]
set hold_keep [expr {[info exists ::env(FIB_ECO_TAP_HOLD)] ? $::env(FIB_ECO_TAP_HOLD) : 10.0}]

set corners [sta::scenes]
set slow [lindex $corners 0]
set fast [lindex $corners end]
puts $rpt "eco buffer tap: setup at $slow, hold at $fast, margin $margin ps"

proc is_buffer {inst} {
  set master [[$inst getMaster] getName]
  return [regexp {^(BUF|HB)[^_]*_ASAP7_75t_(R|L|SL)$} $master]
}

proc pin_arrival {pin scene side} {
  set value [get_property [get_pins $pin] arrival_${side}_rise]
  set fall [get_property [get_pins $pin] arrival_${side}_fall]
  if {$side eq "max"} {
    return [expr {max($value, $fall)}]
  }
  return [expr {min($value, $fall)}]
}

# the nearest distance from a point to a pin of a net (its driver or a load), dbu
proc net_distance {net x y} {
  set best 1e18
  foreach iterm [$net getITerms] {
    set box [[$iterm getInst] getBBox]
    set px [expr {([$box xMin] + [$box xMax]) / 2}]
    set py [expr {([$box yMin] + [$box yMax]) / 2}]
    set best [expr {min($best, abs($px - $x) + abs($py - $y))}]
  }
  return $best
}

# endpoints under the margin, worst first
set endpoints {}
foreach path [find_timing_paths -path_delay max -scenes $slow -group_path_count 200 -endpoint_path_count 1 \
                -slack_max [expr {$margin}]] {
  # the path's pins from its start, read while the path stands (a later timing query frees it)
  set pins {}
  foreach point [get_property $path points] {
    lappend pins [get_full_name [get_property $point pin]]
  }
  lappend endpoints [list [get_property $path slack] [get_full_name [get_property $path endpoint]] $pins]
}
puts $rpt "eco buffer tap: [llength $endpoints] endpoints under $margin ps of setup"
if {[llength $endpoints] == 0} {
  puts $rpt "eco buffer tap: nothing to do, the routed database is kept as it is"
}

set moves {}
set moved_pins [dict create]
foreach entry $endpoints {
  lassign $entry slack endpoint pins
  # runs of buffers: a buffer's input and output follow one another in the path
  set index 0
  set count [llength $pins]
  set run {}
  set best ""
  while {$index < $count} {
    set name [lindex $pins $index]
    set iterm [$block findITerm $name]
    if {$iterm ne "NULL" && [$iterm isInputSignal] && [is_buffer [$iterm getInst]] && $index + 1 < $count} {
      set out [$block findITerm [lindex $pins [expr {$index + 1}]]]
      if {$out ne "NULL" && [$out getInst] eq [$iterm getInst]} {
        lappend run $out
        incr index 2
        continue
      }
    }
    # a cell input after a run of two or more buffers
    if {$iterm ne "NULL" && [$iterm isInputSignal] && [llength $run] >= 2} {
      set box [[$iterm getInst] getBBox]
      set x [expr {([$box xMin] + [$box xMax]) / 2}]
      set y [expr {([$box yMin] + [$box yMax]) / 2}]
      set here_max [pin_arrival $name $slow max]
      set here_min [pin_arrival $name $fast min]
      # the earliest buffer output of the run within the span, other than the last
      foreach out [lrange $run 0 end-1] {
        set net [$out getNet]
        if {[net_distance $net $x $y] > $span} continue
        set out_name "[[$out getInst] getName]/[[$out getMTerm] getName]"
        set gain [expr {$here_max - [pin_arrival $out_name $slow max]}]
        set loss_min [expr {$here_min - [pin_arrival $out_name $fast min]}]
        set hold [get_property [get_pins $name] slack_min]
        if {$gain < $min_gain} continue
        if {$hold - $loss_min < $hold_keep} {
          puts $rpt [format "eco buffer tap: %s to %s would leave %.1f ps of hold through it; kept" \
            $name [$net getName] [expr {$hold - $loss_min}]]
          continue
        }
        set best [list $iterm $net $gain $loss_min]
        break
      }
      if {$best ne ""} break
    }
    set run {}
    incr index
  }
  if {$best eq ""} {
    puts $rpt [format "eco buffer tap: %s (%.1f ps): no buffer run to tap" $endpoint $slack]
    continue
  }
  lassign $best iterm net gain loss_min
  set pin_name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  if {[dict exists $moved_pins $pin_name]} continue
  dict set moved_pins $pin_name 1
  lappend moves [list $iterm $net]
  puts $rpt [format "eco buffer tap: %s (%.1f ps): %s from %s to %s, %.1f ps earlier at SS, %.1f ps at FF" \
    $endpoint $slack $pin_name [[$iterm getNet] getName] [$net getName] $gain $loss_min]
}

if {[llength $moves] > 0} {
  global_route -start_incremental
  set touched [dict create]
  foreach move $moves {
    lassign $move iterm net
    set old [$iterm getNet]
    dict set touched [$old getName] $old
    dict set touched [$net getName] $net
    $iterm disconnect
    $iterm connect $net
  }
  dict for {name net} $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  puts $rpt "eco buffer tap: [llength $moves] inputs moved, wires of [dict size $touched] nets removed for routing again"
  global_route -end_incremental

  set route_args [list -output_drc $::env(REPORTS_DIR)/5_eco_buffer_tap_drc.rpt -verbose 1]
  if {[info exists ::env(OR_SEED)]} {
    lappend route_args -or_seed $::env(OR_SEED)
  }
  # The router computes every pin's access again, and a pin of a net that was not touched can then
  # find no access point beside the kept wires (DRT-1231, here the scan enable of
  # u_result.store[1019]). The wires of such a pin's net are removed as well, and the routing runs
  # again, at most FIB_ECO_TAP_ROUTE_TRIES times (default 5).
  set tries [expr {[info exists ::env(FIB_ECO_TAP_ROUTE_TRIES)] ? $::env(FIB_ECO_TAP_ROUTE_TRIES) : 5}]
  for {set try 1} {1} {incr try} {
    utl::redirectStringBegin
    set failed [catch {detailed_route {*}$route_args} result]
    set log [utl::redirectStringEnd]
    puts -nonewline $log
    if {!$failed} {
      break
    }
    set pins {}
    foreach {line pin} [regexp -all -inline {Pin (\S+) does not have access point} $log] {
      # the name as the database holds it, brackets escaped
      lappend pins $pin
    }
    if {$result ne "DRT-1231" || [llength $pins] == 0 || $try >= $tries} {
      error "eco buffer tap: detailed routing failed on try $try: $result"
    }
    foreach pin [lsort -unique $pins] {
      set iterm [$block findITerm $pin]
      if {$iterm eq "NULL"} {
        error "eco buffer tap: pin $pin of the router's message is not in the design"
      }
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net isSpecial]} {
        error "eco buffer tap: pin $pin without access point is on no signal net"
      }
      set wire [$net getWire]
      if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
      }
      puts $rpt "eco buffer tap: routing try $try: $pin has no access point; wires of [$net getName] removed"
    }
  }
  if {![design_is_routed]} {
    error "eco buffer tap: nets left unrouted"
  }
}
orfs_write_db $::env(RESULTS_DIR)/5_2_route.odb
close $rpt
set in [open $report_file]
puts [read $in]
close $in
