# Flat timing of the slice across both levels: each level's final netlist and parasitics from its
# sign-off run, linked under the top and timed with the top's functional constraints.
#   FLAT_CORNER=SS FLAT_MODE=func sta -no_splash -exit scripts/flat_timing.tcl
# FLAT_TOP, FLAT_BANK and FLAT_ENGINE name the levels' sign-off folders; one corner and one mode
# (func or shift) a session, as sign-off times them. Port budgets count from the reference registers
# that the top's sign-off chose (its effective SDC). Fails on a missing file and on negative setup or hold slack.

proc setting { name default } {
  if { [info exists ::env($name)] && $::env($name) != "" } {
    return $::env($name)
  }
  return $default
}

set corner [setting FLAT_CORNER SS]
set mode [setting FLAT_MODE func]
set top_folder [setting FLAT_TOP build/signoff/fib_slice]
set bank_folder [setting FLAT_BANK build/signoff/fib_bank]
set engine_folder [setting FLAT_ENGINE build/signoff/fib_engine]
set sdc [setting FLAT_SDC flow/constraints/fib_slice_$mode.sdc]
set platform [setting FLOW_HOME /opt/orfs/flow]/platforms/asap7
set report [setting FLAT_REPORT build/checks/flat_timing_${mode}_$corner.rpt]

set corner_libs [dict create SS SS FF FF TT TT]
if { ![dict exists $corner_libs $corner] } {
  puts "FLAT FAIL unknown corner $corner (SS, TT or FF)"
  exit 1
}
if { $mode ni {func shift} } {
  puts "FLAT FAIL unknown mode $mode (func or shift)"
  exit 1
}

# inputs
set liberty {}
foreach group {AO INVBUF OA SEQ SIMPLE} {
  foreach vt {LVT RVT SLVT} {
    set found [lsort [glob -nocomplain \
      $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${corner}_nldm_2*.lib*]]
    lappend liberty [lindex $found 0]
  }
}
foreach memory {fakeram7_2048x39 fakeram_256x64 fakeram7_256x34 fakeregfile_32x46} {
  lappend liberty $platform/lib/NLDM/$memory.lib
}
set netlists [list $bank_folder/layout/final.v $engine_folder/layout/final.v $top_folder/layout/final.v]
set parasitics [dict create \
  "" $top_folder/parasitics/$corner.spef \
  u_engine $engine_folder/parasitics/$corner.spef]
foreach bank {u_bank0 u_bank1 u_bank2 u_bank3} {
  dict set parasitics $bank $bank_folder/parasitics/$corner.spef
}

set missing {}
foreach file [concat $liberty $netlists [dict values $parasitics] [list $sdc]] {
  if { $file == "" || ![file readable $file] } {
    lappend missing $file
  }
}
if { [llength $missing] } {
  foreach file $missing {
    puts "FLAT FAIL missing file: $file"
  }
  exit 1
}

# design
foreach file $liberty {
  read_liberty $file
}
foreach file $netlists {
  read_verilog $file
}
link_design fib_slice
dict for {instance file} $parasitics {
  if { $instance == "" } {
    read_spef $file
  } else {
    read_spef -path $instance $file
  }
}

# Port budgets as at the top's sign-off. The top's SDC counts them from the register nearest the
# mean clock arrival (at_mean_arrival); the top's sign-off sees only its own registers there, the
# partitions being views, but the flat design has every level's registers, whose mean is 20 to 25 ps
# later (the south banks' clock is late). So each at_mean_arrival of the SDC is replaced by the
# reference pin that the top's sign-off chose, read from its effective SDC of this mode and corner.
proc signoff_reference_pins { effective } {
  set pins [dict create]
  set file [open $effective]
  foreach line [split [read $file] "\n"] {
    if { [regexp {^set_(input|output)_delay .*-clock \[get_clocks \{(\S+)\}\].*-reference_pin \[get_pins \{([^\}]+)\}\]} \
          $line -> direction clock pin] } {
      if { [dict exists $pins $clock] && [dict get $pins $clock] != $pin } {
        puts "FLAT FAIL $effective has two reference pins for $clock"
        exit 1
      }
      dict set pins $clock $pin
    }
  }
  close $file
  return $pins
}

set effective $top_folder/timing/$mode/$corner/effective.sdc
if { ![file readable $effective] } {
  puts "FLAT FAIL missing file: $effective"
  exit 1
}
set reference_pins [signoff_reference_pins $effective]
set file [open $sdc]
set sdc_text [read $file]
close $file
foreach clock [regexp -all -inline {\[at_mean_arrival (\S+)\]} $sdc_text] {
  if { [string match {\[*} $clock] } {
    continue
  }
  if { ![dict exists $reference_pins $clock] } {
    puts "FLAT FAIL $effective names no reference pin for $clock"
    exit 1
  }
  set pin [dict get $reference_pins $clock]
  puts "flat: port budgets of $clock from $pin, as at the top's sign-off"
  set sdc_text [string map [list "\[at_mean_arrival $clock\]" "\[list -clock $clock -reference_pin \[get_pins {$pin}\]\]"] \
    $sdc_text]
}
if { [string first at_mean_arrival [regsub -all {#[^\n]*} $sdc_text ""]] >= 0 } {
  puts "FLAT FAIL an at_mean_arrival of $sdc was not replaced"
  exit 1
}
set flat_sdc [file rootname $report].sdc
set file [open $flat_sdc w]
puts -nonewline $file $sdc_text
close $file

# constraints as at sign-off, on the built tree
set ::env(SIGNOFF_MODE) $mode
set ::clock_tree_built 1
read_sdc $flat_sdc
set_propagated_clock [all_clocks]

# worst slack at each level's boundary
proc worst { paths } {
  set slack INF
  foreach path $paths {
    set value [get_property $path slack]
    if { $slack == "INF" || $value < $slack } {
      set slack $value
    }
  }
  return $slack
}

set out [open $report w]
set failed 0
set setup [worst [find_timing_paths -path_delay max -group_path_count 1]]
set hold [worst [find_timing_paths -path_delay min -group_path_count 1]]
puts $out "mode $mode corner $corner setup $setup hold $hold"
foreach partition {u_engine u_bank0 u_bank1 u_bank2 u_bank3} {
  set inputs [get_pins -of_objects [get_cells $partition] -filter "direction == input"]
  set outputs [get_pins -of_objects [get_cells $partition] -filter "direction == output"]
  puts $out [format "%-9s into: setup %s hold %s   out of: setup %s hold %s" $partition \
    [worst [find_timing_paths -through $inputs -path_delay max]] \
    [worst [find_timing_paths -through $inputs -path_delay min]] \
    [worst [find_timing_paths -through $outputs -path_delay max]] \
    [worst [find_timing_paths -through $outputs -path_delay min]]]
}

# mean clock arrival at the registers of each level
set arrivals [dict create]
foreach pin [all_registers -clock_pins] {
  set name [get_full_name $pin]
  set level top
  regexp {^(u_engine|u_bank[0-3])/} $name -> level
  set arrival [get_property $pin arrival_max_rise]
  if { $arrival != "INF" && $arrival != "-INF" } {
    dict lappend arrivals $level $arrival
  }
}
dict for {level values} $arrivals {
  puts $out [format "%-9s %6d registers, mean clock arrival %.1f ps" $level [llength $values] \
    [expr { [tcl::mathop::+ {*}$values] / [llength $values] }]]
}
close $out

report_checks -path_delay max -group_path_count 5 -format end >> $report
report_checks -path_delay min -group_path_count 5 -format end >> $report
report_checks -path_delay max -fields {slew cap fanout} -digits 1 >> $report
report_checks -path_delay min -fields {slew cap fanout} -digits 1 >> $report

set file [open $report]
puts [read $file]
close $file
if { $setup == "INF" || $hold == "INF" } {
  puts "FLAT FAIL no timed path"
  exit 1
}
if { $setup < 0 || $hold < 0 } {
  puts "FLAT FAIL mode $mode corner $corner setup $setup hold $hold"
  exit 1
}
puts "FLAT PASS mode $mode corner $corner setup $setup hold $hold"
