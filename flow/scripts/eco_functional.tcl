set load_db $::env(ECO_BASE)/8_final.odb
set load_corners 1
set ::clock_tree_built 1
source $::env(SCRIPTS_DIR)/load.tcl
source $::env(ECO_TOOL_TCL)
set extraction_rules $::env(PLATFORM_DIR)/rcx_patterns.rules

# RELEASED CELLS
proc cell_places {} {
  global block
  set places [dict create]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] ne "CORE_SPACER"} {
      dict set places [$inst getName] [list [$master getName] {*}[$inst getLocation]]
    }
  }
  return $places
}

remove_fillers
set before [cell_places]

# NEW NETLIST
take_netlist $::env(ECO_TARGET) $::env(SDC_FILE) $extraction_rules

# REPAIR OF THE CHANGE
# Released cells that stay are held: repairs size and buffer only what the
# change brought, and only new cells are legalized.
set held {}
foreach inst [$block getInsts] {
  if {[dict exists $before [$inst getName]]} {
    $inst setDoNotTouch 1
    lappend held $inst
  }
}
global_route -start_incremental
estimate_parasitics -global_routing
repair_design
repair_timing -setup -setup_margin $::env(SETUP_MARGIN)
repair_timing -hold -hold_margin $::env(HOLD_MARGIN)
set statuses {}
foreach inst $held {
  lappend statuses [$inst getPlacementStatus]
  $inst setPlacementStatus LOCKED
}
detailed_placement
foreach inst $held status $statuses {
  $inst setPlacementStatus $status
}
global_route -end_incremental

# ROUTE
detailed_route -output_drc $reports/functional_route_drc.rpt -verbose 1
routed_repair $::env(SETUP_MARGIN) $::env(HOLD_MARGIN) $extraction_rules
foreach inst $held {
  $inst setDoNotTouch 0
}

# FIGURES
set after [cell_places]
set added 0
set removed 0
set resized 0
set moved 0
dict for {name place} $before {
  if {![dict exists $after $name]} {
    incr removed
    continue
  }
  set now [dict get $after $name]
  if {[lindex $now 0] ne [lindex $place 0]} {
    incr resized
  }
  if {[lrange $now 1 2] ne [lrange $place 1 2]} {
    incr moved
  }
}
dict for {name place} $after {
  if {![dict exists $before $name]} {
    incr added
  }
}
set summary [open $reports/functional_summary.rpt w]
puts $summary "$::env(DESIGN) functional change: $added cells added, $removed removed, $resized resized, $moved moved"
foreach corner {slow fast} {
  puts $summary [format "%s functional change: %s corner setup WNS %.1f ps, hold WNS %.1f ps" $::env(DESIGN) $corner \
    [worst_slack -max -corner $corner] [worst_slack -min -corner $corner]]
}
close $summary

write_db $results/8_route.odb
