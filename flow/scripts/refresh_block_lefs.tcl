# The partitions' abstracts in the top's routed database, brought to their current LEF
# (ADDITIONAL_LEFS). A partition built again after the top's floorplan keeps its outline and
# pins, but its obstructions follow its last row of cells; sign-off compares each block's
# LEF with the one the layout was made with. A block master whose obstructions differ from its
# LEF's has the routed design written as DEF for refresh_block_def.tcl; a block whose size
# differs stops the script, as its placement and routing would no longer hold. Detailed
# routing afterwards mends any wire that the new obstructions meet.

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_2_route.odb 5_1_grt.sdc

set db [ord::get_db]
set tech [$db getTech]
set dbu [$tech getDbUnitsPerMicron]

# {macro {size {w h} obs {{layer x1 y1 x2 y2} ...} unread LINE}} of every MACRO in a LEF file
proc lef_macros {path} {
  set file [open $path]
  set macros [dict create]
  set macro ""
  set in_obs 0
  set layer ""
  foreach line [split [read $file] "\n"] {
    set words [regexp -all -inline {\S+} $line]
    if {![llength $words]} {
      continue
    }
    set key [lindex $words 0]
    if {$key eq "MACRO"} {
      set macro [lindex $words 1]
      dict set macros $macro size {}
      dict set macros $macro obs {}
      dict set macros $macro unread ""
    } elseif {$macro ne "" && $key eq "SIZE"} {
      dict set macros $macro size [list [lindex $words 1] [lindex $words 3]]
    } elseif {$macro ne "" && $key eq "OBS"} {
      set in_obs 1
    } elseif {$in_obs && $key eq "LAYER"} {
      set layer [lindex $words 1]
    } elseif {$in_obs && $key eq "RECT"} {
      if {[llength $words] != 6} {
        dict set macros $macro unread $line
        continue
      }
      dict set macros $macro obs [concat [dict get $macros $macro obs] \
        [list [list $layer {*}[lrange $words 1 4]]]]
    } elseif {$in_obs && $key eq "END"} {
      set in_obs 0
    } elseif {$in_obs} {
      dict set macros $macro unread $line
    } elseif {$key eq "END" && [lindex $words 1] eq $macro} {
      set macro ""
    }
  }
  close $file
  return $macros
}

proc box_key {layer x1 y1 x2 y2} {
  return [format "%s %d %d %d %d" $layer $x1 $y1 $x2 $y2]
}

proc lef_boxes {macro dbu} {
  set boxes {}
  foreach rect [dict get $macro obs] {
    lassign $rect layer x1 y1 x2 y2
    lappend boxes [box_key $layer [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}] \
      [expr {round($x2 * $dbu)}] [expr {round($y2 * $dbu)}]]
  }
  return $boxes
}

proc master_boxes {master} {
  set boxes {}
  foreach box [$master getObstructions] {
    lappend boxes [box_key [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  return $boxes
}

# the block masters whose obstructions differ from their LEF's
set differing {}
foreach path $::env(ADDITIONAL_LEFS) {
  dict for {name macro} [lef_macros $path] {
    set master [$db findMaster $name]
    if {$master eq "NULL" || ![$master isBlock]} {
      continue
    }
    if {[dict get $macro unread] ne ""} {
      error "refresh_block_lefs: unread obstruction of $name in $path: [dict get $macro unread]"
    }
    lassign [dict get $macro size] width height
    if {[expr {round($width * $dbu)}] != [$master getWidth] ||
        [expr {round($height * $dbu)}] != [$master getHeight]} {
      error "refresh_block_lefs: $name is $width x $height um in $path, not as placed"
    }
    if {[lsort [lef_boxes $macro $dbu]] eq [lsort [master_boxes $master]]} {
      puts "refresh_block_lefs: $name as in $path"
    } else {
      puts "refresh_block_lefs: $name differs from $path"
      lappend differing $name
    }
  }
}

# A frozen master keeps its obstructions (dbBox_destroy leaves them), so the routed design
# goes through DEF into a database read from the current LEFs
# (refresh_block_def.tcl); without a difference no DEF is written.
set def_file $::env(RESULTS_DIR)/5_2_route_lefs.def
file delete -force $def_file
if {[llength $differing]} {
  write_def $def_file
  puts "refresh_block_lefs: [llength $differing] block masters to take their LEF ([join $differing {, }]), $def_file"
} else {
  puts "refresh_block_lefs: every block master as in its LEF"
}
