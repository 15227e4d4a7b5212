# Bank pins on the south edge, gathered at the east end: the inner corner when
# the bank sits in the top's north-west quadrant. Clock, reset and scan enable
# take the corner; the request and response bits follow west of it in the order
# that the engine's pins for this bank share (flow/scripts/partition_pins.tcl),
# and the scan data pins close the row.

source flow/scripts/partition_pins.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die_x1 [expr {[[$block getDieArea] xMax] / double($dbu)}]

# clock, reset and scan enable at the corner
set corner_x0 [expr {$die_x1 - $::env(FIB_PIN_CORNER)}]
set corner_x1 [expr {$die_x1 - 1.0}]
set_io_pin_constraint -pin_names {clk rst_n scan_en} -region bottom:$corner_x0-$corner_x1

# request and response bits, one every two M5 tracks going west from the corner
set port_bits [fib_bank_port_bits $block ""]
set first_x [fib_track_at_or_below $block M5 [expr {$corner_x0 - 0.048}]]
set last_x [fib_place_bank_port_row $block "" $port_bits bottom $first_x -1 M5]

# scan data west of them
set scan_x1 [expr {$last_x - 0.5}]
set scan_x0 [expr {$scan_x1 - 4.0}]
set_io_pin_constraint -pin_names {scan_in* scan_out*} -region bottom:$scan_x0-$scan_x1
