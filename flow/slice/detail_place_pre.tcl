# Buffers that the placement's repair put inside the tag FIFO's exclusive box
# (flow/slice/macro_place.tcl) serve its nets: they join its group, since the detailed
# placer cannot take a cell out of an exclusive region.
set block [ord::get_db_block]
set fifo_region [$block findRegion tag_fifo]
if { $fifo_region eq "NULL" } {
  error "no region tag_fifo"
}
set fifo_group [$block findGroup tag_fifo]
set fifo_box [lindex [$fifo_region getBoundaries] 0]
set adopted 0
foreach inst [$block getInsts] {
  if { [$inst getGroup] ne "NULL" || [$inst isFixed] || [[$inst getMaster] isBlock] } {
    continue
  }
  lassign [$inst getLocation] x y
  if { $x >= [$fifo_box xMin] && $x < [$fifo_box xMax] && $y >= [$fifo_box yMin] && $y < [$fifo_box yMax] } {
    $fifo_group addInst $inst
    incr adopted
  }
}
puts "tag FIFO: $adopted cells inside the box joined its group"
