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

# FABRIC CLOCK
# The tester runs it in phase with the core clock, so the two are timed together in scan modes.
set fabric_period [expr {$scan_mode ? 10000 : 2000}]
create_clock -name fabric_clk -period $fabric_period [get_ports fabric_clk]
set_clock_uncertainty -setup [expr {$scan_mode ? 300 : 60}] [get_clocks fabric_clk]
set_clock_uncertainty -hold 8 [get_clocks fabric_clk]

# TEST CLOCK
set tck_period 20000
create_clock -name jtag_tck -period $tck_period [get_ports jtag_tck]
set_clock_uncertainty -setup 600 [get_clocks jtag_tck]
set_clock_uncertainty -hold 8 [get_clocks jtag_tck]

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

# Test mode is 1 in both scan modes, where the tester drives the resets and the
# clock gates are held open, and 0 in mission and MBIST modes.
set_case_analysis $scan_mode [get_ports test_mode]

# LOADS AND DRIVERS
# The north and south edges see 5 fF in mission modes and the tester's 10 fF in scan modes.
set edge_load [expr {$scan_mode ? 10 : 5}]
set_load $edge_load [get_ports {ing?_tready ing_release_*}]
set_load $edge_load [get_ports {egr_tvalid egr_tdata* egr_tkeep* egr_tuser* egr_tlast}]
set_load 10 [get_ports {ahb_hreadyout ahb_hrdata* ahb_hresp}]
set_load 10 [get_ports {jtag_tdo scan_out*}]

# Views of the top are written without drivers, because the chip's own nets drive its pins.
if {![info exists ::env(SDC_FOR_VIEWS)] || !$::env(SDC_FOR_VIEWS)} {
    set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
    set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [get_ports {core_clk fabric_clk jtag_tck}]
}

# DERATES
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# PORT BUDGETS
# Every port is held to 40% of the tester period in scan modes.
source /opt/signoff/sdc.tcl
set core_mean [at_mean_arrival core_clk]
set fabric_mean [at_mean_arrival fabric_clk]
set tck_mean [at_mean_arrival jtag_tck]
set tester_budget [expr {0.4 * $core_period}]

# INGRESS, NORTH EDGE
set ingress_budget [expr {$scan_mode ? $tester_budget : 400}]
set ingress_in [get_ports {ing?_tvalid ing?_tdata* ing?_tuser* ing?_tlast}]
set ingress_out [get_ports {ing?_tready ing_release_*}]
set_input_delay {*}$core_mean -max $ingress_budget $ingress_in
set_input_delay {*}$core_mean -min 0 $ingress_in
set_output_delay {*}$core_mean -max $ingress_budget $ingress_out
set_output_delay {*}$core_mean -min 0 $ingress_out

# EGRESS, SOUTH EDGE
set egress_budget [expr {$scan_mode ? $tester_budget : 450}]
set egress_in [get_ports egr_tready]
set egress_out [get_ports {egr_tvalid egr_tdata* egr_tkeep* egr_tuser* egr_tlast}]
set_input_delay {*}$core_mean -max $egress_budget $egress_in
set_input_delay {*}$core_mean -min 0 $egress_in
set_output_delay {*}$core_mean -max $egress_budget $egress_out
set_output_delay {*}$core_mean -min 0 $egress_out

# AHB-LITE, EAST END
set ahb_budget [expr {$scan_mode ? 0.4 * $fabric_period : 1000}]
set ahb_in [get_ports {ahb_hsel ahb_haddr* ahb_htrans* ahb_hwrite ahb_hsize* ahb_hwdata* ahb_hready}]
set ahb_out [get_ports {ahb_hreadyout ahb_hrdata* ahb_hresp}]
set_input_delay {*}$fabric_mean -max $ahb_budget $ahb_in
set_input_delay {*}$fabric_mean -min 0 $ahb_in
set_output_delay {*}$fabric_mean -max $ahb_budget $ahb_out
set_output_delay {*}$fabric_mean -min 0 $ahb_out

# JTAG, EAST END
# TDO leaves on the falling edge and is sampled on the next rising one.
set jtag_budget [expr {0.4 * $tck_period}]
set_input_delay {*}$tck_mean -max $jtag_budget [get_ports {jtag_tms jtag_tdi}]
set_input_delay {*}$tck_mean -min 0 [get_ports {jtag_tms jtag_tdi}]
set_output_delay {*}$tck_mean -max $jtag_budget [get_ports jtag_tdo]
set_output_delay {*}$tck_mean -min 0 [get_ports jtag_tdo]

# SCAN CHAINS, EAST END
set_input_delay {*}$core_mean -max $tester_budget [get_ports scan_in*]
set_input_delay {*}$core_mean -min 0 [get_ports scan_in*]
set_output_delay {*}$core_mean -max $tester_budget [get_ports scan_out*]
set_output_delay {*}$core_mean -min 0 [get_ports scan_out*]

if {!$scan_mode} {
    # The tester drives and reads the chain ends only at its 10 ns period. A chain
    # that ends in the west partition is about 600 um from its pin, a distance that
    # no mission path has to cover at 1 GHz.
    set_false_path -from [get_ports scan_in*]
    set_false_path -to [get_ports scan_out*]

    # A partition reads its scan inputs only while scan_en is high, and the mission
    # modes hold it low. The partition's equivalence proof with scan_en at 0, against
    # RTL that leaves scan_in unread, shows that nothing else reads them. The lockup
    # latches' half-cycle paths into those pins are therefore not timed here.
    set_false_path -to [get_pins u_part*/scan_in*]
}

# RESETS
# In scan modes the tester drives the resets straight into the logic, in step with its clock.
if {$scan_mode} {
    set_input_delay {*}$core_mean -max $tester_budget [get_ports core_rst_n]
    set_input_delay {*}$core_mean -min 0 [get_ports core_rst_n]
    set_input_delay {*}$fabric_mean -max [expr {0.4 * $fabric_period}] [get_ports fabric_rst_n]
    set_input_delay {*}$fabric_mean -min 0 [get_ports fabric_rst_n]
} else {
    set_input_delay {*}$core_mean 0 [get_ports core_rst_n]
    set_input_delay {*}$fabric_mean 0 [get_ports fabric_rst_n]

    # A reset port asserts at any time and reaches only its synchronizer in mission
    # modes. The bound keeps the first stage next to the pin. Hold is not checked,
    # because the port has no clock edge to hold against.
    set_max_delay $core_func_period -ignore_clock_latency -from [get_ports {core_rst_n fabric_rst_n}]
    set_false_path -hold -from [get_ports {core_rst_n fabric_rst_n}]
}

# The TCK reset clears the TAP directly and is asynchronous in every mode.
set_input_delay {*}$tck_mean 0 [get_ports jtag_trst_n]
set_max_delay $core_func_period -ignore_clock_latency -from [get_ports jtag_trst_n]
set_false_path -hold -from [get_ports jtag_trst_n]

# CROSSINGS
# Core and fabric are asynchronous in mission modes. A request or acknowledge level
# crosses through a two-stage synchronizer, and the held address, data and response
# beside it are read only once that level is seen. A bound of one core cycle keeps
# the held words ahead of the level. Hold between unrelated edges is not checked.
if {!$scan_mode} {
    set_max_delay $core_func_period -ignore_clock_latency -from [get_clocks fabric_clk] -to [get_clocks core_clk]
    set_false_path -hold -from [get_clocks fabric_clk] -to [get_clocks core_clk]
    set_max_delay $core_func_period -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks fabric_clk]
    set_false_path -hold -from [get_clocks core_clk] -to [get_clocks fabric_clk]
}

# TCK is asynchronous in every mode. The MBIST start and the status hold reach the
# core through synchronizers, and the TAP captures the status only while the core
# holds it. The same one-cycle bound applies, and hold is not checked.
set_max_delay $core_func_period -ignore_clock_latency -from [get_clocks jtag_tck] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks jtag_tck] -to [get_clocks core_clk]
set_max_delay $core_func_period -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks jtag_tck]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks jtag_tck]
