set clock_limit 60
source [file join [file dirname [info script]] clock_block.tcl]
