set_units -time ps -capacitance fF
set scan_mode 0
set core_func_uncertainty 25
create_clock -name core_clk -period 833.3 [get_ports core_clk]
set_clock_uncertainty -setup 25 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]
set_input_delay 0 -clock core_clk [get_ports data]
set_output_delay 0 -clock core_clk [get_ports out]
