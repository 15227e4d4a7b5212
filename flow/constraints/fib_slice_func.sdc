# fib_slice, functional mode (times in ps, loads in fF)

set core_period 888.9
set register_period 8000.0

# clocks
create_clock -name clk -period $core_period [get_ports clk]
create_clock -name reg_clk -period $register_period [get_ports reg_clk]
set_clock_uncertainty -setup 27.0 [get_clocks {clk reg_clk}]
set_clock_uncertainty -hold 8.0 [get_clocks {clk reg_clk}]

# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# The SRAM macros have one typical view, so they carry twice the cell derate.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram7_2048x39]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram7_2048x39]
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram_256x64]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram_256x64]

# Scan enable is held low at sign-off. The flow leaves it free so that shift paths get hold
# repair, but times no setup from it: it is static in this mode and has the 10 ns shift period
# otherwise.
if {[info exists ::env(SIGNOFF_MODE)]} {
  set_case_analysis 0 [get_ports scan_en]
} else {
  set_false_path -setup -from [get_ports scan_en]
}

# port electrical environment
set header_inputs [get_ports {hdr_valid hdr_data[*]}]
set result_outputs [get_ports {res_valid res_data[*]}]
set register_inputs [get_ports {reg_req reg_write reg_addr[*] reg_wdata[*]}]
set register_outputs [get_ports {reg_ack reg_rdata[*]}]
set register_scan_input [get_ports {scan_in[47]}]
set register_scan_output [get_ports {scan_out[47]}]
set core_scan_inputs [get_ports {scan_en scan_in[0]}]
set core_scan_outputs [get_ports {scan_out[0]}]
for {set chain 1} {$chain < 47} {incr chain} {
  set core_scan_inputs [concat $core_scan_inputs [get_ports "scan_in\[$chain\]"]]
  set core_scan_outputs [concat $core_scan_outputs [get_ports "scan_out\[$chain\]"]]
}

set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 4.0 [all_outputs]

# port budgets from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival clk]
set register_outside [at_mean_arrival reg_clk]

# headers and results
set_input_delay {*}$core_outside -max 400.0 $header_inputs
set_input_delay {*}$core_outside -min 0.0 $header_inputs
set_output_delay {*}$core_outside -max 355.0 $result_outputs
set_output_delay {*}$core_outside -min 0.0 $result_outputs

# register port
set_input_delay {*}$register_outside -max 4000.0 $register_inputs
set_input_delay {*}$register_outside -min 0.0 $register_inputs
set_output_delay {*}$register_outside -max 4000.0 $register_outputs
set_output_delay {*}$register_outside -min 0.0 $register_outputs

# scan ports: 40% of their clock's period outside; chain 47 is on reg_clk
set_input_delay {*}$core_outside -max [expr {0.40 * $core_period}] $core_scan_inputs
set_input_delay {*}$core_outside -min 0.0 $core_scan_inputs
set_output_delay {*}$core_outside -max [expr {0.40 * $core_period}] $core_scan_outputs
set_output_delay {*}$core_outside -min 0.0 $core_scan_outputs
set_input_delay {*}$register_outside -max [expr {0.40 * $register_period}] $register_scan_input
set_input_delay {*}$register_outside -min 0.0 $register_scan_input
set_output_delay {*}$register_outside -max [expr {0.40 * $register_period}] $register_scan_output
set_output_delay {*}$register_outside -min 0.0 $register_scan_output

# The resets are asserted asynchronously and reach only their synchronizers, whose release is
# bounded to one core period from the pin; a hold check on an asynchronous assertion means nothing.
set_max_delay $core_period -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
set_max_delay $core_period -ignore_clock_latency -from [get_ports reg_rst_n]
set_false_path -hold -from [get_ports reg_rst_n]

# clk and reg_clk are asynchronous. Every crossing goes through a synchronizer or is qualified by
# one, so each keeps a bound of one core period from its launching register, and no hold check.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks clk] -to [get_clocks reg_clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks reg_clk]
set_max_delay $core_period -ignore_clock_latency -from [get_clocks reg_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks reg_clk] -to [get_clocks clk]
