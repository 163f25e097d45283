set clock_limit ""
set limit_flags -clock_path
set propagated 1
source [file join [file dirname [info script]] clock_top.tcl]
