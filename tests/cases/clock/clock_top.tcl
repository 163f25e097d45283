set_units -time ps -capacitance fF

# CLOCK
create_clock -name core_clk -period 1000 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]
if {$propagated && [info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}
if {$clock_limit ne ""} {
    set_max_transition {*}$limit_flags $clock_limit [all_clocks]
}

# PORTS
set_case_analysis 0 [get_ports test_mode]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [get_ports {din test_mode}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [get_ports clk]
set_input_delay -clock core_clk 40 [get_ports din]
set_output_delay -clock core_clk 0 [get_ports dout]
set_load 5 [get_ports dout]
