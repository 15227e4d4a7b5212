# Bump array over the slice and its feed points on the M9 straps, as signoff's power sources.
# Each rail has a bump every 50 um in x and y; the two rails form one checkerboard of 25 um, the
# VSS array offset from VDD by half a pitch both ways. The checkerboard is centred on the die, so
# that the north and the south banks, which mirror each other about the die's centre line, see the
# same bump rows: each bank then has a row of each rail over it and one just past its inner edge.
# (With both arrays counted from the die's corner, the south banks had one VSS row and the north
# banks one VDD row, and the south banks' VSS drop was the worst.) A bump's 16 um pad feeds every
# M9 strap of its net that runs under the pad, over the pad's whole length: each such strap gets a
# feed point every 4 um along the pad (five a strap).
#   openroad -exit -no_init flow/slice/bumps.tcl   (with SLICE_ODB set to a database with the grid)

set bump_pitch 50.0
set pad_size 16.0
set checker [expr { $bump_pitch / 2.0 }]

read_db $::env(SLICE_ODB)
set block [ord::get_db_block]
set dbu [expr { double([$block getDbUnitsPerMicron]) }]
set die [$block getDieArea]
set die_width [expr { [$die xMax] / $dbu }]
set die_height [expr { [$die yMax] / $dbu }]
set half_pad [expr { $pad_size / 2.0 }]
set feed_step 4.0

# The checkerboard's first bump in each direction: as many 25 um steps as fit between the pads'
# outer edges and the die's edges, the spare length shared equally on both sides. The rail with the
# first bump (VDD) then also has the last one, in both directions.
proc first_bump { length } {
  set span [expr { $length - $::pad_size }]
  set steps [expr { int(floor($span / $::checker + 1e-9)) }]
  if { $steps % 2 } {
    incr steps -1
  }
  return [expr { ($length - $steps * $::checker) / 2.0 }]
}
set x0 [first_bump $die_width]
set y0 [first_bump $die_height]
set bump_origins [dict create VDD [list $x0 $y0] VSS [list [expr { $x0 + $checker }] [expr { $y0 + $checker }]]]
puts [format "# checkerboard from (%.3f, %.3f) um, %.1f um a step" $x0 $y0 $checker]

dict for {net_name origin} $bump_origins {
  lassign $origin x_first y_first
  set net [$block findNet $net_name]

  # M9 strap centres of this net
  set straps {}
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if { [$box isVia] || [[$box getTechLayer] getName] != "M9" } {
        continue
      }
      lappend straps [list [expr { ([$box xMin] + [$box xMax]) / 2.0 / $dbu }] \
        [expr { [$box yMin] / $dbu }] [expr { [$box yMax] / $dbu }]]
    }
  }

  set points {}
  set bumps 0
  for { set x $x_first } { $x + $half_pad <= $die_width + 1e-6 } { set x [expr { $x + $bump_pitch }] } {
    for { set y $y_first } { $y + $half_pad <= $die_height + 1e-6 } { set y [expr { $y + $bump_pitch }] } {
      set fed 0
      foreach strap $straps {
        lassign $strap strap_x strap_y0 strap_y1
        if { abs($strap_x - $x) <= $half_pad && $y >= $strap_y0 && $y <= $strap_y1 } {
          for { set feed_y [expr { $y - $half_pad }] } { $feed_y <= $y + $half_pad } { set feed_y [expr { $feed_y + $feed_step }] } {
            if { $feed_y >= $strap_y0 && $feed_y <= $strap_y1 } {
              lappend points [format {%.3f %.3f} $strap_x $feed_y]
            }
          }
          incr fed
        }
      }
      if { !$fed } {
        error "$net_name bump at $x $y has no M9 strap under its pad"
      }
      incr bumps
    }
  }
  puts "# $net_name: $bumps bumps, [llength $points] feed points"
  foreach point $points {
    puts "source $net_name $point"
  }
}
