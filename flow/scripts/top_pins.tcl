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
