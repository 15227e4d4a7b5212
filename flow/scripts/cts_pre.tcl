# Macro clock pins leave the clock net before the tree is built, so that the
# tree builder gives them no macro tree of their own; cts_post.tcl hangs them on
# the register tree.

set block [ord::get_db_block]
set clock_pin_names {clk rclk wclk}
set ::macro_clock_pins {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach iterm [$inst getITerms] {
    set pin_name [[$iterm getMTerm] getName]
    set net [$iterm getNet]
    if {$pin_name ni $clock_pin_names || $net eq "NULL"} continue
    lappend ::macro_clock_pins [list [$inst getName] $pin_name [$net getName]]
    $iterm disconnect
  }
}
puts "cts: [llength $::macro_clock_pins] macro clock pins held off the tree"

# Every standard cell's clock pin (registers and clock gates) with its net before the
# tree, so that clock_sinks.tcl can find any that the tree builder leaves unconnected.
set ::clock_sink_pins {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} continue
  set iterm [$inst findITerm CLK]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} continue
  lappend ::clock_sink_pins [list [$inst getName] [[$iterm getNet] getName]]
}
puts "cts: [llength $::clock_sink_pins] register and clock-gate clock pins recorded"
