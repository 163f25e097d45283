set clock_limit 5
source [file join [file dirname [info script]] clock_block.tcl]
