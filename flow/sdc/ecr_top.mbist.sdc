set timing_mode mbist
source [file join [file dirname [info script]] ecr_top.tcl]
