set period 500
set hold_uncertainty 8
set propagated 1
source [file join [file dirname [info script]] flat_top.tcl]

# The data input is left untimed, so its setup group holds no path.
set_false_path -from [get_ports din]
