set_units -time ps -capacitance fF

# CLOCK
create_clock -name core_clk -period $period [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks core_clk]
set_clock_uncertainty -hold $hold_uncertainty [get_clocks core_clk]
if {$propagated && [info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# PORTS
if {[info exists mean_budget] && $mean_budget} {
    source /opt/signoff/sdc.tcl
    set budget_clock [at_mean_arrival core_clk]
} else {
    set budget_clock [list -clock core_clk]
}
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [get_ports din]
set_input_delay {*}$budget_clock 40 [get_ports din]
set_output_delay {*}$budget_clock 0 [get_ports dout]
set_load 5 [get_ports dout]

# DERATES
set_timing_derate -early 0.95
set_timing_derate -late 1.05
