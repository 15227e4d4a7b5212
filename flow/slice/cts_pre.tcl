# Before the tree: the partitions' and the SRAMs' clock pins leave clk, so that the tree builder
# gives them no macro tree. cts_post.tcl puts the partitions on the trunk and the SRAMs on the
# register tree.

set block [ord::get_db_block]
set ::slice_partition_clock_pins {}
set ::slice_sram_clock_pins {}

foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { ![$master isBlock] } {
    continue
  }
  set iterm [$inst findITerm clk]
  if { $iterm == "NULL" || [$iterm getNet] == "NULL" } {
    continue
  }
  set entry [list [$inst getName] [[$iterm getNet] getName]]
  if { [$master getName] in {fib_bank fib_engine} } {
    lappend ::slice_partition_clock_pins $entry
  } else {
    lappend ::slice_sram_clock_pins $entry
  }
  $iterm disconnect
}

puts "cts: [llength $::slice_partition_clock_pins] partition and\
  [llength $::slice_sram_clock_pins] SRAM clock pins held off the tree"
if { [llength $::slice_partition_clock_pins] != 5 } {
  error "expected five partition clock pins, found [llength $::slice_partition_clock_pins]"
}
