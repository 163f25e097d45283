set period 500
set hold_uncertainty 8
set propagated 0
source [file join [file dirname [info script]] flat_top.tcl]
