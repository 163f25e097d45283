# DESIGN
# One corner's libraries are loaded in each session, because a view written with
# several loaded takes the slow corner's clock-to-output at every corner.
set ::env(SDC_FOR_VIEWS) 1
set ::clock_tree_built 1
set load_db $::env(RESULTS_DIR)/8_final.odb
source $::env(SCRIPTS_DIR)/load.tcl

file mkdir $results/views
if {[info exists ::env(VIEW_SPEF)] && $::env(VIEW_SPEF) ne ""} {
  # Parasitics from the extractor that sign-off runs (flow/scripts/extract.tcl).
  if {![file readable $::env(VIEW_SPEF)]} {
    puts stderr "abstract: no parasitics $::env(VIEW_SPEF)"
    exit 1
  }
  read_spef $::env(VIEW_SPEF)
} else {
  # The extraction is written out and read back, because the timer does not take
  # the extracted wires directly and the views would otherwise leave them out
  # (a partition's clock arrival read 98 to 120 ps instead of 139 to 165).
  extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
  write_spef $results/views/$::env(DESIGN)_$::env(VIEW_CORNER).spef
  read_spef $results/views/$::env(DESIGN)_$::env(VIEW_CORNER).spef
}

# PHYSICAL VIEW
# The top crosses a partition on M7 alone, so every layer that the partition
# uses is closed over its whole area.
if {$::env(VIEW_CORNER) eq $::env(LEF_CORNER)} {
  write_abstract_lef -bloat_occupied_layers $results/views/$::env(DESIGN).lef
}

# TIMING VIEW
set view_name $::env(DESIGN)_$::env(VIEW_CORNER)
write_timing_model -library_name $view_name -cell_name $::env(DESIGN) $results/views/$view_name.lib
