# MACROS
# Four SRAMs along the north edge and four along the south, at the outer end of
# the partition, so that the lane and drain registers have the inner end. Each
# pair is mirrored so that its pins face one shared channel.

set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $::env(SRAM_MASTER)} {
    lappend macros [$inst getName]
  }
}
set macros [lsort -dictionary $macros]
if {[llength $macros] != 8} {
  error "partition floorplan: found [llength $macros] $::env(SRAM_MASTER) macros, expected 8"
}

set master [[$block findInst [lindex $macros 0]] getMaster]
set macro_width [expr {[$master getWidth] / double($dbu)}]
set macro_height [expr {[$master getHeight] / double($dbu)}]
set channel $::env(MACRO_CHANNEL)

set core [$block getCoreArea]
set core_left [expr {[$core xMin] / double($dbu)}]
set core_bottom [expr {[$core yMin] / double($dbu)}]
set core_right [expr {[$core xMax] / double($dbu)}]
set core_top [expr {[$core yMax] / double($dbu)}]

# Puts a macro's signal pins on the M4 tracks, and their column halfway
# between two M5 tracks. A column that lies on an M5 track gets a via stack on
# every pin, and the stacks of neighbouring pins break M5 spacing. The macro
# moves toward its pin channel, by whole sites, to find that place.
proc snap_macro {name x y orientation} {
  global block dbu site_width
  place_macro -macro_name $name -location [list $x $y] -orientation $orientation -exact
  set inst [$block findInst $name]
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] eq "SIGNAL"} {
      break
    }
  }
  set pin_y [[$iterm getBBox] yCenter]
  set track_grid [[$block findTrackGrid [[ord::get_db_tech] findLayer M4]] getGridY]
  set nearest [lindex $track_grid 0]
  foreach track $track_grid {
    if {abs($track - $pin_y) < abs($nearest - $pin_y)} {
      set nearest $track
    }
  }
  set shift_y [expr {($nearest - $pin_y) / double($dbu)}]

  set pin_x [[$iterm getBBox] xCenter]
  set macro_box [$inst getBBox]
  set toward [expr {abs($pin_x - [$macro_box xMin]) < abs($pin_x - [$macro_box xMax]) ? -1 : 1}]
  set m5_grid [[$block findTrackGrid [[ord::get_db_tech] findLayer M5]] getGridX]
  set m5_first [lindex $m5_grid 0]
  set m5_pitch [expr {[lindex $m5_grid 1] - $m5_first}]
  set site [expr {round($site_width * $dbu)}]
  set tolerance [expr {max(1, ($site % $m5_pitch) / 2)}]
  set steps 0
  while {$steps < 16} {
    set offset [expr {($pin_x + $toward * $steps * $site - $m5_first) % $m5_pitch}]
    if {abs($offset - $m5_pitch / 2) <= $tolerance} {
      break
    }
    incr steps
  }
  set shift_x [expr {$toward * $steps * $site_width}]

  $inst setPlacementStatus PLACED
  place_macro -macro_name $name -location [list [expr {$x + $shift_x}] [expr {$y + $shift_y}]] \
    -orientation $orientation -exact
}

# MACRO ROWS
set block_left [expr {$core_right - 4 * $macro_width - 2 * $channel}]
set block_left [expr {$core_left + floor(($block_left - $core_left) / $site_width) * $site_width}]
set columns [list \
  $block_left \
  [expr {$block_left + $macro_width + $channel}] \
  [expr {$block_left + 2 * $macro_width + $channel}] \
  [expr {$block_left + 3 * $macro_width + 2 * $channel}]]
set north_y [expr {$core_top - $macro_height - 0.05}]
set south_y [expr {$core_bottom + 0.05}]

# Sorted by name, banks 2p and 2p+1 hold parity p and share a channel.
foreach column {0 1 2 3} north_orient {MY R0 MY R0} south_orient {R180 MX R180 MX} {
  snap_macro [lindex $macros $column] [lindex $columns $column] $north_y $north_orient
  snap_macro [lindex $macros [expr {$column + 4}]] [lindex $columns $column] $south_y $south_orient
}

# PIN CHANNELS
# Global placement holds logic in a channel to a low density, so that the
# macros' pins can still be reached.
foreach {west east} {0 1 2 3 4 5 6 7} {
  set west_box [[$block findInst [lindex $macros $west]] getBBox]
  set east_box [[$block findInst [lindex $macros $east]] getBBox]
  set blockage [odb::dbBlockage_create $block \
    [$west_box xMax] [$west_box yMin] [$east_box xMin] [$west_box yMax]]
  $blockage setMaxDensity $::env(MACRO_CHANNEL_DENSITY)
}
