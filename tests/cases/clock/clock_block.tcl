set_units -time ps -capacitance fF

# CLOCK
create_clock -name core_clk -period 1000 [get_ports core_clk]
if {$clock_limit ne ""} {
    set_max_transition -clock_path $clock_limit [all_clocks]
}

# PORTS
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [get_ports core_clk]
set_input_delay -clock core_clk 400 [get_ports d_in]
set_output_delay -clock core_clk 400 [get_ports d_out]
