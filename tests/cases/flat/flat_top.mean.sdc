set period 500
set hold_uncertainty 8
set propagated 1
set mean_budget 1
source [file join [file dirname [info script]] flat_top.tcl]
