set period 500
set hold_uncertainty 8
set propagated 1
source [file join [file dirname [info script]] flat_top.tcl]
set_input_dealy -clock core_clk 0 [get_ports din]
