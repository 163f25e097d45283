set_units -time ps -capacitance fF
set_timing_derate -early -cell_delay 0.92 [get_lib_cells */ecr_partition]
set_clock_uncertainty -hold 11 [get_pins u_part*/core_clk]
