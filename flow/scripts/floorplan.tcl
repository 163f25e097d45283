set load_netlist $::env(RESULTS_DIR)/1_synth.v
source $::env(SCRIPTS_DIR)/load.tcl

foreach lib [[ord::get_db] getLibs] {
  set site [$lib findSite $::env(PLACE_SITE)]
  if {$site ne "NULL"} {
    break
  }
}
set site_width [expr {[$site getWidth] / double($dbu)}]
set row_height [expr {[$site getHeight] / double($dbu)}]

# CORE SIZE
# A partition keeps the strip's height, and its width follows from the
# synthesized cell and macro area at the starting utilization. The top's die is
# given by the strip.
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
puts [format "floorplan: cells %.1f um2, macros %.1f um2" $cell_area $macro_area]

set margin $::env(CORE_MARGIN)
if {[info exists ::env(CORE_UTILIZATION)] && $::env(CORE_UTILIZATION) ne ""} {
  set rows [expr {2 * int($::env(CORE_HEIGHT) / $row_height / 2)}]
  set core_height [expr {$rows * $row_height}]
  set core_area [expr {($cell_area + $macro_area) / ($::env(CORE_UTILIZATION) / 100.0)}]
  set sites [expr {int(ceil($core_area / $core_height / $site_width))}]
  set core_width [expr {$sites * $site_width}]
} else {
  set rows [expr {2 * int(($::env(DIE_HEIGHT) - 2 * $margin) / $row_height / 2)}]
  set sites [expr {int(($::env(DIE_WIDTH) - 2 * $margin) / $site_width)}]
  set core_height [expr {$rows * $row_height}]
  set core_width [expr {$sites * $site_width}]
}
set die_width [expr {$core_width + 2 * $margin}]
set die_height [expr {$core_height + 2 * $margin}]
puts [format "floorplan: core %.3f x %.3f um, die %.3f x %.3f um, %d rows" \
  $core_width $core_height $die_width $die_height $rows]

initialize_floorplan -site $::env(PLACE_SITE) \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]]
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl
set_layers

# MACROS, PINS
source $::env(MACRO_PLACEMENT_TCL)
source $::env(PIN_PLACEMENT_TCL)

# TAPS
tapcell -distance $::env(TAP_DISTANCE) \
  -tapcell_master $::env(TAP_CELL) \
  -endcap_master $::env(TAP_CELL) \
  -halo_width_x $::env(MACRO_ROW_HALO) \
  -halo_width_y $::env(MACRO_ROW_HALO)

report_design_area
write_db $results/2_floorplan.odb
