# fib_engine, functional mode (times in ps, loads in fF)

set period 888.9
set outside_max [expr {0.40 * $period}]
set outside_min 30.0

# core clock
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

# Scan enable is held low at sign-off. The flow leaves it free so that shift
# paths get hold repair, but times no setup from it: it is static in this mode
# and has the 10 ns shift period otherwise.
if {[info exists ::env(SIGNOFF_MODE)]} {
  set_case_analysis 0 [get_ports scan_en]
} else {
  set_false_path -setup -from [get_ports scan_en]
}

# port electrical environment
set data_inputs [get_ports {rst_n scan_en scan_in[*] lkp_* csr_req csr_write csr_addr[*] csr_wdata[*] b*_rsp_*}]
set data_outputs [get_ports {scan_out[*] lres_* csr_ack csr_rdata[*] b*_req_*}]
# Abstract views are written without a driving cell, which would otherwise count into every arc.
if {![info exists ::env(FIB_ABSTRACT_VIEW)]} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y $data_inputs
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [get_ports clk]
}
set_load 10.0 $data_outputs

# port budgets from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set_input_delay {*}$outside -max $outside_max $data_inputs
set_input_delay {*}$outside -min $outside_min $data_inputs
set_output_delay {*}$outside -max $outside_max $data_outputs
set_output_delay {*}$outside -min 0.0 $data_outputs
