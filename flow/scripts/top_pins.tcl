# PINS BY INTERFACE
# Ingress enters over the spine's north edge and egress leaves under its south
# edge. The core clock and reset enter at the middle of the spine's south edge,
# where the clock trunk starts. AHB, JTAG, scan and the fabric clock are at the
# east end.

proc port_names {patterns} {
  set names {}
  foreach pattern $patterns {
    foreach port [get_ports $pattern] {
      lappend names [get_name $port]
    }
  }
  return $names
}

set die [$block getDieArea]
set die_bottom [expr {[$die yMin] / double($dbu)}]
set spine_center [expr {($spine_left + $spine_right) / 2.0}]
set m5_pitch [expr {[[[ord::get_db_tech] findLayer M5] getPitchX] / double($dbu)}]

# CLOCK AND RESET
place_pin -pin_name core_clk -layer M5 -location [list $spine_center $die_bottom] -force_to_die_boundary
place_pin -pin_name core_rst_n -layer M5 -location [list [expr {$spine_center + 20 * $m5_pitch}] $die_bottom] -force_to_die_boundary

# EDGES BY INTERFACE
set spine_span [format "%.3f-%.3f" $spine_left $spine_right]
set_io_pin_constraint -region top:$spine_span -pin_names [port_names {ing*}]
set_io_pin_constraint -region bottom:$spine_span -pin_names [port_names {egr_*}]
set_io_pin_constraint -region right:* -pin_names [port_names {ahb_* jtag_* scan_* test_mode fabric_*}]

place_pins -hor_layers {M4 M6} -ver_layers {M5 M7} -min_distance 2 -min_distance_in_tracks

# PINS OFF THE STRAPS
# The supply grid comes after the pins, and its M6 and M7 straps run to the
# die's edges. A pin that would lie under one moves to the nearest free site on
# its edge, on its own layer or on the free layer beside it (M4 for M6, M5 for
# M7), within the stretch of the edge that its neighbours hold.
set strap_patterns [dict create \
  M6 [list $::env(STRAP_OFFSET) $::env(STRAP_PITCH) $::env(PIN_STRAP_CLEARANCE)] \
  M7 [list $::env(M7_STRAP_OFFSET) $::env(M7_STRAP_PITCH) $::env(M7_PIN_STRAP_CLEARANCE)]]
set free_layer [dict create M6 M4 M7 M5 M4 M4 M5 M5]

proc under_strap {layer_name position} {
  global strap_patterns
  if {![dict exists $strap_patterns $layer_name]} {
    return 0
  }
  lassign [dict get $strap_patterns $layer_name] offset pitch clearance
  set half_pitch [expr {$pitch / 2.0}]
  set remainder [expr {fmod($position - $offset, $half_pitch)}]
  if {$remainder < 0} {
    set remainder [expr {$remainder + $half_pitch}]
  }
  return [expr {min($remainder, $half_pitch - $remainder) < $clearance}]
}

# Edge, layer and position along the edge of each placed pin, in microns.
set die_top [expr {[$die yMax] / double($dbu)}]
set die_right [expr {[$die xMax] / double($dbu)}]
set pins {}
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set layer_name [[$box getTechLayer] getName]
      set x [expr {[$box xCenter] / double($dbu)}]
      set y [expr {[$box yCenter] / double($dbu)}]
      if {$y > $die_top - 1} {
        lappend pins [list [$bterm getName] top $layer_name $x]
      } elseif {$y < $die_bottom + 1} {
        lappend pins [list [$bterm getName] bottom $layer_name $x]
      } elseif {$x > $die_right - 1} {
        lappend pins [list [$bterm getName] right $layer_name $y]
      } else {
        lappend pins [list [$bterm getName] left $layer_name $y]
      }
    }
  }
}

set moved 0
foreach edge {top bottom left right} {
  set edge_pins [lsearch -all -inline -index 1 $pins $edge]
  if {[llength $edge_pins] == 0} {
    continue
  }
  set positions [lmap pin $edge_pins {lindex $pin 3}]
  set low [tcl::mathfunc::min {*}$positions]
  set high [tcl::mathfunc::max {*}$positions]
  set taken [dict create]
  foreach pin $edge_pins {
    dict lappend taken [lindex $pin 2] [lindex $pin 3]
  }
  foreach pin $edge_pins {
    lassign $pin name - layer_name position
    if {![under_strap $layer_name $position]} {
      continue
    }
    set best ""
    foreach candidate_layer [lsort -unique [list $layer_name [dict get $free_layer $layer_name]]] {
      set layer [[ord::get_db_tech] findLayer $candidate_layer]
      set grid [$block findTrackGrid $layer]
      set tracks [expr {$edge in {top bottom} ? [$grid getGridX] : [$grid getGridY]}]
      set spacing [expr {2.0 * ([lindex $tracks 1] - [lindex $tracks 0]) / $dbu}]
      set others [expr {[dict exists $taken $candidate_layer] ? [dict get $taken $candidate_layer] : {}}]
      foreach track $tracks {
        set site [expr {$track / double($dbu)}]
        if {$site < $low || $site > $high || [under_strap $candidate_layer $site]} {
          continue
        }
        if {$best ne "" && abs($site - $position) >= abs([lindex $best 1] - $position)} {
          continue
        }
        set clear 1
        foreach other $others {
          if {abs($other - $site) < $spacing - 1e-6} {
            set clear 0
            break
          }
        }
        if {$clear} {
          set best [list $candidate_layer $site]
        }
      }
    }
    if {$best eq ""} {
      error "top pins: no free site off the straps for $name on the $edge edge"
    }
    lassign $best new_layer site
    set others [dict get $taken $layer_name]
    dict set taken $layer_name [lreplace $others [lsearch -real $others $position] [lsearch -real $others $position]]
    dict lappend taken $new_layer $site
    set location [expr {$edge eq "top" ? [list $site $die_top] : $edge eq "bottom" ? [list $site $die_bottom] : \
      $edge eq "right" ? [list $die_right $site] : [list 0 $site]}]
    place_pin -pin_name $name -layer $new_layer -location $location -force_to_die_boundary
    incr moved
  }
}
puts "top pins: $moved pins moved off the supply straps"
