set timing_mode func
source [file join [file dirname [info script]] ecr_partition.tcl]
