# SCAN CHAINS
# Chains 0 to 7 pass one chain of every partition. The RTL leaves each of them
# a spine segment between the lockup latches beside the two inner partitions,
# and the spine's flops are stitched into it there. The other chains hold only
# the top's flops, between their own ports on the east edge. Segments and top
# chains are sized so that every chain is about as long as the longest.
source $::env(SCRIPTS_DIR)/scan_chains.tcl

set column_width [expr {round($::env(SCAN_COLUMN) * $dbu)}]
set chain_count $::env(SCAN_CHAINS)
set through_count $::env(SCAN_THROUGH_CHAINS)
set top_count [expr {$chain_count - $through_count}]

# Clock port that reaches a flop, through gates and buffers.
proc clock_source {inst} {
  set net [[$inst findITerm CLK] getNet]
  for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
    foreach port [$net getBTerms] {
      return [$port getName]
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      break
    }
    set clock_input [$driver findITerm CLK]
    if {$clock_input eq "NULL"} {
      set clock_input [$driver findITerm A]
    }
    if {$clock_input eq "NULL"} {
      break
    }
    set net [$clock_input getNet]
  }
  error "scan stitch: no clock port reaches [$inst getName]"
}

# PATH THROUGH THE PARTITIONS
set partition_chain 0
set report [open $::env(SCAN_PARTITION_REPORT)]
while {[gets $report line] >= 0} {
  if {[regexp {^chain [0-9]+: ([0-9]+) flops} $line -> count]} {
    set partition_chain [expr {max($partition_chain, $count)}]
  }
}
close $report
set partition_edges {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $::env(PARTITION_MASTER)} {
    lappend partition_edges [list [[$inst getBBox] xMin] [[$inst getBBox] xMax]]
  }
}
set partitions [llength $partition_edges]
set path_flops [expr {$partitions * $partition_chain}]

# The spine lies in the widest gap between partitions.
set partition_edges [lsort -integer -index 0 $partition_edges]
set widest 0
for {set index 1} {$index < $partitions} {incr index} {
  set gap_left [lindex $partition_edges [expr {$index - 1}] 1]
  set gap_right [lindex $partition_edges $index 0]
  if {$gap_right - $gap_left > $widest} {
    set widest [expr {$gap_right - $gap_left}]
    set spine_left [expr {$gap_left / double($dbu)}]
    set spine_right [expr {$gap_right / double($dbu)}]
  }
}

# Lockup latches that open and close each spine segment.
set segment_heads [dict create]
set segment_tails [dict create]
foreach inst [$block getInsts] {
  if {[regexp {g_chain\\?\[([0-9]+)\\?\]\.u_lockup_([0-9])} [$inst getName] -> chain stage]} {
    if {$stage == 2} {
      dict set segment_heads $chain $inst
    } elseif {$stage == 3} {
      dict set segment_tails $chain $inst
    }
  }
}
if {[dict size $segment_heads] != $through_count || [dict size $segment_tails] != $through_count} {
  error "scan stitch: found [dict size $segment_heads] segment heads and [dict size $segment_tails] tails, expected $through_count"
}

# FLOPS BY CLOCK
set core_flops {}
set other_flops [dict create]
foreach flop [scan_flops] {
  set clock [clock_source [lindex $flop 0]]
  if {$clock eq $::env(SCAN_MAIN_CLOCK)} {
    lappend core_flops $flop
  } else {
    dict lappend other_flops $clock $flop
  }
}
set other_count 0
foreach clock [dict keys $other_flops] {
  incr other_count [llength [dict get $other_flops $clock]]
}

# SIZES
set total [expr {[llength $core_flops] + $other_count}]
set segment [expr {max(0, ($total - $top_count * $path_flops) / $chain_count)}]
puts [format "scan stitch: %d top flops, partition path %d flops, spine segments of %d" \
  $total $path_flops $segment]

# SEGMENT SELECT
# The RTL joins the latches before and after each spine segment directly. An
# AND-OR gate in front of the second latch keeps that join while scan enable
# is low and takes the segment's last flop while it is high, so the latch has
# its RTL input in the mission modes and the layout matches the RTL there.
proc segment_select {chain head tail first_flop} {
  global block
  set name "u_scan_segment_select_$chain"
  set select [$block findInst $name]
  if {$select eq "NULL"} {
    set enable [[$first_flop findITerm SE] getNet]
    set select [odb::dbInst_create $block [[ord::get_db] findMaster $::env(SCAN_SELECT_CELL)] $name]
    set invert [odb::dbInst_create $block [[ord::get_db] findMaster $::env(SCAN_SELECT_INVERTER)] "${name}_inverter"]
    [$invert findITerm A] connect $enable
    set enable_n [odb::dbNet_create $block "${name}_enable_n"]
    [$invert findITerm Y] connect $enable_n
    [$select findITerm A1] connect $enable
    [$select findITerm B1] connect $enable_n
    [$select findITerm B2] connect [[$head findITerm Q] getNet]
    set old [[$tail findITerm D] getNet]
    [$tail findITerm D] disconnect
    set output [odb::dbNet_create $block "${name}_y"]
    [$select findITerm Y] connect $output
    [$tail findITerm D] connect $output
    if {$old ne "NULL" && [llength [$old getITerms]] == 0 && [llength [$old getBTerms]] == 0} {
      odb::dbNet_destroy $old
    }
    lassign [location $tail] x y
    foreach inst [list $select $invert] {
      $inst setLocation $x $y
      $inst setPlacementStatus PLACED
    }
  }
  return $select
}

# SPINE SEGMENTS
# The segment of an even chain runs west to east, that of an odd chain back.
set spine_flops {}
set rest {}
foreach flop $core_flops {
  lassign $flop inst x y
  if {$x >= $spine_left * $dbu && $x <= $spine_right * $dbu} {
    lappend spine_flops $flop
  } else {
    lappend rest $flop
  }
}
set spine_flops [lsort -integer -index 2 $spine_flops]
if {[llength $spine_flops] < $through_count * $segment} {
  error "scan stitch: [llength $spine_flops] spine flops for $through_count segments of $segment"
}
set band_size [expr {[llength $spine_flops] / $through_count}]
set scan_chains {}
for {set chain 0} {$chain < $through_count} {incr chain} {
  set band_end [expr {$chain == $through_count - 1 ? "end" : ($chain + 1) * $band_size - 1}]
  set band [lrange $spine_flops [expr {$chain * $band_size}] $band_end]
  set center [expr {($spine_left + $spine_right) / 2.0 * $dbu}]
  set band [lsort -real -index 0 [lmap flop $band {list [expr {abs([lindex $flop 1] - $center)}] $flop}]]
  set chosen [lmap item [lrange $band 0 [expr {$segment - 1}]] {lindex $item 1}]
  foreach item [lrange $band $segment end] {
    lappend rest [lindex $item 1]
  }
  set ordered [column_order $chosen [expr {$chain % 2 == 0}] 1]
  set head [dict get $segment_heads $chain]
  set tail [dict get $segment_tails $chain]
  set select [segment_select $chain $head $tail [lindex $ordered 0]]
  stitch [[$head findITerm Q] getNet] $ordered pin "[$select getName]/A2"
  lappend scan_chains [list inst [$head getName] pin "[$tail getName]/D" [lmap inst $ordered {$inst getName}]]
}

# TOP CHAINS
# Each runs from its scan input west along the lower half of its band and back
# east along the upper half. Flops on other clocks end the last chain, behind a
# lockup latch on the clock that launches into them.
set rest [lsort -integer -index 2 $rest]
set rest_count [llength $rest]
set top_chains {}
for {set index 0} {$index < $top_count} {incr index} {
  set quota [expr {($rest_count + $other_count) / $top_count}]
  if {$index == $top_count - 1} {
    set quota [expr {$rest_count - $index * (($rest_count + $other_count) / $top_count)}]
  }
  set first [expr {$index * (($rest_count + $other_count) / $top_count)}]
  set band [lrange $rest $first [expr {$first + $quota - 1}]]
  set half [expr {[llength $band] / 2}]
  set ordered [concat \
    [column_order [lrange $band 0 [expr {$half - 1}]] 0 1] \
    [column_order [lrange $band $half end] 1 0]]
  lappend top_chains $ordered
}

set last_chain [lindex $top_chains end]
set launch_clock $::env(SCAN_MAIN_CLOCK)
set lockups {}
# The chain ends on the flops that SCAN_CHAIN_END names, so that the crossing
# into its scan output has the same source in every layout.
foreach clock [lsort [dict keys $other_flops]] {
  lappend lockups [list [llength $last_chain] $launch_clock $clock]
  set ahead {}
  set behind {}
  foreach flop [dict get $other_flops $clock] {
    if {[string match $::env(SCAN_CHAIN_END) [[lindex $flop 0] getName]]} {
      lappend behind $flop
    } else {
      lappend ahead $flop
    }
  }
  set last_chain [concat $last_chain [column_order $ahead 1 1] [column_order $behind 1 1]]
  set launch_clock $clock
}
set top_chains [lreplace $top_chains end end $last_chain]

# LOCKUP LATCHES
# A latch that is open while its clock is low holds the last bit of one clock
# for the first flop of the next.
proc lockup_latch {name clock near} {
  global block
  set latch [$block findInst $name]
  if {$latch eq "NULL"} {
    set latch [odb::dbInst_create $block [[ord::get_db] findMaster $::env(SCAN_LOCKUP_CELL)] $name]
    [$latch findITerm CLK] connect [port_net $clock]
    set output [odb::dbNet_create $block "${name}_q"]
    [$latch findITerm Q] connect $output
  }
  lassign [location $near] x y
  $latch setLocation $x $y
  $latch setPlacementStatus PLACED
  return $latch
}

for {set index 0} {$index < $top_count} {incr index} {
  set chain [expr {$through_count + $index}]
  set ordered [lindex $top_chains $index]
  if {$index == $top_count - 1 && [llength $lockups] > 0} {
    # Split the last chain at each clock change.
    set head_net [port_net scan_in\[$chain\]]
    set start 0
    foreach lockup $lockups {
      lassign $lockup position clock next_clock
      set part [lrange $ordered $start [expr {$position - 1}]]
      set latch [lockup_latch "u_lockup_to_$next_clock" $clock [lindex $part end]]
      stitch $head_net $part pin "[$latch getName]/D"
      set head_net [[$latch findITerm Q] getNet]
      set start $position
    }
    stitch $head_net [lrange $ordered $start end] port scan_out\[$chain\]
  } else {
    stitch [port_net scan_in\[$chain\]] $ordered port scan_out\[$chain\]
  }
  lappend scan_chains [list port scan_in\[$chain\] port scan_out\[$chain\] [lmap inst $ordered {$inst getName}]]
}

# Every scan flop must be on exactly one chain.
set stitched 0
foreach record $scan_chains {
  incr stitched [llength [lindex $record 4]]
}
if {$stitched != $total} {
  error "scan stitch: $stitched of $total scan flops are on a chain"
}

# Chain lengths in flops, with the partitions' paths.
set scan_lengths {}
foreach record $scan_chains {
  set count [llength [lindex $record 4]]
  if {[lindex $record 0] eq "inst"} {
    incr count $path_flops
  }
  lappend scan_lengths $count
}
lassign [report_scan_chains $reports/scan_chains_stitched.rpt] shortest longest_chain longest_hop
puts [format "scan stitch: %d chains of %d to %d flops, longest hop %.1f um" \
  $chain_count [tcl::mathfunc::min {*}$scan_lengths] [tcl::mathfunc::max {*}$scan_lengths] $longest_hop]
