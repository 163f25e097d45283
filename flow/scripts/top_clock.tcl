# LOCKUP LATCH LEAVES
# The tree builder keeps its buffers out of the channel fences, so the latches
# in a channel were clocked from the corridor through up to 118 um of wire, at
# 170 ps of slew against 60. Each channel gets a leaf buffer of its own, level
# with its latches, fed from the leaf of the latch nearest the corridor.
set emptied {}
foreach region [$block getRegions] {
  if {![string match "channel_*" [$region getName]]} {
    continue
  }
  set latches {}
  foreach inst [$region getRegionInsts] {
    if {[[$inst getMaster] getName] eq $::env(SCAN_LOCKUP_CELL)} {
      lappend latches $inst
    }
  }
  if {[llength $latches] == 0} {
    continue
  }
  set y_sum 0
  set lowest ""
  foreach latch $latches {
    set y [[$latch getBBox] yCenter]
    set y_sum [expr {$y_sum + $y}]
    if {$lowest eq "" || $y < [[$lowest getBBox] yCenter]} {
      set lowest $latch
    }
  }
  set feed [[$lowest findITerm CLK] getNet]
  set master [[ord::get_db] findMaster $::env(CHANNEL_CLOCK_BUFFER)]
  set name "clkbuf_[$region getName]"
  set buffer [odb::dbInst_create $block $master $name]
  set box [lindex [$region getBoundaries] 0]
  set x [expr {[$box xCenter] - [$master getWidth] / 2}]
  $buffer setLocation $x [expr {$y_sum / [llength $latches]}]
  $buffer setPlacementStatus PLACED
  $region addInst $buffer
  [$buffer findITerm A] connect $feed
  set leaf [odb::dbNet_create $block "${name}_clk"]
  $leaf setSigType CLOCK
  [$buffer findITerm Y] connect $leaf
  foreach latch $latches {
    set old [[$latch findITerm CLK] getNet]
    [$latch findITerm CLK] disconnect
    [$latch findITerm CLK] connect $leaf
    if {$old ne $feed} {
      lappend emptied $old
    }
  }
  puts [format "clock tree: %s clocks %d lockup latches from %s" $name [llength $latches] [$feed getName]]
}

# Tree buffers that served only channel latches are left without loads.
foreach net [lsort -unique $emptied] {
  set loads 0
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    } else {
      incr loads
    }
  }
  if {$loads == 0 && $driver ne "" && [string match "BUF*" [[$driver getMaster] getName]]} {
    puts "clock tree: [$driver getName] removed, its channel latches have a leaf of their own"
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
  }
}

# FABRIC ROOT
# The tester runs the core and fabric clocks in phase in scan modes, where the
# held request words cross from the fabric registers in the east column to the
# core registers in the spine. The fabric tree is short, so its root is
# delayed until its mean arrival is within CLOCK_BALANCE_TOLERANCE of the
# core's. Mission modes time the two clocks apart, and port budgets count from
# each clock's own mean arrival, so they do not see the delay.
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
estimate_parasitics -placement
set core_mean [mean_clock_arrival $::env(SCAN_MAIN_CLOCK) slow]
set fabric_mean [mean_clock_arrival $::env(CLOCK_BALANCED) slow]
set port [$block findBTerm $::env(CLOCK_BALANCED)]
set port_box [$port getBBox]
set delays 0
while {$core_mean - $fabric_mean > $::env(CLOCK_BALANCE_TOLERANCE)} {
  if {$delays >= 40} {
    error "clock tree: $::env(CLOCK_BALANCED) still [expr {$core_mean - $fabric_mean}] ps ahead after $delays delay buffers"
  }
  # The first buffer inserted ends the chain and drives the tree's root, a
  # large input with some wire: a delay cell there left 174 ps of slew.
  set cell [expr {$delays == 0 ? $::env(CLOCK_DELAY_DRIVER) : $::env(CLOCK_DELAY_CELL)}]
  insert_buffer -net [[$port getNet] getName] -buffer_cell $cell \
    -buffer_name "$::env(CLOCK_BALANCED)_delay" -net_name "$::env(CLOCK_BALANCED)_delayed"
  foreach iterm [[$port getNet] getITerms] {
    set inst [$iterm getInst]
    $inst setLocation [expr {[$port_box xMin] - 4 * $dbu - $delays * [[$inst getMaster] getWidth]}] [$port_box yMin]
    $inst setPlacementStatus PLACED
  }
  incr delays
  estimate_parasitics -placement
  set fabric_mean [mean_clock_arrival $::env(CLOCK_BALANCED) slow]
}
puts [format "clock tree: %s mean arrival %.1f ps, %s %.1f ps, after %d delay buffers at its root" \
  $::env(SCAN_MAIN_CLOCK) $core_mean $::env(CLOCK_BALANCED) $fabric_mean $delays]
