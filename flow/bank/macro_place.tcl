# Bank macro row along the north core edge. Each key macro (MY) faces its data
# macro (R0) across a pin channel, the two trie macros face each other, and the
# pairs stand back to back. Positions follow from the macros' own sizes.

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_x0 [expr {[$core xMin] / double($dbu)}]
set core_x1 [expr {[$core xMax] / double($dbu)}]
set core_y1 [expr {[$core yMax] / double($dbu)}]

set channel $::env(FIB_MACRO_CHANNEL)
set trie_channel $::env(FIB_TRIE_CHANNEL)
set back_gap $::env(FIB_MACRO_BACK_GAP)

# Macro x positions sit on the placement site, y positions on the M4 track
# pitch so that the macros' M4 pins stay on track.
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

# west to east: four key/data groups, then the trie pair next to the pin corner
set row {
  {fakeram_256x64  *key0*  MY}
  {fakeram7_256x34 *data0* R0}
  {fakeram_256x64  *key1*  MY}
  {fakeram7_256x34 *data1* R0}
  {fakeram_256x64  *key2*  MY}
  {fakeram7_256x34 *data2* R0}
  {fakeram_256x64  *key3*  MY}
  {fakeram7_256x34 *data3* R0}
  {fakeram_256x64  *trie0* MY}
  {fakeram_256x64  *trie1* R0}
}

set x $core_x0
set back_gaps {}
set pin_channels {}
foreach entry $row {
  lassign $entry master_name pattern orient
  set inst [find_macro $block $master_name $pattern]
  set master [$inst getMaster]
  set width [expr {[$master getWidth] / double($dbu)}]
  set height [expr {[$master getHeight] / double($dbu)}]

  set x [expr {ceil($x / $site_pitch - 1e-6) * $site_pitch}]
  set y [expr {floor(($core_y1 - $height) / $m4_pitch + 1e-6) * $m4_pitch}]
  if {$x + $width > $core_x1 + 1e-6} {
    error [format "macro row needs %.3f um from the core's west edge, the core is %.3f um wide" \
      [expr {$x + $width - $core_x0}] [expr {$core_x1 - $core_x0}]]
  }
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient
  $inst setPlacementStatus FIRM
  puts [format "macro %-24s %-16s %s at (%.3f, %.3f)" [$inst getName] $master_name $orient $x $y]

  # A mirrored macro's pins face east into the channel; an upright one's face west.
  set x [expr {$x + $width}]
  if {$orient eq "MY"} {
    set width_here [expr {[string match *trie* $pattern] ? $trie_channel : $channel}]
    lappend pin_channels [list $x $y [expr {$x + $width_here}] [expr {$y + $height}]]
    set x [expr {$x + $width_here}]
  } else {
    lappend back_gaps [list $x $y [expr {$x + $back_gap}] [expr {$y + $height}]]
    set x [expr {$x + $back_gap}]
  }
}
set row_east [expr {$x - $back_gap}]
puts [format "macro row: %.3f um of %.3f um core width" [expr {$row_east - $core_x0}] [expr {$core_x1 - $core_x0}]]

# no cells between macros that stand back to back
foreach box [lrange $back_gaps 0 end-1] {
  lassign $box x0 y0 x1 y1
  odb::dbBlockage_create $block [expr {round($x0 * $dbu)}] [expr {round($y0 * $dbu)}] \
    [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}]
}

# The placer would fill the pin channels with logic, which then blocks the
# vertical tracks that every macro pin needs; only repair buffers go there.
foreach box $pin_channels {
  lassign $box x0 y0 x1 y1
  set blockage [odb::dbBlockage_create $block [expr {round($x0 * $dbu)}] [expr {round($y0 * $dbu)}] \
    [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}]]
  $blockage setSoft
}

# Partition macros keep their M4 supply stripes horizontal under the M5 straps.
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set orient [$inst getOrient]
  if {$orient ni {R0 MY MX R180}} {
    error "macro [$inst getName] is placed $orient; only R0, MY, MX and R180 reach the M5 grid"
  }
}
