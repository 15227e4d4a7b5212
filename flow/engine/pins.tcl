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

# Bank ports: each bank's bits in the order and at the pitch of the bank's own
# pins (flow/scripts/partition_pins.tcl), starting FIB_BANK_PIN_INSET from the
# middle line, so that at the top every bit lies straight across the crossbar
# strip from its bank pin. Banks 0 and 2 (R0 and MX at the top) run west from
# the middle, banks 1 and 3 (MY and R180, mirrored in x) run east.
source flow/scripts/partition_pins.tcl
set inset $::env(FIB_BANK_PIN_INSET)
set west_first [fib_track_at_or_below $block M5 [expr {$middle - $inset}]]
set east_first [expr {[fib_track_at_or_below $block M5 [expr {$middle + $inset}]] + 0.048}]
foreach {bank edge first direction} [list 0 top $west_first -1 1 top $east_first 1 \
                                          2 bottom $west_first -1 3 bottom $east_first 1] {
  set bits [fib_bank_port_bits $block b${bank}_]
  set last [fib_place_bank_port_row $block b${bank}_ $bits $edge $first $direction M5]
  if {$last < $edge_margin || $last > $die_x1 - $edge_margin} {
    error "engine pins: bank $bank's bits run past the corner (x $last um)"
  }
}

# lookup in, clock, reset and scan on the west edge; clock and reset in its middle
set y_middle [expr {$die_y1 / 2}]
set_io_pin_constraint -pin_names {clk rst_n scan_en} -region left:[expr {$y_middle - 1.0}]-[expr {$y_middle + 1.0}]
set_io_pin_constraint -pin_names {lkp_* scan_in* scan_out*} -region left:$edge_margin-[expr {$die_y1 - $edge_margin}]

# Results and the register port on the east edge, above and below the
# learn-queue macros that stand in the middle of that edge.
set macro_clearance 12.0
set_io_pin_constraint -pin_names {lres_*} -region right:[expr {$y_middle + $macro_clearance}]-[expr {$die_y1 - $edge_margin}]
set_io_pin_constraint -pin_names {csr_*} -region right:$edge_margin-[expr {$y_middle - $macro_clearance}]
