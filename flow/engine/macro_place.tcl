# Engine learn-queue macros: the two register files stand back to back near the
# middle of the east edge, where little traffic crosses west to east, so that
# each one's pin edge (152 pins on 16.8 um) opens onto free tracks: the west
# one's onto the logic, the east one's onto a strip along the core edge.
# Positions follow from the core and the macros' sizes.

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_x0 [expr {[$core xMin] / double($dbu)}]
set core_x1 [expr {[$core xMax] / double($dbu)}]
set core_y0 [expr {[$core yMin] / double($dbu)}]
set core_y1 [expr {[$core yMax] / double($dbu)}]

set back_gap $::env(FIB_MACRO_BACK_GAP)
set edge_strip $::env(FIB_MACRO_EDGE_STRIP)
set site_pitch 0.054
set m4_pitch 0.048

proc find_macro {block master_name pattern} {
  set found {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] && [$master getName] eq $master_name && [string match $pattern [$inst getName]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "expected one $master_name matching $pattern, found [llength $found]"
  }
  return [lindex $found 0]
}

set low [find_macro $block fakeregfile_32x46 *queue_lo*]
set high [find_macro $block fakeregfile_32x46 *queue_hi*]
set width [expr {[[$low getMaster] getWidth] / double($dbu)}]
set height [expr {[[$low getMaster] getHeight] / double($dbu)}]

# pair at half the core height, the strip's width from the east core edge
set pair_width [expr {2 * $width + $back_gap}]
set x [expr {$core_x1 - $edge_strip - $pair_width}]
set x [expr {floor($x / $site_pitch) * $site_pitch}]
set y [expr {($core_y0 + $core_y1 - $height) / 2}]
set y [expr {round($y / $m4_pitch) * $m4_pitch}]
set x_high [expr {ceil(($x + $width + $back_gap) / $site_pitch - 1e-6) * $site_pitch}]

# An upright macro's pins face west, a mirrored one's east.
place_macro -macro_name [$low getName] -location [list $x $y] -orientation R0
place_macro -macro_name [$high getName] -location [list $x_high $y] -orientation MY

# no cells between the backs
odb::dbBlockage_create $block [expr {round(($x + $width) * $dbu)}] [expr {round($y * $dbu)}] \
  [expr {round($x_high * $dbu)}] [expr {round(($y + $height) * $dbu)}]
foreach inst [list $low $high] {
  $inst setPlacementStatus FIRM
  lassign [$inst getLocation] ix iy
  puts [format "macro %-40s %s at (%.3f, %.3f)" [$inst getName] [$inst getOrient] \
    [expr {$ix / double($dbu)}] [expr {$iy / double($dbu)}]]
}

# Partition macros keep their M4 supply stripes horizontal under the M5 straps.
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set orient [$inst getOrient]
  if {$orient ni {R0 MY MX R180}} {
    error "macro [$inst getName] is placed $orient; only R0, MY, MX and R180 reach the M5 grid"
  }
}
