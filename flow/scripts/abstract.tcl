# Abstract views of a routed level for the top: LEF, and Liberty for one corner
# a session (FIB_VIEW_CORNER slow, typical or fast). With several corners loaded
# every view would get the slow corner's clock-to-output, which hides hold at the top.

set corner $::env(FIB_VIEW_CORNER)
set view_dir $::env(FIB_VIEW_DIR)
file mkdir $view_dir

set corner_libs [dict create \
  slow $::env(WC_NLDM_LIB_FILES) \
  typical $::env(TC_NLDM_LIB_FILES) \
  fast $::env(BC_NLDM_LIB_FILES)]
if {![dict exists $corner_libs $corner]} {
  error "unknown view corner $corner"
}

# A trial view for an early top run may come from the tree's database, with
# placement estimates for the wires.
set stage [expr {[info exists ::env(FIB_VIEW_STAGE)] ? $::env(FIB_VIEW_STAGE) : "6_final"}]
read_db $::env(RESULTS_DIR)/$stage.odb
# The macros' Liberty: the flow's (ADDITIONAL_LIBS), or for a level with hardened blocks, whose
# flow reads their slow views alone, the views of this corner (FIB_VIEW_MACRO_LIBS).
set macro_libs [expr { [info exists ::env(FIB_VIEW_MACRO_LIBS)] ? $::env(FIB_VIEW_MACRO_LIBS) : $::env(ADDITIONAL_LIBS) }]
foreach lib [concat [dict get $corner_libs $corner] $macro_libs] {
  read_liberty $lib
}
if {$stage eq "6_final"} {
  read_spef $::env(RESULTS_DIR)/6_final.spef
} else {
  source $::env(LAYER_PARASITICS_FILE)
  estimate_parasitics -placement
}

# The views carry no driving cell, which would count into every arc. The partitions' SDCs leave
# theirs out under FIB_ABSTRACT_VIEW; the top's SDC sets one on every input, so any set_driving_cell
# is ignored while the SDC is read.
set ::env(FIB_ABSTRACT_VIEW) 1
set ::clock_tree_built 1
rename set_driving_cell abstract_set_driving_cell
proc set_driving_cell { args } {
  incr ::abstract_driving_cells
}
set ::abstract_driving_cells 0
read_sdc $::env(FIB_SDC_FILE)
rename set_driving_cell {}
rename abstract_set_driving_cell set_driving_cell
if { $::abstract_driving_cells > 0 } {
  puts "abstract: $::abstract_driving_cells set_driving_cell commands of the SDC left out of the view"
}
set_propagated_clock [all_clocks]

# the ports that the SDC's clocks are defined on (clk, and at the top reg_clk as well)
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_ports [get_full_name $source]
  }
}
set clock_ports [lsort -unique $clock_ports]
if { [llength $clock_ports] == 0 } {
  error "abstract: the SDC defines no clock on a port"
}

write_timing_model -library_name $::env(DESIGN_NAME)_$corner \
  $view_dir/$::env(DESIGN_NAME)_$corner.lib

# write_timing_model gives each arc one table, from the late (max) path and without the SDC's
# derates; the top applies its own derates to the view. For hold at the top, the fast view's
# clock-to-output arcs must carry the early path: here the late path through the level's clock
# tree is about 15 ps longer than the early one at every output, which hid hold misses out of the
# level that flat timing across the levels shows. So the fast view's clock-to-output tables are
# moved by the difference between the early and the late arrival at each output's driver, both
# measured without derates, as the model is written.
proc port_driver_pin { port_name } {
  set bterm [[ord::get_db_block] findBTerm $port_name]
  set drivers {}
  foreach iterm [[$bterm getNet] getITerms] {
    if { [$iterm isOutputSignal] } {
      lappend drivers [get_pins [$iterm getName]]
    }
  }
  return $drivers
}

proc early_shift_of_outputs {} {
  set shifts [dict create]
  foreach port [get_ports -filter "direction == output"] {
    set name [get_full_name $port]
    set drivers [port_driver_pin $name]
    if { [llength $drivers] != 1 } {
      error "abstract: output $name has [llength $drivers] drivers"
    }
    set shift {}
    foreach edge {rise fall} {
      set early [get_property $drivers arrival_min_$edge]
      set late [get_property $drivers arrival_max_$edge]
      # an output that no clock reaches reads INF and -INF, which Tcl takes as doubles
      if { ![string is double -strict $early] || ![string is double -strict $late]
           || abs($early) > 1e20 || abs($late) > 1e20 } {
        set shift {}
        break
      }
      lappend shift [expr { $early - $late }]
    }
    # outputs from constants (the top's reserved result bits) or without a clocked driver have no
    # clock-to-output arc
    if { [llength $shift] == 2 } {
      dict set shifts $name $shift
    }
  }
  return $shifts
}

proc shift_clock_to_output { lib_file shifts clock_ports } {
  set in [open $lib_file r]
  set lines [split [read $in] "\n"]
  close $in
  set pin ""
  set related ""
  set rising 0
  set table ""
  set moved [dict create]
  set out_lines {}
  foreach line $lines {
    if { [regexp {^\s*pin\("?([^")]+)"?\)\s*\{} $line -> name] } {
      set pin $name
      set rising 0
    } elseif { [regexp {^\s*timing\(\)} $line] } {
      set related ""
      set rising 0
    } elseif { [regexp {^\s*related_pin\s*:\s*"?([^";]+)"?} $line -> name] } {
      set related $name
    } elseif { [regexp {^\s*timing_type\s*:\s*rising_edge} $line] } {
      set rising [expr { $related in $clock_ports && [dict exists $shifts $pin] }]
    } elseif { [regexp {^\s*(cell_rise|cell_fall|rise_transition|fall_transition|rise_constraint|fall_constraint)\(} $line -> kind] } {
      set table $kind
    } elseif { $rising && $table in {cell_rise cell_fall} && [regexp {^(\s*values\(")([^"]*)("\).*)$} $line -> head numbers tail] } {
      set shift [lindex [dict get $shifts $pin] [expr { $table eq "cell_rise" ? 0 : 1 }]]
      set values {}
      foreach value [split $numbers ","] {
        lappend values [format "%.5f" [expr { max(0.0, [string trim $value] + $shift) }]]
      }
      set line "$head[join $values ,]$tail"
      dict lappend moved $pin $table
      set table ""
    }
    lappend out_lines $line
  }
  dict for {name shift} $shifts {
    if { ![dict exists $moved $name] || [llength [dict get $moved $name]] != 2 } {
      error "abstract: the clock-to-output tables of $name were not found in $lib_file"
    }
  }
  set out [open $lib_file w]
  puts -nonewline $out [join $out_lines "\n"]
  close $out
  return [dict size $moved]
}

# Input slew budget. The setup and hold constraints of the view are scalars, written for an ideal
# transition at the input (the views carry no driving cell), and the level was closed with a BUFx4
# driving each input. A slow edge at the input delays the level's first cell beyond what the view
# shows: a top buffer of drive 2 at 378 ps on a bank's scan input took that input's path 59 ps
# past the view's slack in flat timing. Each input but the clocks therefore carries a max_transition
# (FIB_VIEW_INPUT_SLEW, ps; the same in every corner's view), which the top's repair and sign-off
# hold it to.
proc limit_input_slew { lib_file limit clock_ports } {
  set in [open $lib_file r]
  set lines [split [read $in] "\n"]
  close $in
  set out_lines {}
  set limited 0
  set pin ""
  foreach line $lines {
    lappend out_lines $line
    if { [regexp {^(\s*)pin\("?([^")]+)"?\)\s*\{} $line -> indent name] } {
      set pin $name
    } elseif { $pin ne "" && [regexp {^(\s*)direction\s*:\s*input\s*;} $line -> indent] } {
      if { $pin ni $clock_ports } {
        lappend out_lines "${indent}max_transition : [format %.1f $limit];"
        incr limited
      }
      set pin ""
    } elseif { [regexp {^\s*direction\s*:} $line] } {
      set pin ""
    }
  }
  if { $limited == 0 } {
    error "abstract: no input pin found in $lib_file"
  }
  set out [open $lib_file w]
  puts -nonewline $out [join $out_lines "\n"]
  close $out
  return $limited
}

# a copy's library name, so that the top can read it beside the original
proc rename_library { lib_file name } {
  set in [open $lib_file r]
  set text [read $in]
  close $in
  if { ![regsub {library\s*\(\s*"?[^")]+"?\s*\)} $text "library ($name)" text] } {
    error "abstract: no library name in $lib_file"
  }
  set out [open $lib_file w]
  puts -nonewline $out $text
  close $out
}

set input_slew [expr { [info exists ::env(FIB_VIEW_INPUT_SLEW)] ? $::env(FIB_VIEW_INPUT_SLEW) : 60.0 }]
set limited [limit_input_slew $view_dir/$::env(DESIGN_NAME)_$corner.lib $input_slew $clock_ports]
puts [format "abstract: %s view, max_transition %.1f ps on %d inputs" $corner $input_slew $limited]

# The fast view's clock-to-output tables carry the early path (hold at the top). The slow view
# keeps the late path for setup, and a second slow view with the early path
# (DESIGN_slow_early.lib) serves the top's hold repair at the slow corner as the corner's min
# library; sign-off reads the slow view alone.
if { $corner in {fast slow} } {
  set target $view_dir/$::env(DESIGN_NAME)_$corner.lib
  if { $corner eq "slow" } {
    set target $view_dir/$::env(DESIGN_NAME)_slow_early.lib
    file copy -force $view_dir/$::env(DESIGN_NAME)_$corner.lib $target
    rename_library $target $::env(DESIGN_NAME)_slow_early
  }
  unset_timing_derate
  set shifts [early_shift_of_outputs]
  set total 0.0
  set largest 0.0
  dict for {name shift} $shifts {
    foreach value $shift {
      set total [expr { $total + $value }]
      set largest [expr { min($largest, $value) }]
    }
  }
  set moved [shift_clock_to_output $target $shifts $clock_ports]
  puts [format "abstract: %s, %d outputs' clock-to-output moved to the early path, mean %.1f ps, largest %.1f ps" \
    [file tail $target] $moved [expr { [dict size $shifts] ? $total / (2 * [dict size $shifts]) : 0.0 }] $largest]
  if { $moved == 0 } {
    error "abstract: no clock-to-output arc was moved"
  }
}
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $view_dir/$::env(DESIGN_NAME).lef
}
