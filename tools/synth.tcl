# SETTINGS
set top     $::env(DESIGN)
set results $::env(RESULTS_DIR)
set reports $::env(REPORTS_DIR)

set_thread_count $::env(THREADS)

# LIBRARIES
# The first Liberty sets the units, so the macros' views come last.
foreach lib $::env(SYNTH_LIBS) {
  read_liberty $lib
}
foreach lef $::env(SYNTH_LEFS) {
  read_lef $lef
}
set_dont_use $::env(DONT_USE_CELLS)

# REGISTERS
# Registers keep their names, count and polarity, so that the RTL check can pair them.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# DESIGN
set rtl_options [list -top $top]
foreach dir $::env(RTL_INCLUDE_DIRS) {
  lappend rtl_options -include $dir
}
foreach box $::env(SYNTH_BLACKBOXES) {
  lappend rtl_options -blackbox $box
}
read_rtl {*}$rtl_options {*}$::env(RTL_FILES)
read_sdc -read_dir $::env(SDC_READ_DIR) $::env(SYNTH_SDC)

# A change of the text is built as the earlier run built the same operators,
# so that its netlist differs from that run's only where the text does.
set like_options {}
if {[info exists ::env(SYNTH_LIKE)] && $::env(SYNTH_LIKE) ne ""} {
  set like_options [list -like $::env(SYNTH_LIKE)]
}
synthesize -effort $::env(SYNTH_EFFORT) -stages $results/synth_stages {*}$like_options
report_choices > $results/synth_choices.txt

# REPORTS
report_results
report_results > $reports/synth_results.rpt
report_cell_usage > $reports/synth_cells.rpt
report_design_area > $reports/synth_area.rpt
report_checks -path_count 5 > $reports/synth_checks.rpt

write_netlist $results/1_synth.v
