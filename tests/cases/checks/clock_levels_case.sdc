# clock of the clock levels cases, in ps as the kit's Liberty
create_clock -name clk -period 888.9 [get_ports clk]
set_input_transition 20 [get_ports clk]
