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
unset_case_analysis [get_ports $::env(SCAN_ENABLE_PORT)]
unset_case_analysis [get_ports test_mode]
routed_repair $::env(SETUP_MARGIN) $::env(HOLD_MARGIN) $::env(PLATFORM_DIR)/rcx_patterns.rules

write_db $results/8_route.odb
