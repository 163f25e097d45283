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
# Released cells are held in place and size throughout: only what the change
# brings is placed, repaired and legalized. A new cell may take the name of a
# released one that the change removed, so a cell counts as released only
# with its name, master and place.
global_route -start_incremental
take_netlist $::env(ECO_TARGET)
set held {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [dict get $before $name] eq [list [[$inst getMaster] getName] {*}[$inst getLocation]]} {
    lappend held [list $inst [$inst getPlacementStatus]]
    $inst setDoNotTouch 1
    $inst setPlacementStatus LOCKED
  }
}

# The new cells are spread among the held ones where routes have room, since
# the spine around them is the most crowded part of the strip.
global_placement -incremental -routability_driven -density $::env(ECO_PLACE_DENSITY) -keep_resize_below_overflow 0
detailed_placement

# REPAIR OF THE CHANGE
# New cells are repaired first. The change also loads released nets, so the
# paths it lengthens may then swap the threshold or size of released cells
# within their footprints, which keeps every place. The clock tree stays held.
estimate_parasitics -placement
repair_design
repair_timing -setup -setup_margin $::env(SETUP_MARGIN)
repair_timing -hold -hold_margin $::env(HOLD_MARGIN)
foreach cell $held {
  set inst [lindex $cell 0]
  set clock_cell 0
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
      set clock_cell 1
    }
  }
  $inst setDoNotTouch $clock_cell
}
repair_timing -setup -setup_margin $::env(SETUP_MARGIN) -match_cell_footprint -skip_cell_moves
detailed_placement
global_route -end_incremental

# ROUTE
detailed_route -output_drc $reports/functional_route_drc.rpt -verbose 1
routed_change_repair $::env(SETUP_MARGIN) $::env(HOLD_MARGIN) $extraction_rules
foreach cell $held {
  lassign $cell inst status
  $inst setDoNotTouch 0
  $inst setPlacementStatus $status
}

# FIGURES
set after [cell_places]
set resized 0
set moved 0
foreach cell $held {
  set name [[lindex $cell 0] getName]
  lassign [dict get $before $name] master x y
  lassign [dict get $after $name] now_master now_x now_y
  if {$now_master ne $master} {
    incr resized
  }
  if {$now_x != $x || $now_y != $y} {
    incr moved
  }
}
set added [expr {[dict size $after] - [llength $held]}]
set removed [expr {[dict size $before] - [llength $held]}]
set summary [open $reports/functional_summary.rpt w]
puts $summary "$::env(DESIGN) functional change: [llength $held] released cells kept ($resized resized in place, $moved moved), $added added, $removed removed"
foreach corner {slow fast} {
  puts $summary [format "%s functional change: %s corner setup WNS %.1f ps, hold WNS %.1f ps" $::env(DESIGN) $corner \
    [worst_slack -max -corner $corner] [worst_slack -min -corner $corner]]
}
close $summary

write_db $results/8_route.odb
