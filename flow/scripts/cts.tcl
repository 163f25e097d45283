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
# leaf driver can stand tens of microns away. Each macro therefore gets a leaf
# buffer of its own beside its clock pins, fed from the net that feeds the
# nearest register leaf, so that it sits at the registers' depth.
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
  set feed [[$leaf_driver findITerm A] getNet]

  # The two clock pins of a register file load 50 fF, so its buffer is a
  # strong one: the leaf drivers' own size left 165 ps of slew there at SS.
  # It stands in the middle of the pin channel, level with the pins.
  # Beside the macro's edge the rows are short and fed by one strap of each
  # net, and its current there gave the partition's worst static drop.
  set name "clkbuf_macro_[regsub -all {[^A-Za-z0-9]} $macro_name _]"
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $::env(MACRO_CLOCK_BUFFER)] $name]
  set macro_box [[$first_pin getInst] getBBox]
  set gap [expr {round(($::env(MACRO_CHANNEL) / 2.0) * $dbu) - [[$buffer getMaster] getWidth] / 2}]
  if {abs($pin_x - [$macro_box xMin]) < abs($pin_x - [$macro_box xMax])} {
    set x [expr {[$macro_box xMin] - $gap - [[$buffer getMaster] getWidth]}]
  } else {
    set x [expr {[$macro_box xMax] + $gap}]
  }
  $buffer setLocation $x $pin_y
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $feed
  set leaf_net [odb::dbNet_create $block "${name}_clk"]
  $leaf_net setSigType CLOCK
  [$buffer findITerm Y] connect $leaf_net
  foreach record $records {
    [lindex $record 0] connect $leaf_net
  }
  puts [format "clock tree: %s clocked by %s from %s, nearest leaf driver %.1f um away" \
    $macro_name $name [$feed getName] [expr {$best / double($dbu)}]]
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
