set timing_mode capture
set core_func_period 833.3
set core_func_uncertainty 25
source [file join [file dirname [info script]] ecr_top.tcl]
