# fib_engine, scan shift mode (times in ps, loads in fF)

set period 10000.0
set outside_max [expr {0.40 * $period}]
set outside_min 30.0

# shift clock
create_clock -name clk -period $period [get_ports clk]
set_clock_uncertainty -setup 27.0 [get_clocks clk]
set_clock_uncertainty -hold 8.0 [get_clocks clk]

# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# The learn-queue macros have one typical view, so they carry twice the cell derate.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeregfile_32x46]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeregfile_32x46]

# scan enable high for the whole of shift
set_case_analysis 1 [get_ports scan_en]

# port electrical environment
set data_inputs [get_ports {rst_n scan_in[*] lkp_* csr_req csr_write csr_addr[*] csr_wdata[*] b*_rsp_*}]
set data_outputs [get_ports {scan_out[*] lres_* csr_ack csr_rdata[*] b*_req_*}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y $data_inputs
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [get_ports {clk scan_en}]
set_load 10.0 $data_outputs

# port budgets from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set_input_delay {*}$outside -max $outside_max $data_inputs
set_input_delay {*}$outside -min $outside_min $data_inputs
set_output_delay {*}$outside -max $outside_max $data_outputs
set_output_delay {*}$outside -min 0.0 $data_outputs
