set load_db $::env(RESULTS_DIR)/6_cts.odb
set load_corners 1
set ::clock_tree_built 1
source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/fences.tcl
set_wire_rc -clock -layer $::env(CLOCK_WIRE_LAYER)

# SCAN MODE HOLD
# This session reads the capture constraints alone, because the mission modes'
# hold exceptions on the reset ports and the clock crossings would outlive a
# second read_sdc. Scan enable is left free, so that shift paths are repaired
# too. Paths from the other inputs and to the other outputs have the same
# budgets as in the mission modes and were repaired there. The scan ports have
# no check in the mission modes, so their paths are repaired here.
unset_case_analysis [get_ports $::env(SCAN_ENABLE_PORT)]
set other_inputs {}
foreach port [all_inputs] {
  if {[get_name $port] ni $::env(SCAN_HOLD_PORTS) && ![string match "scan_in*" [get_name $port]]} {
    lappend other_inputs $port
  }
}
set other_outputs {}
foreach port [all_outputs] {
  if {![string match "scan_out*" [get_name $port]]} {
    lappend other_outputs $port
  }
}
set_false_path -hold -from $other_inputs
set_false_path -hold -to $other_outputs
estimate_parasitics -placement
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] 1
}
repair_timing -hold -hold_margin $::env(HOLD_MARGIN)

# Paths from the reset ports and scan inputs get a wider margin, because this
# session judges placement estimates: fabric_rst_n came out 10.8 ps worse at
# sign-off than here.
set_false_path -hold -from [all_registers]
repair_timing -hold -hold_margin $::env(SCAN_HOLD_MARGIN)

# The later sessions read the mission constraints, under which these paths
# have no hold check, and their setup repair took the buffers out again (the
# reset port then missed hold by 12.5 ps at sign-off). They are kept.
set kept 0
foreach inst [$block getInsts] {
  if {![dict exists $before [$inst getName]]} {
    $inst setDoNotTouch 1
    incr kept
  }
}
puts "scan hold: $kept hold buffers kept from later repairs"

clear_fences
detailed_placement
check_placement
global_connect

# REPORTS
estimate_parasitics -placement
report_checks -path_delay min -group_path_count 5 -sort_by_slack -format full_clock_expanded > $reports/scan_hold.rpt
set summary [open $reports/scan_hold_summary.rpt w]
foreach corner {slow fast} {
  puts $summary [format "%s scan hold: %s corner, hold WNS %.1f ps, TNS %.1f ps" \
    $::env(DESIGN) $corner [worst_slack -min -corner $corner] [total_negative_slack -min -corner $corner]]
}
close $summary

write_db $results/6_cts.odb
