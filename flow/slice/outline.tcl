# Slice outline and block positions, derived from the LEF sizes of the partitions and the top's macros.
# Sourced by the floorplan hooks; run by tclsh from slice.mk, it prints the die and core areas.

# Hooks are sourced inside a procedure, so these settings are global by name.

# placement grid
set ::site_width 0.054
set ::row_height 0.27
set ::m4_pitch 0.048

# Vertical pin layers M3 (0.036 um pitch) and M5 (0.048 um) share a grid every 0.144 um.
set ::pin_grid 0.144

# margins and channels (um)
set ::core_margin 1.08
set ::prefix_channel 10.8
set ::centre_channel 10.8
set ::crossbar_strip 11.88
set ::table_channel 8.64
set ::table_row_gap 2.16
set ::result_strip 10.8

proc lef_size { lef macro } {
  set file [open $lef]
  set inside 0
  while { [gets $file line] >= 0 } {
    if { [regexp "^\\s*MACRO\\s+$macro\\s*$" $line] } {
      set inside 1
    } elseif { $inside && [regexp {^\s*SIZE\s+([0-9.]+)\s+BY\s+([0-9.]+)} $line -> width height] } {
      close $file
      return [list $width $height]
    }
  }
  close $file
  error "no SIZE for $macro in $lef"
}

proc snap { value step } {
  return [format %.3f [expr { round(ceil($value / $step - 1e-6)) * $step }]]
}

# Lowest x at or above a value at which a copy mirrored in x has its M5 pins on the top's M5 tracks
# (offset 0.012 um in both). M3 pins of such a copy cannot be on track as well: the platform's M3
# and M5 track offsets are not symmetric under mirroring.
proc mirrored_on_track { value width } {
  set x [snap $value 0.048]
  while { abs(fmod($x + $width - 0.024, 0.048)) > 1e-6 && abs(fmod($x + $width - 0.024, 0.048) - 0.048) > 1e-6 } {
    set x [expr { $x + 0.006 }]
  }
  return [format %.3f $x]
}

# Returns a dict: die, core, band, and for each block {x y orientation} of its lower-left corner after
# orientation. Partitions stand exactly a channel apart; SRAM rows sit on the M4 pitch so that
# their M4 pins stay on track.
proc slice_plan { bank_lef engine_lef prefix_lef ram_lef } {
  global site_width row_height m4_pitch pin_grid core_margin prefix_channel centre_channel crossbar_strip
  global table_channel table_row_gap result_strip

  lassign [lef_size $bank_lef fib_bank] bank_width bank_height
  lassign [lef_size $engine_lef fib_engine] engine_width engine_height
  lassign [lef_size $prefix_lef fakeram7_2048x39] prefix_width prefix_height
  lassign [lef_size $ram_lef fakeram_256x64] ram_width ram_height

  # The middle band holds the engine with a crossbar strip above and below it.
  set band_height [expr { $engine_height + 2 * $crossbar_strip }]

  # columns: prefix table, west banks, centre channel, east banks
  set west_bank_x [snap [expr { $core_margin + $prefix_width + $prefix_channel }] $pin_grid]
  set east_bank_x [mirrored_on_track [expr { $west_bank_x + $bank_width + $centre_channel }] $bank_width]
  set core_right [snap [expr { $east_bank_x + $bank_width }] $site_width]
  set die_width [format %.3f [expr { $core_right + $core_margin }]]

  # rows: south banks, band, north banks
  set south_bank_y $core_margin
  set band_bottom [expr { $south_bank_y + $bank_height }]
  set band_top [format %.3f [expr { $band_bottom + $band_height }]]
  set north_bank_y $band_top
  set core_top [snap [expr { $north_bank_y + $bank_height }] $row_height]
  set die_height [format %.3f [expr { $core_top + $core_margin }]]

  dict set plan die [list 0 0 $die_width $die_height]
  dict set plan core [list $core_margin $core_margin $core_right $core_top]
  dict set plan band [list $band_bottom $band_top]

  # Every bank's pin face looks at the band, with its pins at the inner end next to the engine.
  dict set plan bank0 [list $west_bank_x $north_bank_y R0]
  dict set plan bank1 [list $east_bank_x $north_bank_y MY]
  dict set plan bank2 [list $west_bank_x $south_bank_y MX]
  dict set plan bank3 [list $east_bank_x $south_bank_y R180]

  # engine centred on the centre channel and in the band
  set centre_x [expr { $west_bank_x + $bank_width + $centre_channel / 2.0 }]
  set engine_x [snap [expr { $centre_x - $engine_width / 2.0 }] $pin_grid]
  set engine_y [snap [expr { $band_bottom + $crossbar_strip }] $m4_pitch]
  dict set plan engine [list $engine_x $engine_y R0]
  dict set plan centre_x $centre_x

  # prefix table upright on the west edge, centred on the band, pins facing east to the ingress logic
  set band_centre [expr { ($band_bottom + $band_top) / 2.0 }]
  set prefix_y [snap [expr { $band_centre - $prefix_height / 2.0 }] $m4_pitch]
  dict set plan prefix [list $core_margin $prefix_y MY]

  # Next-hop tables in two rows of facing pairs at the band's east end, result registers east of them.
  # The multicast table stands west of the upper pair and faces the engine's result edge.
  set right_ram_x [snap [expr { $core_right - $result_strip - $ram_width }] $site_width]
  set left_ram_x [snap [expr { $right_ram_x - $table_channel - $ram_width }] $site_width]
  set mcast_x [snap [expr { $left_ram_x - $table_channel - $ram_width }] $site_width]
  set upper_y [snap [expr { $band_top - $table_row_gap - $ram_height - $m4_pitch }] $m4_pitch]
  set lower_y [snap [expr { $band_bottom + $table_row_gap }] $m4_pitch]
  dict set plan nexthop0 [list $left_ram_x $upper_y MY]
  dict set plan nexthop1 [list $right_ram_x $upper_y R0]
  dict set plan nexthop2 [list $left_ram_x $lower_y MY]
  dict set plan nexthop3 [list $right_ram_x $lower_y R0]
  dict set plan mcast [list $mcast_x $upper_y R0]

  if { $upper_y - $lower_y < $ram_height } {
    error "band of $band_height um is too low for two rows of $ram_height um tables"
  }
  return $plan
}

# the plan for the LEFs that the flow has loaded
proc master_lef { name } {
  foreach lef [concat $::env(ADDITIONAL_LEFS)] {
    if { ![catch { lef_size $lef $name }] } {
      return $lef
    }
  }
  error "no LEF among ADDITIONAL_LEFS holds $name"
}

proc flow_plan {} {
  return [slice_plan [master_lef fib_bank] [master_lef fib_engine] \
    [master_lef fakeram7_2048x39] [master_lef fakeram_256x64]]
}

if { [info exists argv0] && [file tail $argv0] == "outline.tcl" } {
  lassign $argv bank_lef engine_lef prefix_lef ram_lef what
  set plan [slice_plan $bank_lef $engine_lef $prefix_lef $ram_lef]
  puts [dict get $plan $what]
}
