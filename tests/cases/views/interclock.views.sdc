set_units -time ps -capacitance fF
set_timing_derate -early -cell_delay 0.92 [get_lib_cells */ecr_partition]
set_clock_uncertainty -setup [expr {$scan_mode ? 300 : $core_func_uncertainty}] -from [all_clocks] -to [get_clocks core_clk]
set_clock_uncertainty -hold 11 [get_pins u_part*/core_clk]
