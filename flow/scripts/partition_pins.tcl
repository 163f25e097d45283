# PINS BY INTERFACE
# The inner edge (west in the partition's own frame) faces
# the spine. Every pin on the outer edge (east) sits at the height and on the
# layer of the inner pin that it meets in the next partition, so that a hop
# across a channel is one straight wire.

# Port names of a bus, bit 0 first.
proc bus_bits {name} {
  set bits {}
  foreach port [get_ports -quiet "${name}*"] {
    set port_name [get_name $port]
    if {[regexp "^${name}\\\[(\[0-9\]+)\\\]$" $port_name -> index]} {
      lappend bits [list $index $port_name]
    } elseif {$port_name eq $name} {
      lappend bits [list 0 $port_name]
    }
  }
  if {$bits eq {}} {
    error "partition pins: no port $name"
  }
  set names {}
  foreach bit [lsort -integer -index 0 $bits] {
    lappend names [lindex $bit 1]
  }
  return $names
}

# Adds one slot of a bus group to the pairs: inner pin and outer pin, either may be empty.
proc add_slot {inner_bus outer_bus slot width} {
  global pairs
  set inner_bits [expr {$inner_bus eq "" ? {} : [bus_bits $inner_bus]}]
  set outer_bits [expr {$outer_bus eq "" ? {} : [bus_bits $outer_bus]}]
  for {set bit 0} {$bit < $width} {incr bit} {
    set index [expr {$slot * $width + $bit}]
    lappend pairs [list [lindex $inner_bits $index] [lindex $outer_bits $index]]
  }
}

# EDGE PAIRS, SOUTH TO NORTH
set pairs {}
foreach name {reset mbist} {
  add_slot ctl_in_$name ctl_out_$name 0 1
}
foreach slot {0 1 2} {
  set outer_done [expr {$slot < 2 ? "status_in_done" : ""}]
  set outer_fail [expr {$slot < 2 ? "status_in_fail" : ""}]
  add_slot status_out_done $outer_done $slot 1
  add_slot status_out_fail $outer_fail $slot 8
}
foreach {field width} {valid 1 pair 1 tag 16 data 256} {
  add_slot drain_out_$field drain_in_$field 0 $width
}
foreach slot {0 1 2} {
  foreach {field width} {valid 1 read 1 addr 7 coef 32 data 128} {
    set outer [expr {$slot < 2 ? "lane_out_$field" : ""}]
    add_slot lane_in_$field $outer $slot $width
  }
}

# PIN SITES
# M6 runs the full height. M4 is used only between the macro rows, because the
# macros stand flush with the outer edge and block M4.
set edge_margin $::env(PIN_EDGE_MARGIN)
set macro_band [expr {$macro_height + $edge_margin}]
# M6 sites stay clear of the supply straps, which run to the edges on that
# layer every half pitch.
proc under_strap {y} {
  set half_pitch [expr {$::env(STRAP_PITCH) / 2.0}]
  set offset [expr {fmod($y - $::env(STRAP_OFFSET), $half_pitch)}]
  if {$offset < 0} {
    set offset [expr {$offset + $half_pitch}]
  }
  return [expr {min($offset, $half_pitch - $offset) < $::env(PIN_STRAP_CLEARANCE)}]
}

set sites {}
foreach {layer_name step low high} [list \
    M6 $::env(PIN_STEP_M6) $edge_margin [expr {$core_top - $edge_margin}] \
    M4 $::env(PIN_STEP_M4) $macro_band [expr {$core_top - $macro_band}]] {
  set layer [[ord::get_db_tech] findLayer $layer_name]
  set track_grid [[$block findTrackGrid $layer] getGridY]
  set count 0
  foreach track $track_grid {
    set y [expr {$track / double($dbu)}]
    if {$y >= $low && $y <= $high && $count % $step == 0 && !($layer_name eq "M6" && [under_strap $y])} {
      lappend sites [list $y $layer_name]
    }
    incr count
  }
}
set sites [lsort -real -index 0 $sites]

# Scan chains enter and leave between the macro rows, where the registers
# reach both edges, each chain at the height of its own slice.
set chains [llength [bus_bits scan_in]]
set scan_in_bits [bus_bits scan_in]
set scan_out_bits [bus_bits scan_out]
set scan_pairs {}
for {set chain 0} {$chain < $chains} {incr chain} {
  set target [expr {$macro_band + ($chain + 0.5) * ($core_top - 2 * $macro_band) / $chains}]
  set nearest 0
  for {set index 0} {$index < [llength $sites]} {incr index} {
    if {abs([lindex $sites $index 0] - $target) < abs([lindex $sites $nearest 0] - $target)} {
      set nearest $index
    }
  }
  if {$chain % 2 == 0} {
    set pair [list [lindex $scan_in_bits $chain] [lindex $scan_out_bits $chain]]
  } else {
    set pair [list [lindex $scan_out_bits $chain] [lindex $scan_in_bits $chain]]
  }
  lappend scan_pairs [list [lindex $sites $nearest] $pair]
  set sites [lreplace $sites $nearest $nearest]
}

if {[llength $sites] < [llength $pairs]} {
  error "partition pins: [llength $pairs] edge pairs but only [llength $sites] pin sites"
}

# INNER AND OUTER EDGES
set die [$block getDieArea]
set die_left [expr {[$die xMin] / double($dbu)}]
set die_right [expr {[$die xMax] / double($dbu)}]
set die_bottom [expr {[$die yMin] / double($dbu)}]
set die_center [expr {([$die xMin] + [$die xMax]) / 2.0 / $dbu}]
set pair_count [llength $pairs]
set site_count [llength $sites]
set placements $scan_pairs
for {set index 0} {$index < $pair_count} {incr index} {
  lappend placements [list [lindex $sites [expr {int($index * $site_count / $pair_count)}]] [lindex $pairs $index]]
}
foreach placement $placements {
  lassign $placement site pair
  lassign $site y layer
  lassign $pair inner outer
  if {$inner ne ""} {
    place_pin -pin_name $inner -layer $layer -location [list $die_left $y] -force_to_die_boundary
  }
  if {$outer ne ""} {
    place_pin -pin_name $outer -layer $layer -location [list $die_right $y] -force_to_die_boundary
  }
}

# SOUTH EDGE
# The clock enters at the middle of the south edge, under the partition's
# centre, where the top's clock trunk ends.
set m5_pitch [expr {[[[ord::get_db_tech] findLayer M5] getPitchX] / double($dbu)}]
set spacing [expr {$::env(PIN_STEP_SOUTH) * $m5_pitch}]
place_pin -pin_name core_clk -layer M5 -location [list $die_center $die_bottom] -force_to_die_boundary
place_pin -pin_name scan_en -layer M5 -location [list [expr {$die_center - $spacing}] $die_bottom] -force_to_die_boundary
place_pin -pin_name test_mode -layer M5 -location [list [expr {$die_center + $spacing}] $die_bottom] -force_to_die_boundary

# Every port must have a place.
foreach bterm [$block getBTerms] {
  if {[llength [$bterm getBPins]] == 0} {
    error "partition pins: port [$bterm getName] has no place"
  }
}
