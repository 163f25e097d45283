set load_db $::env(RESULTS_DIR)/7_groute.odb
set load_corners 1
set ::clock_tree_built 1
source $::env(SCRIPTS_DIR)/load.tcl

# DETAILED ROUTE
read_guides $results/7_groute.guide
detailed_route -output_drc $reports/route_drc.rpt -verbose 1
# ROUTED REPAIR
# Extraction moves hold by some picoseconds against the global routes, so hold
# is repaired once more on the extracted wires, with the test controls free.
set extraction_rules $::env(PLATFORM_DIR)/rcx_patterns.rules
unset_case_analysis [get_ports $::env(SCAN_ENABLE_PORT)]
unset_case_analysis [get_ports test_mode]
repair_routed_timing -setup_margin $::env(SETUP_MARGIN) -hold_margin $::env(HOLD_MARGIN) \
  -extract_args [list -ext_model_file $extraction_rules]
read_sdc $::env(SDC_FILE)

# The repair's own routing can leave a marker or two, which are mended in
# place before the count.
finish_route
detailed_route -check_only -output_drc $reports/route_check.rpt
set check [open $reports/route_check.rpt]
set violations [regexp -all -line {^violation type} [read $check]]
close $check

# FILL
# Plain fillers only: decap cells laid after routing can break spacing to the
# wires above them.
filler_placement $::env(FILL_CELLS)
global_connect
check_placement

write_db $results/8_final.odb
write_def $results/8_final.def
write_verilog -remove_cells $::env(FILL_CELLS) $results/8_final.v

# EXTRACTED TIMING
# A short that routing left would stop the extraction. It is counted above and
# fails sign-off, so the timing reports are still written around it.
extract_parasitics -ext_model_file $extraction_rules -allow_connection_faults
write_spef $results/8_final.spef
report_checks -path_delay max -group_path_count 5 -sort_by_slack -format full_clock_expanded > $reports/route_setup.rpt
report_checks -path_delay min -group_path_count 5 -sort_by_slack -format full_clock_expanded > $reports/route_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/route_electrical.rpt
report_clock_skew > $reports/route_skew.rpt
report_clock_skew -hold >> $reports/route_skew.rpt

set wire_length 0
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
    set wire_length [expr {$wire_length + [[$net getWire] getLength]}]
  }
}
set summary [open $reports/route_summary.rpt w]
foreach corner {slow fast} {
  puts $summary [format "%s routed: %s corner setup WNS %.1f ps, TNS %.1f ps, hold WNS %.1f ps, TNS %.1f ps" \
    $::env(DESIGN) $corner \
    [worst_slack -max -corner $corner] [total_negative_slack -max -corner $corner] \
    [worst_slack -min -corner $corner] [total_negative_slack -min -corner $corner]]
}
puts $summary [format "%s routed: %d router violations, %.0f um of signal wire" \
  $::env(DESIGN) $violations [expr {$wire_length / double($dbu)}]]
close $summary
