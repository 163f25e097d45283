set_units -time ps -capacitance fF

set scan_mode [expr {$timing_mode in {shift capture}}]

# CORE CLOCK
# The 1.2 GHz grade's mode files set its period and setup uncertainty first.
if {![info exists core_func_period]} {
    set core_func_period 1000
    set core_func_uncertainty 30
}
set core_period [expr {$scan_mode ? 10000 : $core_func_period}]
create_clock -name core_clk -period $core_period [get_ports core_clk]
set_clock_uncertainty -setup [expr {$scan_mode ? 300 : $core_func_uncertainty}] [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# CLOCK SLEW
# Clock pins are held to 60 ps at the typical corner. Edges at the slow corner
# are 1.5 times slower (0.149 against 0.225 ns on one data pin), so every pin
# of the clock trees is held to 90 ps, which binds at the slow corner.
set_max_transition -clock_path 90 [all_clocks]

# TEST CONTROLS
# Scan enable is 1 only while the tester shifts.
set_case_analysis [expr {$timing_mode eq "shift"}] [get_ports scan_en]

# Test mode is 1 in both scan modes and 0 in mission and MBIST modes, where it
# would otherwise block the macros' read data.
set_case_analysis $scan_mode [get_ports test_mode]

# LOADS AND DRIVERS
set_load 5 [all_outputs]

# Views of the partition are written without drivers, because the top's own nets drive its pins.
if {![info exists ::env(SDC_FOR_VIEWS)] || !$::env(SDC_FOR_VIEWS)} {
    set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
    set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [get_ports core_clk]
}

# DERATES
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# The register file has a typical view only, so it gets twice the margin of the standard cells.
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeregfile_128x64]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells */fakeregfile_128x64]

# HOP BUDGETS
# A hop is one register-to-register path of about 100 um, across one partition and the
# channel into the next partition's edge register. The sender gets 45% of the period
# and the receiver 50%, so at 1 GHz 420 ps and 470 ps are left inside after the 30 ps
# uncertainty, against about 250 ps for a clock-to-Q, 90 um of buffered wire and setup.
# The 80 ps that the two budgets hold back covers the channel wire and the skew between
# neighbouring partitions' clock pins.
source /opt/signoff/sdc.tcl
set core_mean [at_mean_arrival core_clk]
set hop_in [expr {0.50 * $core_period}]
set hop_out [expr {0.55 * $core_period}]

# CONTROL CHAIN
set_input_delay {*}$core_mean -max $hop_in [get_ports ctl_in_*]
set_input_delay {*}$core_mean -min 0 [get_ports ctl_in_*]
set_output_delay {*}$core_mean -max $hop_out [get_ports ctl_out_*]
set_output_delay {*}$core_mean -min 0 [get_ports ctl_out_*]

# LANES
set_input_delay {*}$core_mean -max $hop_in [get_ports lane_in_*]
set_input_delay {*}$core_mean -min 0 [get_ports lane_in_*]
set_output_delay {*}$core_mean -max $hop_out [get_ports lane_out_*]
set_output_delay {*}$core_mean -min 0 [get_ports lane_out_*]

# DRAIN
set_input_delay {*}$core_mean -max $hop_in [get_ports drain_in_*]
set_input_delay {*}$core_mean -min 0 [get_ports drain_in_*]
set_output_delay {*}$core_mean -max $hop_out [get_ports drain_out_*]
set_output_delay {*}$core_mean -min 0 [get_ports drain_out_*]

# MBIST STATUS
set_input_delay {*}$core_mean -max $hop_in [get_ports status_in_*]
set_input_delay {*}$core_mean -min 0 [get_ports status_in_*]
set_output_delay {*}$core_mean -max $hop_out [get_ports status_out_*]
set_output_delay {*}$core_mean -min 0 [get_ports status_out_*]

# SCAN CHAINS
set_input_delay {*}$core_mean -max $hop_in [get_ports scan_in*]
set_input_delay {*}$core_mean -min 0 [get_ports scan_in*]
set_output_delay {*}$core_mean -max $hop_out [get_ports scan_out*]
set_output_delay {*}$core_mean -min 0 [get_ports scan_out*]
