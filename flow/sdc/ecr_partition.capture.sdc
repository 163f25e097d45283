set timing_mode capture
source [file join [file dirname [info script]] ecr_partition.tcl]
