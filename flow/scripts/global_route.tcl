set load_db $::env(RESULTS_DIR)/6_cts.odb
set load_corners 1
set ::clock_tree_built 1
source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/fences.tcl

# NETS UP THE CHANNELS
# The clock leaf buffer of the lockup latches in a channel is fed from the
# corridor, up to 60 um below it. On M3 and M4 such nets left 0.25 ns of slew
# against 0.06 ns, so they run on the upper layers, as does any tie shared by
# several block pins.
set tie_nets {}
foreach region [$block getRegions] {
  if {$::env(TIE_NET_LAYERS) eq "" || [$region getRegionType] ne "EXCLUSIVE"} {
    continue
  }
  foreach inst [$region getRegionInsts] {
    foreach pin_name {CLK A} {
      set iterm [$inst findITerm $pin_name]
      if {$iterm ne "NULL" && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
        lappend tie_nets [[$iterm getNet] getName]
      }
    }
  }
}
foreach inst [$block getInsts] {
  if {$::env(TIE_NET_LAYERS) eq "" || ![string match "TIE*" [[$inst getMaster] getName]]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {![$iterm isOutputSignal] || $net eq "NULL"} {
      continue
    }
    # A tie beside its one pin needs no more than a stub.
    set block_pins 0
    foreach load [$net getITerms] {
      if {[[[$load getInst] getMaster] isBlock]} {
        incr block_pins
      }
    }
    if {$block_pins > 1} {
      lappend tie_nets [$net getName]
    }
  }
}
if {[llength $tie_nets] > 0} {
  set_net_routing -layers $::env(TIE_NET_LAYERS) [get_nets $tie_nets]
}
puts "global route: [llength $tie_nets] nets up the channels on upper layers"

# GLOBAL ROUTE
# The route stops on overflow, which must be cleared before detailed routing.
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) $::env(ROUTING_ADJUSTMENT)
global_route -congestion_report_file $reports/congestion.rpt -verbose

# TIMING REPAIR
# Only the nets that the repairs touch are routed again, so that the others
# keep the routes that were timed.
estimate_parasitics -global_routing
global_route -start_incremental
repair_design -max_wire_length $::env(MAX_WIRE_LENGTH)
repair_timing -setup -setup_margin $::env(SETUP_MARGIN)
unset_case_analysis [get_ports $::env(SCAN_ENABLE_PORT)]
unset_case_analysis [get_ports test_mode]
repair_timing -hold -hold_margin $::env(HOLD_MARGIN)
read_sdc $::env(SDC_FILE)

clear_fences
detailed_placement
check_placement
global_connect
global_route -end_incremental -congestion_report_file $reports/congestion.rpt

# ANTENNAS
# The kit's technology LEF has no antenna rules and its library no diode, so
# the check can only confirm that nothing is found.
set antennas [check_antennas -report_file $reports/antenna.rpt]
if {$antennas > 0} {
  error "global route: $antennas antenna violations, and the kit has no diode"
}

# REPORTS
estimate_parasitics -global_routing
report_checks -path_delay max -group_path_count 5 -sort_by_slack -format full_clock_expanded > $reports/groute_setup.rpt
report_checks -path_delay min -group_path_count 5 -sort_by_slack -format full_clock_expanded > $reports/groute_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/groute_electrical.rpt
set summary [open $reports/groute_summary.rpt w]
foreach corner {slow fast} {
  puts $summary [format "%s global route: %s corner setup WNS %.1f ps, TNS %.1f ps, hold WNS %.1f ps, TNS %.1f ps" \
    $::env(DESIGN) $corner \
    [worst_slack -max -corner $corner] [total_negative_slack -max -corner $corner] \
    [worst_slack -min -corner $corner] [total_negative_slack -min -corner $corner]]
}
close $summary

write_db $results/7_groute.odb
write_guides $results/7_groute.guide
