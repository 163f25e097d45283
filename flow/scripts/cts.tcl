set load_db $::env(RESULTS_DIR)/5_place.odb
set load_corners 1
source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/fences.tcl

# The platform estimates clock wires at 51 ohm/um, while the tree is routed on
# M5 and above at about 19.
set_wire_rc -clock -layer $::env(CLOCK_WIRE_LAYER)

# The pin channels' density limits served global placement. Hold buffers for
# the macros' pins belong in those channels, so the limits are lifted.
foreach blockage [$block getBlockages] {
  odb::dbBlockage_destroy $blockage
}

# MACRO CLOCK PINS
# The tree builder puts macro clock pins on a tree of their own, which clocks
# them well before the registers and costs hundreds of hold buffers. They are
# taken off the clock before the tree is built and hung on its register leaves
# after it.
set macro_clock_pins {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach pin_name $::env(MACRO_CLOCK_PINS) {
    set iterm [$inst findITerm $pin_name]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
      continue
    }
    lappend macro_clock_pins [list $iterm [$iterm getNet]]
    $iterm disconnect
  }
}
puts "clock tree: [llength $macro_clock_pins] macro clock pins taken off the clock"

# TREE
clock_tree_synthesis \
  -buf_list $::env(CTS_BUFFERS) \
  -root_buf $::env(CTS_ROOT_BUFFER) \
  -max_skew $::env(CTS_MAX_SKEW) \
  -max_sink_slew $::env(CTS_MAX_SINK_SLEW)

# TREE BUFFERS OF A REGION
# Where the level asks for it, a tree buffer whose loads all lie in one
# inclusive region joins that region, at the middle of its loads. Left out of
# it, the fast top's fabric-clock leaves were legalized in the corridor below
# the east column, 115 um from their registers (82.5 ps of slew at TT against
# 60 ps). They join before the fabric clock is balanced, which then counts
# their final places.
if {[info exists ::env(CLOCK_REGION_BUFFERS)] && $::env(CLOCK_REGION_BUFFERS) eq "1"} {
  set joined 0
  foreach region [$block getRegions] {
    if {[$region getRegionType] ne "INCLUSIVE"} {
      continue
    }
    set members {}
    foreach inst [$region getRegionInsts] {
      dict set members [$inst getName] 1
    }
    foreach inst [$block getInsts] {
      if {![string match "clkbuf_*" [$inst getName]] || [$inst getRegion] ne "NULL"} {
        continue
      }
      set output [$inst findITerm Y]
      if {$output eq "NULL" || [$output getNet] eq "NULL"} {
        continue
      }
      set loads {}
      foreach iterm [[$output getNet] getITerms] {
        if {[$iterm isOutputSignal]} {
          continue
        }
        if {![dict exists $members [[$iterm getInst] getName]]} {
          set loads {}
          break
        }
        lappend loads [$iterm getInst]
      }
      if {![llength $loads]} {
        continue
      }
      set x 0
      set y 0
      foreach load $loads {
        lassign [$load getLocation] load_x load_y
        set x [expr {$x + $load_x}]
        set y [expr {$y + $load_y}]
      }
      $inst setLocation [expr {$x / [llength $loads]}] [expr {$y / [llength $loads]}]
      $region addInst $inst
      incr joined
    }
  }
  puts "clock tree: $joined tree buffers joined the region of their loads"
}

# Nets of the ungated register tree under a clock net, through buffers and
# inverters only, with the places of their drivers.
proc register_leaves {root} {
  set leaves {}
  set queue [list $root]
  while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    set registers 0
    foreach iterm [$net getITerms] {
      if {[[$iterm getMTerm] getIoType] ne "INPUT"} {
        continue
      }
      set master_name [[[$iterm getInst] getMaster] getName]
      if {[regexp {^(BUF|INV|CKINV)} $master_name]} {
        foreach output [[$iterm getInst] getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend queue [$output getNet]
          }
        }
      } elseif {[regexp {^(SDF|DFF)} $master_name]} {
        incr registers
      }
    }
    if {$registers > 0} {
      set driver_place ""
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          set driver_place [[$iterm getInst] getLocation]
        }
      }
      if {$driver_place ne ""} {
        lappend leaves [list $net {*}$driver_place]
      }
    }
  }
  return $leaves
}

# A macro's clock pins load a leaf as much as eight registers, and the nearest
# leaf driver can stand tens of microns away. Each clock pin therefore gets a
# buffer of its own beside it, fed at the depth of the nearest register leaf.
set macro_leaves [dict create]
foreach record $macro_clock_pins {
  lassign $record iterm root
  dict lappend macro_leaves [[$iterm getInst] getName] $record
}
dict for {macro_name records} $macro_leaves {
  lassign [lindex $records 0] first_pin root
  set pin_box [$first_pin getBBox]
  set pin_x [$pin_box xCenter]
  set pin_y [$pin_box yCenter]
  set nearest ""
  set best 0
  foreach leaf [register_leaves $root] {
    lassign $leaf net x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$nearest eq "" || $distance < $best} {
      set nearest $net
      set best $distance
    }
  }
  if {$nearest eq ""} {
    error "clock tree: no register leaf under [$root getName] for $macro_name"
  }
  foreach iterm [$nearest getITerms] {
    if {[$iterm isOutputSignal]} {
      set leaf_driver [$iterm getInst]
    }
  }

  # A feed buffer beside the leaf driver carries the macro's clock to its pin
  # channel. The pin buffers hung straight on the net above the leaf left its
  # slew at 100 ps against the clock paths' 90, and hung on the leaf itself
  # they changed the route at the pins, which then shorted to a supply bar.
  set feed_name "clkbuf_macro_[regsub -all {[^A-Za-z0-9]} $macro_name _]_feed"
  set feed_buffer [odb::dbInst_create $block [[ord::get_db] findMaster $::env(MACRO_FEED_BUFFER)] $feed_name]
  lassign [$leaf_driver getLocation] leaf_x leaf_y
  $feed_buffer setLocation $leaf_x $leaf_y
  $feed_buffer setPlacementStatus PLACED
  [$feed_buffer findITerm A] connect [[$leaf_driver findITerm A] getNet]
  set feed [odb::dbNet_create $block "${feed_name}_clk"]
  $feed setSigType CLOCK
  [$feed_buffer findITerm Y] connect $feed

  # Each clock pin of a register file loads 25 fF and gets a leaf buffer of
  # its own. One leaf driver for both pins left 165 ps of slew there at SS,
  # and one strong buffer for both drew enough current to raise the static
  # drop around it to 0.61 to 0.75% against the partition's 0.6%.
  set macro_box [[$first_pin getInst] getBBox]
  set master [[ord::get_db] findMaster $::env(MACRO_CLOCK_BUFFER)]
  set gap [expr {round(($::env(MACRO_CHANNEL) / 2.0) * $dbu) - [$master getWidth] / 2}]
  if {abs($pin_x - [$macro_box xMin]) < abs($pin_x - [$macro_box xMax])} {
    set x [expr {[$macro_box xMin] - $gap - [$master getWidth]}]
  } else {
    set x [expr {[$macro_box xMax] + $gap}]
  }

  # The buffers stand in the middle of the pin channel, the first level with
  # the pins and the second two rows nearer the partition's middle, so that
  # their currents load different rails. Rows beside the macro's side are
  # short and fed by one strap of each net.
  set core [$block getCoreArea]
  set row_height [$master getHeight]
  set step [expr {[$macro_box yCenter] < [$core yCenter] ? 2 * $row_height : -2 * $row_height}]
  set index 0
  foreach record $records {
    set pin [lindex $record 0]
    set pin_name [[$pin getMTerm] getName]
    set name "clkbuf_macro_[regsub -all {[^A-Za-z0-9]} $macro_name _]_$pin_name"
    set buffer [odb::dbInst_create $block $master $name]
    set y [expr {$pin_y + $index * $step}]
    set y [expr {min(max($y, [$core yMin]), [$core yMax] - $row_height)}]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $feed
    set leaf_net [odb::dbNet_create $block "${name}_clk"]
    $leaf_net setSigType CLOCK
    [$buffer findITerm Y] connect $leaf_net
    $pin connect $leaf_net
    incr index
  }
  puts [format "clock tree: %s clocked by %d buffers from %s, nearest leaf driver %.1f um away" \
    $macro_name $index [$feed getName] [expr {$best / double($dbu)}]]
}

if {$::env(CTS_POST_TCL) ne ""} {
  source $::env(CTS_POST_TCL)
}

# PROPAGATED CLOCKS
# Port budgets count from the mean arrival at the registers, which the
# constraints find once the tree is built.
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
estimate_parasitics -placement
report_clock_skew > $reports/cts_skew.rpt
report_clock_skew -hold >> $reports/cts_skew.rpt

# TIMING REPAIR
repair_design -max_wire_length $::env(MAX_WIRE_LENGTH)
repair_timing -setup -setup_margin $::env(SETUP_MARGIN)

# Hold is repaired with scan enable and test mode free, so that shift and
# capture paths get their buffers too. The constraints are then read again.
unset_case_analysis [get_ports $::env(SCAN_ENABLE_PORT)]
unset_case_analysis [get_ports test_mode]
repair_timing -hold -hold_margin $::env(HOLD_MARGIN)
read_sdc $::env(SDC_FILE)

clear_fences
detailed_placement
check_placement
global_connect

# REPORTS
estimate_parasitics -placement
report_checks -path_delay max -group_path_count 5 -sort_by_slack -format full_clock_expanded > $reports/cts_setup.rpt
report_checks -path_delay min -group_path_count 5 -sort_by_slack -format full_clock_expanded > $reports/cts_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/cts_electrical.rpt
report_clock_skew >> $reports/cts_skew.rpt
report_clock_skew -hold >> $reports/cts_skew.rpt

set summary [open $reports/cts_summary.rpt w]
foreach corner {slow fast} {
  puts $summary [format "%s clock tree: %s corner setup WNS %.1f ps, TNS %.1f ps, hold WNS %.1f ps, TNS %.1f ps" \
    $::env(DESIGN) $corner \
    [worst_slack -max -corner $corner] [total_negative_slack -max -corner $corner] \
    [worst_slack -min -corner $corner] [total_negative_slack -min -corner $corner]]
}
close $summary

write_db $results/6_cts.odb
