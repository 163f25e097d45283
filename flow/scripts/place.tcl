set load_db $::env(RESULTS_DIR)/4_pdn.odb
source $::env(SCRIPTS_DIR)/load.tcl

# CONSTRAINTS
# Placement stops on an unclocked register or a loop, and on an unconstrained
# endpoint where the level's setting says so. At the top, the scan inputs reach
# the partitions' scan pins only through the mission modes' false paths.
if {![check_setup -verbose -multiple_clock -no_clock -loops -generated_clocks]} {
  error "placement: the constraints leave registers unclocked or loops uncut"
}
set endpoints_timed [check_setup -verbose -unconstrained_endpoints]
if {!$endpoints_timed && $::env(UNCONSTRAINED_ENDPOINTS) eq "error"} {
  error "placement: the constraints leave endpoints untimed"
}

# PORT BUFFERS
# Every port that switches gets a buffer of its own at the pin.
buffer_ports

# GLOBAL PLACEMENT
global_placement -timing_driven -density $::env(PLACE_DENSITY)
source $::env(SCAN_STITCH_TCL)
global_placement -timing_driven -incremental -density $::env(PLACE_DENSITY)

# The legalizer takes a partial blockage for a hard one over the row-end taps
# in the pin channels, so the channels' blockages are lifted while cells are
# legalized and put back for the later steps.
set channel_blockages {}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  lappend channel_blockages [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] [$blockage getMaxDensity]]
  odb::dbBlockage_destroy $blockage
}

# DESIGN REPAIR
# At the top, the crossing words between the east column and the spine run
# about 220 um along the corridor, and one buffer drove such a net with 0.93 ns
# of delay at global route. Wires are cut at MAX_WIRE_LENGTH, so repeaters
# stand in the corridor's rows (0 sets no limit).
estimate_parasitics -placement
repair_design -max_wire_length $::env(MAX_WIRE_LENGTH)

# TIES AT BLOCK PINS
# A constant into a block's edge pin is tied beside that pin and in line with
# it, so that the narrow margin along a block carries no wire lengthwise. Ties
# that fall in a fence are left to the level's own script.
set tie_gap [expr {round($::env(TIE_GAP) * $dbu)}]
set fences {}
foreach region [$block getRegions] {
  if {[$region getRegionType] eq "EXCLUSIVE"} {
    foreach box [$region getBoundaries] {
      lappend fences [list $region $box]
    }
  }
}
set fenced_ties {}
foreach inst [$block getInsts] {
  if {![string match "TIE*" [[$inst getMaster] getName]]} {
    continue
  }
  set net "NULL"
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      set net [$iterm getNet]
    }
  }
  if {$net eq "NULL"} {
    continue
  }
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm getInst] ne $inst} {
      lappend loads $iterm
    }
  }
  if {[llength $loads] != 1 || ![[[[lindex $loads 0] getInst] getMaster] isBlock]} {
    continue
  }
  set pin_box [[lindex $loads 0] getBBox]
  set block_box [[[lindex $loads 0] getInst] getBBox]
  set width [[$inst getMaster] getWidth]
  set y [expr {[$pin_box yCenter] - [[$inst getMaster] getHeight] / 2}]
  if {[$pin_box xCenter] - [$block_box xMin] < $tie_gap} {
    set x [expr {[$block_box xMin] - $tie_gap - $width}]
  } elseif {[$block_box xMax] - [$pin_box xCenter] < $tie_gap} {
    set x [expr {[$block_box xMax] + $tie_gap}]
  } else {
    continue
  }
  set fenced 0
  foreach fence $fences {
    lassign $fence region box
    if {$x + $width > [$box xMin] && $x < [$box xMax] && $y >= [$box yMin] && $y < [$box yMax]} {
      lappend fenced_ties [list $inst $net $region $box [$pin_box yCenter] [expr {$x < [$block_box xMin]}]]
      set fenced 1
    }
  }
  if {!$fenced} {
    $inst setLocation $x $y
  }
}
if {[llength $fenced_ties] > 0} {
  if {$::env(FENCED_TIES_TCL) eq ""} {
    error "placement: [llength $fenced_ties] ties fall in fences, which the level does not place"
  }
  source $::env(FENCED_TIES_TCL)
}
source $::env(SCRIPTS_DIR)/fences.tcl
clear_fences
detailed_placement

# The incremental placement moves registers by tens of microns, so the chains
# are ordered again on the legal places.
source $::env(SCAN_STITCH_TCL)

# The chains are stitched after the port buffers went in, so a scan output that
# a register now drives directly gets a buffer of its own.
set scan_buffers 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {[$bterm getIoType] ne "OUTPUT" || $net eq "NULL"} {
    continue
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [regexp {^(SDF|DFF|DLL)} [[[$iterm getInst] getMaster] getName]]} {
      insert_buffer -buffer_cell $::env(PORT_BUFFER) -net [$net getName] \
        -buffer_name scan_output_buffer -net_name scan_output
      incr scan_buffers
    }
  }
}
puts "placement: $scan_buffers scan outputs buffered"

# TIMING REPAIR
estimate_parasitics -placement
repair_timing -setup -setup_margin $::env(SETUP_MARGIN)

clear_fences
detailed_placement
check_placement
global_connect
foreach area $channel_blockages {
  lassign $area x1 y1 x2 y2 density
  [odb::dbBlockage_create $block $x1 $y1 $x2 $y2] setMaxDensity $density
}

# REPORTS
estimate_parasitics -placement
report_checks -path_delay max -group_path_count 5 -sort_by_slack -format full_clock_expanded > $reports/place_setup.rpt
report_design_area > $reports/place_area.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/place_electrical.rpt

set cell_count 0
set cell_area 0.0
set used_area 0.0
set threshold_counts [dict create R 0 L 0 SL 0]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  set used_area [expr {$used_area + $area}]
  if {[$master isBlock] || [string match "TAPCELL*" [$master getName]]} {
    continue
  }
  incr cell_count
  set cell_area [expr {$cell_area + $area}]
  if {[regexp {_ASAP7_75t_([A-Z]+)$} [$master getName] -> threshold]} {
    dict incr threshold_counts $threshold
  }
}
set core [$block getCoreArea]
set core_area [expr {[$core dx] * [$core dy] / double($dbu * $dbu)}]
lassign [report_scan_chains $reports/scan_chains.rpt] - - longest_hop

set summary [open $reports/place_summary.rpt w]
puts $summary [format "%s placed: %d cells, %.1f um2 of cells, core %.1f um2" \
  $::env(DESIGN) $cell_count $cell_area $core_area]
puts $summary [format "%s placed: utilization %.1f%% (cells, taps and macros over the core)" \
  $::env(DESIGN) [expr {100.0 * $used_area / $core_area}]]
puts $summary [format "%s placed: setup WNS %.1f ps, TNS %.1f ps (slow corner)" \
  $::env(DESIGN) [sta::worst_slack -max] [sta::total_negative_slack -max]]
puts $summary [format "%s placed: SLVT %.1f%% of cells (RVT %d, LVT %d, SLVT %d)" $::env(DESIGN) \
  [expr {100.0 * [dict get $threshold_counts SL] / $cell_count}] \
  [dict get $threshold_counts R] [dict get $threshold_counts L] [dict get $threshold_counts SL]]
set shortest [tcl::mathfunc::min {*}$scan_lengths]
set longest [tcl::mathfunc::max {*}$scan_lengths]
puts $summary [format "%s placed: %d scan chains of %d to %d flops (longest %.1f%% over shortest), longest hop %.1f um" \
  $::env(DESIGN) [llength $scan_lengths] $shortest $longest [expr {100.0 * ($longest - $shortest) / $shortest}] $longest_hop]
if {!$endpoints_timed} {
  puts $summary "$::env(DESIGN) placed: unconstrained endpoints, listed in the placement log"
}
close $summary

write_db $results/5_place.odb
write_def $results/5_place.def
write_verilog $results/5_place.v
