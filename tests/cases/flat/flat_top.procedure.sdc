set period 500
set hold_uncertainty 8
set propagated 1
source [file join [file dirname [info script]] flat_top.tcl]

# A clock arrival procedure that keeps no list of registers to narrow
namespace eval ::clock_arrival {}
