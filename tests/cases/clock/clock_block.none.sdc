set clock_limit ""
source [file join [file dirname [info script]] clock_block.tcl]
