set load_db $::env(RESULTS_DIR)/8_route.odb
set load_corners 1
set ::clock_tree_built 1
source $::env(SCRIPTS_DIR)/load.tcl

# SCAN MODE HOLD ON THE ROUTED WIRES
# The placement-stage session under the capture constraints judged estimates,
# and the wire-length repeaters and setup repairs after it changed the reset
# ports' paths: core_rst_n missed hold by 1.3 ps at sign-off. Those paths, the
# scan ports and the crossings are repaired again here on extracted wires,
# with scan enable free, by the routed repair, which routes what it changes.
if {$::env(ECO_SDC) ne ""} {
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
  set before [llength [$block getInsts]]
  routed_repair $::env(SETUP_MARGIN) $::env(ECO_HOLD_MARGIN) $::env(PLATFORM_DIR)/rcx_patterns.rules
  puts "eco: [expr {[llength [$block getInsts]] - $before}] cells added under $::env(ECO_SDC)"
  set summary [open $reports/eco_summary.rpt w]
  foreach corner {slow fast} {
    puts $summary [format "%s eco: %s corner, scan-mode hold WNS %.1f ps, TNS %.1f ps" \
      $::env(DESIGN) $corner [worst_slack -min -corner $corner] [total_negative_slack -min -corner $corner]]
  }
  close $summary
} else {
  set summary [open $reports/eco_summary.rpt w]
  puts $summary "$::env(DESIGN) eco: no changes, the level names no constraints for it"
  close $summary
}

write_db $results/8_eco.odb
