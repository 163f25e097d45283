set load_db $::env(RESULTS_DIR)/8_eco.odb
set load_corners 1
set ::clock_tree_built 1
source $::env(SCRIPTS_DIR)/load.tcl
set extraction_rules $::env(PLATFORM_DIR)/rcx_patterns.rules

# The repairs' own routing can leave a marker or two, which are mended in
# place before the count.
mend_route
detailed_route -check_only -output_drc $reports/route_check.rpt

# A marker that stays beside a macro pin keeps the wire that caused it, so
# the nets that it names are routed again from their global routes, with the
# nets of every pin within 2 um of it, whose wires took the way out.
set check [open $reports/route_check.rpt]
set text [read $check]
close $check
set marked {}
foreach {match name} [regexp -all -inline {net:(\S+)} $text] {
  set net [$block findNet $name]
  if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND} && $name ni $marked} {
    lappend marked $name
  }
}
set reach [expr {2 * $dbu}]
foreach {match x1 y1 x2 y2} [regexp -all -inline {bbox = \(([0-9.]+), ([0-9.]+)\) - \(([0-9.]+), ([0-9.]+)\)} $text] {
  set left [expr {round($x1 * $dbu) - $reach}]
  set bottom [expr {round($y1 * $dbu) - $reach}]
  set right [expr {round($x2 * $dbu) + $reach}]
  set top [expr {round($y2 * $dbu) + $reach}]
  foreach inst [$block getInsts] {
    set box [$inst getBBox]
    if {[$box xMax] < $left || [$box xMin] > $right || [$box yMax] < $bottom || [$box yMin] > $top} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND} || [$net getName] in $marked} {
        continue
      }
      set pin [$iterm getBBox]
      if {[$pin xMax] >= $left && [$pin xMin] <= $right && [$pin yMax] >= $bottom && [$pin yMin] <= $top} {
        lappend marked [$net getName]
      }
    }
  }
}
if {[llength $marked]} {
  puts "routing again: $marked"
  global_route -start_incremental
  foreach name $marked {
    set net [$block findNet $name]
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  global_route -end_incremental
  detailed_route -output_drc $reports/route_again_drc.rpt -verbose 1
  detailed_route -check_only -output_drc $reports/route_check.rpt
}

# BLOCK PIN OPENINGS
# A block's view opens M5 and M6 around each pin on its south edge, and the
# block's own wires of other nets can run through those openings, which the
# view does not show. A top wire laid there touches them in the merged layout
# although the router sees no fault (release 1.3's base had one such short).
# Those wires are found from both DEFs (scripts/opening_intruders.py), and
# their nets are routed again with the block's wires in the openings as
# obstructions, which are taken out again afterwards.
proc opening_intruders {def_file expect_none} {
  set command [list python3 scripts/opening_intruders.py --top $def_file --block $::env(OPENING_BLOCK) \
    --block-def $::env(OPENING_BLOCK_DEF) --block-lef $::env(OPENING_BLOCK_LEF) \
    --lef $::env(TECH_LEF) {*}$::env(SC_LEFS)]
  if {$expect_none} {
    lappend command --expect-none
  }
  if {[catch {exec {*}$command 2>@ stderr} found]} {
    puts stderr "final: the opening check failed: $found"
    exit 1
  }
  return $found
}
if {[info exists ::env(OPENING_BLOCK)] && $::env(OPENING_BLOCK) ne ""} {
  write_def $results/8_openings.def
  set found [opening_intruders $results/8_openings.def 0]
  set intruders {}
  set keepouts {}
  foreach line [split $found \n] {
    switch -- [lindex $line 0] {
      intruder { lappend intruders [lindex $line 1] }
      keepout { lappend keepouts [lrange $line 1 end] }
    }
  }
  if {[llength $intruders]} {
    puts "routing again out of the block pin openings: $intruders"
    set tech [[ord::get_db] getTech]
    set obstructions {}
    foreach keepout $keepouts {
      lassign $keepout layer x1 y1 x2 y2
      lappend obstructions [odb::dbObstruction_create $block [$tech findLayer $layer] $x1 $y1 $x2 $y2]
    }
    global_route -start_incremental
    foreach name $intruders {
      set net [$block findNet $name]
      if {$net eq "NULL"} {
        puts stderr "final: no net $name"
        exit 1
      }
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
    }
    global_route -end_incremental
    detailed_route -output_drc $reports/route_openings_drc.rpt -verbose 1
    foreach obstruction $obstructions {
      odb::dbObstruction_destroy $obstruction
    }
    detailed_route -check_only -output_drc $reports/route_check.rpt
    write_def $results/8_openings.def
    opening_intruders $results/8_openings.def 1
  }
  file delete $results/8_openings.def
}

set check [open $reports/route_check.rpt]
set violations [regexp -all -line {^violation type} [read $check]]
close $check

# FILL
# Plain fillers only: decap cells laid after routing can break spacing to the
# wires above them.
filler_placement $::env(FILL_CELLS)
global_connect
check_placement

write_db $results/8_final.odb
write_def $results/8_final.def
write_verilog -remove_cells $::env(FILL_CELLS) $results/8_final.v

# EXTRACTED TIMING
# A short that routing left would stop the extraction. It is counted above and
# fails sign-off, so the timing reports are still written around it.
extract_parasitics -ext_model_file $extraction_rules -allow_connection_faults
write_spef $results/8_final.spef
read_spef $results/8_final.spef
report_checks -path_delay max -group_path_count 5 -sort_by_slack -format full_clock_expanded > $reports/route_setup.rpt
report_checks -path_delay min -group_path_count 5 -sort_by_slack -format full_clock_expanded > $reports/route_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/route_electrical.rpt
report_clock_skew > $reports/route_skew.rpt
report_clock_skew -hold >> $reports/route_skew.rpt

set wire_length 0
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
    set wire_length [expr {$wire_length + [[$net getWire] getLength]}]
  }
}
set summary [open $reports/route_summary.rpt w]
foreach corner {slow fast} {
  puts $summary [format "%s routed: %s corner setup WNS %.1f ps, TNS %.1f ps, hold WNS %.1f ps, TNS %.1f ps" \
    $::env(DESIGN) $corner \
    [worst_slack -max -corner $corner] [total_negative_slack -max -corner $corner] \
    [worst_slack -min -corner $corner] [total_negative_slack -min -corner $corner]]
}
puts $summary [format "%s routed: %d router violations, %.0f um of signal wire" \
  $::env(DESIGN) $violations [expr {$wire_length / double($dbu)}]]
close $summary
