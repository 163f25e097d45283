# BUMPS
# Bumps sit at a 50 um pitch over the strip, centred on it, and alternate VDD
# and VSS in both directions. Each bump feeds every M9 strap of its net under
# its pad, and those points are written as the supply sources for the drop
# analysis.

set pitch $::env(BUMP_PITCH)
set pad $::env(BUMP_PAD)
set die [$block getDieArea]
set die_width [expr {[$die dx] / double($dbu)}]
set die_height [expr {[$die dy] / double($dbu)}]
set columns [expr {int($die_width / $pitch) + 1}]
set rows [expr {int($die_height / $pitch) + 1}]
set first_x [expr {($die_width - ($columns - 1) * $pitch) / 2.0}]
set first_y [expr {($die_height - ($rows - 1) * $pitch) / 2.0}]

# Centres of each net's M9 straps.
set top_layer [[ord::get_db_tech] findLayer $::env(BUMP_LAYER)]
foreach net_name {VDD VSS} {
  set straps {}
  foreach wire [[$block findNet $net_name] getSWires] {
    foreach box [$wire getWires] {
      if {[$box getTechLayer] eq $top_layer} {
        lappend straps [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
      }
    }
  }
  set strap_centres($net_name) [lsort -unique -real $straps]
}

set sources [open $reports/power_sources.toml w]
set bumps [dict create VDD 0 VSS 0]
set points [dict create VDD {} VSS {}]
for {set row 0} {$row < $rows} {incr row} {
  for {set column 0} {$column < $columns} {incr column} {
    set net_name [expr {($row + $column) % 2 == 0 ? "VDD" : "VSS"}]
    set x [expr {$first_x + $column * $pitch}]
    set y [expr {$first_y + $row * $pitch}]
    dict incr bumps $net_name
    foreach strap $strap_centres($net_name) {
      if {abs($strap - $x) <= $pad / 2.0} {
        dict lappend points $net_name [format {["%s", %.3f, %.3f]} $::env(BUMP_LAYER) $strap $y]
      }
    }
  }
}
foreach net_name {VDD VSS} {
  puts $sources "sources.$net_name = \[[join [dict get $points $net_name] {, }]\]"
  puts [format "bumps: %d %s bumps, %d feed points on %s" \
    [dict get $bumps $net_name] $net_name [llength [dict get $points $net_name]] $::env(BUMP_LAYER)]
}
close $sources
