# Engine pins: banks 0 and 1 on the north edge, banks 2 and 3 on the south
# edge (west bank in the west half), lookups in on the west edge and results
# out on the east edge, as the slice's data flows west to east.

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_x1 [expr {[$die xMax] / double($dbu)}]
set die_y1 [expr {[$die yMax] / double($dbu)}]
set middle [expr {$die_x1 / 2}]
set edge_margin 1.0

# bank ports
set_io_pin_constraint -pin_names {b0_*} -region top:$edge_margin-$middle
set_io_pin_constraint -pin_names {b1_*} -region top:$middle-[expr {$die_x1 - $edge_margin}]
set_io_pin_constraint -pin_names {b2_*} -region bottom:$edge_margin-$middle
set_io_pin_constraint -pin_names {b3_*} -region bottom:$middle-[expr {$die_x1 - $edge_margin}]

# lookup in, clock, reset and scan on the west edge; clock and reset in its middle
set y_middle [expr {$die_y1 / 2}]
set_io_pin_constraint -pin_names {clk rst_n scan_en} -region left:[expr {$y_middle - 1.0}]-[expr {$y_middle + 1.0}]
set_io_pin_constraint -pin_names {lkp_* scan_in* scan_out*} -region left:$edge_margin-[expr {$die_y1 - $edge_margin}]

# Results and the register port on the east edge, above and below the
# learn-queue macros that stand in the middle of that edge.
set macro_clearance 12.0
set_io_pin_constraint -pin_names {lres_*} -region right:[expr {$y_middle + $macro_clearance}]-[expr {$die_y1 - $edge_margin}]
set_io_pin_constraint -pin_names {csr_*} -region right:$edge_margin-[expr {$y_middle - $macro_clearance}]
