set clock_limit 60
set limit_flags {}
set propagated 1
source [file join [file dirname [info script]] clock_top.tcl]
