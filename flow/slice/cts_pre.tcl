# Before the tree: the partitions' clock pins leave clk, so that the tree builder does not balance
# the top's registers against them. cts_post.tcl finds them unconnected and puts them on a trunk
# of their own. The SRAMs' clock pins leave it too (flow/scripts/cts_pre.tcl): the tree builder
# would give them a macro tree of their own, clocked well before the registers; cts_post.tcl
# hangs each on the register tree beside it.

set block [ord::get_db_block]
set partition_pins 0

foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { ![$master isBlock] } {
    continue
  }
  set iterm [$inst findITerm clk]
  if { $iterm == "NULL" || [$iterm getNet] == "NULL" } {
    continue
  }
  if { [$master getName] in {fib_bank fib_engine} } {
    incr partition_pins
    $iterm disconnect
  }
}

puts "cts: $partition_pins partition clock pins held off the tree"
if { $partition_pins != 5 } {
  error "expected five partition clock pins, found $partition_pins"
}

source flow/scripts/cts_pre.tcl
