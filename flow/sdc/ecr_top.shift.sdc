set timing_mode shift
source [file join [file dirname [info script]] ecr_top.tcl]
