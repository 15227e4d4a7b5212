# Bank port pins in one order, shared by the bank and the engine.
#
# At the top each bank's pin face looks at the engine across a crossbar strip.
# When both ends hold the bank's port bits in the same order and at the same
# pitch, every crossbar net runs straight across the strip and no two cross,
# so the strip needs almost no horizontal tracks. The bank places the order
# along its south edge going west from its clock corner; the engine places it
# on its north and south edges going away from its middle line, in the
# direction that each bank's orientation at the top gives.

# pitch between neighbouring bank port pins: two M5 tracks
set ::fib_bank_pin_pitch 0.096

# Port bits named like the bank's request and response ports, after a prefix
# (none in the bank, b0_ to b3_ in the engine), sorted by port name and then
# by bit index. Both levels sort the same names, so both get the same order.
proc fib_bank_port_bits { block prefix } {
  set keyed {}
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if { ![string match "${prefix}req_*" $name] && ![string match "${prefix}rsp_*" $name] } {
      continue
    }
    set local [string range $name [string length $prefix] end]
    if { [regexp {^(.*)\[([0-9]+)\]$} $local -> base bit] } {
      lappend keyed [list $base $bit $local]
    } else {
      lappend keyed [list $local 0 $local]
    }
  }
  # lsort is stable: sorting by bit first and then by name keeps bits in order within a name
  set ordered [lsort -index 0 -ascii [lsort -index 1 -integer $keyed]]
  set names {}
  foreach entry $ordered {
    lappend names [lindex $entry 2]
  }
  return $names
}

# x of the layer's nearest vertical track at or below a coordinate (um)
proc fib_track_at_or_below { block layer_name x } {
  set dbu [$block getDbUnitsPerMicron]
  set layer [[[ord::get_db] getTech] findLayer $layer_name]
  set grid [$block findTrackGrid $layer]
  lassign [$grid getGridPatternX 0] origin count step
  set position [expr { round($x * $dbu) }]
  set index [expr { ($position - $origin) / $step }]
  return [expr { ($origin + $index * $step) / double($dbu) }]
}

# Places the bits in order on one horizontal edge ("bottom" or "top"),
# the first at x_first (on a track), each next one a pitch further in
# direction (+1 east, -1 west). Returns the x of the last pin.
proc fib_place_bank_port_row { block prefix names edge x_first direction layer_name } {
  set dbu [$block getDbUnitsPerMicron]
  set die [$block getDieArea]
  set y [expr { $edge eq "bottom" ? [$die yMin] / double($dbu) : [$die yMax] / double($dbu) }]
  set layer [[[ord::get_db] getTech] findLayer $layer_name]
  set width [expr { [$layer getWidth] / double($dbu) }]
  set x $x_first
  foreach name $names {
    place_pin -pin_name "${prefix}${name}" -layer $layer_name -location [list $x $y] \
      -pin_size [list $width [expr { 3.5 * $width }]] -force_to_die_boundary
    set last $x
    set x [expr { $x + $direction * $::fib_bank_pin_pitch }]
  }
  puts [format "pins: %d %s bits of %s on the %s edge from x %.3f to %.3f um" \
    [llength $names] $prefix [$block getName] $edge $x_first $last]
  return $last
}
