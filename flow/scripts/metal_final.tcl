set ::clock_tree_built 1
# The spliced layout: its router markers, database, netlist and timing.
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEFS) $::env(MACRO_LEFS)] {
  read_lef $lef
}
define_corners slow fast
foreach lib $::env(LIB_FILES) {
  read_liberty -corner slow $lib
}
foreach lib $::env(FAST_LIB_FILES) {
  read_liberty -corner fast $lib
}
read_def $::env(METAL_FINAL_DEF)
read_sdc $::env(SDC_FILE)
source $::env(PLATFORM_DIR)/setRC.tcl

set results $::env(RESULTS_DIR)
set reports $::env(REPORTS_DIR)
detailed_route -check_only -output_drc $reports/route_check.rpt

# BLOCK PIN OPENINGS
# The change's wires must keep clear of the block's own wires in its pin
# openings, which the view does not show (flow/scripts/final.tcl).
if {[catch {exec python3 scripts/opening_intruders.py --top $::env(METAL_FINAL_DEF) --block $::env(OPENING_BLOCK) \
    --block-def $::env(OPENING_BLOCK_DEF) --block-lef $::env(OPENING_BLOCK_LEF) \
    --lef $::env(TECH_LEF) {*}$::env(SC_LEFS) --expect-none 2>@ stderr} found]} {
  puts stderr "metal: a wire touches the block's wires in a pin opening: $found"
  exit 1
}
set check [open $reports/route_check.rpt]
set violations [regexp -all -line {^violation type} [read $check]]
close $check

# TIMING
# The changed registers' paths, on the extracted wires.
extract_parasitics -for_timing -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
set ends [get_pins -of_objects [get_cells {u_ahb_bridge.ahb_hrdata[4]$_DFFE_PP_ u_ahb_bridge.ahb_hrdata[5]$_DFFE_PP_
  u_test_access.u_tap.data_shift[28]$_DFFE_PN0P_ u_test_access.u_tap.data_shift[29]$_DFFE_PN0P_}] -filter "direction == input"]
report_checks -to $ends -path_delay max -group_path_count 4 -corner slow -format full_clock_expanded > $reports/metal_setup.rpt
report_checks -to $ends -path_delay min -group_path_count 4 -corner fast -format full_clock_expanded > $reports/metal_hold.rpt

set summary [open $reports/metal_summary.rpt w]
puts $summary [format "%s metal: %d router markers; the design's worst setup slack %.1f ps at SS and hold slack %.1f ps at FF (layout tool)" \
  $::env(DESIGN) $violations [sta::worst_slack -max -corner slow] [sta::worst_slack -min -corner fast]]
puts $summary "$::env(DESIGN) metal: the changed registers' paths are in metal_setup.rpt and metal_hold.rpt"
close $summary

write_db $results/8_final.odb
write_verilog $results/8_final.v
