# Top pin sides: headers west, results east, register port and clock north, scan south
source $::env(SLICE_FLOW_DIR)/outline.tcl

set plan [flow_plan]
lassign [dict get $plan die] die_left die_bottom die_right die_top
lassign [dict get $plan band] band_bottom band_top
set centre_x [dict get $plan centre_x]
set channel_left [expr { $centre_x - $::centre_channel / 2.0 + 0.5 }]
set channel_right [expr { $centre_x + $::centre_channel / 2.0 - 0.5 }]

# The clock enters on M5 straight above the centre channel, where its trunk runs down to the engine.
set clock_x [expr { round(($centre_x - 0.012) / 0.048) * 0.048 + 0.012 }]
place_pin -pin_name clk -layer M5 -location [list $clock_x [expr { $die_top - 0.1 }]] \
  -pin_size {0.024 0.2} -force_to_die_boundary

# Header and result pins span the band on M6, which crosses the prefix and next-hop tables.
set_io_pin_constraint -pin_names [get_ports {hdr_valid hdr_data[*]}] \
  -region left:[expr { $band_bottom + 1.0 }]-[expr { $band_top - 1.0 }]
set_io_pin_constraint -pin_names [get_ports {res_valid res_data[*]}] \
  -region right:[expr { $band_bottom + 1.0 }]-[expr { $band_top - 1.0 }]

# register port and resets over the centre channel on the north edge
set_io_pin_constraint -pin_names [get_ports {reg_* rst_n}] -region top:$channel_left-$channel_right

# scan over the centre channel on the south edge
set_io_pin_constraint -pin_names [get_ports {scan_*}] -region bottom:$channel_left-$channel_right
