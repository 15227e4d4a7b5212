# Bank pins on the south edge, gathered at the east end: the inner corner when
# the bank sits in the top's north-west quadrant. Clock and reset take the corner.

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die_x1 [expr {[[$block getDieArea] xMax] / double($dbu)}]

# clock, reset and scan enable at the corner
set corner_x0 [expr {$die_x1 - 3.0}]
set corner_x1 [expr {$die_x1 - 1.0}]
set_io_pin_constraint -pin_names {clk rst_n scan_en} -region bottom:$corner_x0-$corner_x1

# request, response and scan data beside them
set data_width $::env(FIB_PIN_SPAN)
set data_x0 [expr {$corner_x0 - $data_width}]
set_io_pin_constraint -pin_names {req_* rsp_* scan_in* scan_out*} \
  -region bottom:$data_x0-$corner_x0
