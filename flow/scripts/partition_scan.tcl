# SCAN CHAINS
# Chains are stitched by location. Only the band between the macro rows
# reaches both edges, so every chain takes one slice of that band, from the
# inner edge to the outer, and enters it through a loop of flops beside the
# macro rows at the inner end: the four lower chains loop down, the four upper
# ones up. Even chains run from the inner edge to the outer, odd chains back.
source $::env(SCRIPTS_DIR)/scan_chains.tcl

set chain_count $::env(SCAN_CHAINS)
set half [expr {$chain_count / 2}]
set column_width [expr {round($::env(SCAN_COLUMN) * $dbu)}]

# MIDDLE BAND
set core [$block getCoreArea]
set core_middle [expr {([$core yMin] + [$core yMax]) / 2}]
set band_low [$core yMin]
set band_high [$core yMax]
set macro_left [$core xMax]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    set macro_left [expr {min($macro_left, [$box xMin])}]
    if {[$box yMax] < $core_middle} {
      set band_low [expr {max($band_low, [$box yMax])}]
    } else {
      set band_high [expr {min($band_high, [$box yMin])}]
    }
  }
}

set middle {}
set south {}
set north {}
# Flops in the pin channels join the band's slices.
foreach flop [scan_flops] {
  lassign $flop inst x y
  if {$x < $macro_left && $y < $band_low} {
    lappend south $flop
  } elseif {$x < $macro_left && $y > $band_high} {
    lappend north $flop
  } else {
    lappend middle $flop
  }
}

# Cuts flops into count groups of equal size, in the order of one index.
proc cut {flops count index} {
  set sorted [lsort -integer -index $index $flops]
  set groups {}
  for {set group 0} {$group < $count} {incr group} {
    set first [expr {$group * [llength $sorted] / $count}]
    set last [expr {($group + 1) * [llength $sorted] / $count - 1}]
    lappend groups [lrange $sorted $first $last]
  }
  return $groups
}

# A loop into a macro row: the inner half of a strip away from the band, the
# outer half back to it.
proc loop_order {strip band_above} {
  lassign [cut $strip 2 1] inner outer
  set away [expr {$band_above ? "-decreasing" : "-increasing"}]
  set back [expr {$band_above ? "-increasing" : "-decreasing"}]
  set ordered {}
  foreach flop [lsort -integer $away -index 2 $inner] {
    lappend ordered [lindex $flop 0]
  }
  foreach flop [lsort -integer $back -index 2 $outer] {
    lappend ordered [lindex $flop 0]
  }
  return $ordered
}

set loops [concat [cut $south $half 1] [cut $north $half 1]]
set total [expr {[llength $south] + [llength $north] + [llength $middle]}]
set middle [lsort -integer -index 2 $middle]

set scan_chains {}
set taken 0
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set loop [lindex $loops $chain]
  set share [expr {($chain + 1) * $total / $chain_count - $chain * $total / $chain_count}]
  set slice_size [expr {max(0, $share - [llength $loop])}]
  set slice [lrange $middle $taken [expr {$taken + $slice_size - 1}]]
  incr taken $slice_size
  if {$chain == $chain_count - 1} {
    set slice [concat $slice [lrange $middle $taken end]]
  }

  # Built from the inner edge, and turned round for the odd chains.
  set ordered [concat \
    [loop_order $loop [expr {$chain < $half}]] \
    [column_order $slice 1 1]]
  if {$chain % 2 == 1} {
    set ordered [lreverse $ordered]
  }
  stitch [port_net scan_in\[$chain\]] $ordered port scan_out\[$chain\]
  lappend scan_chains [list port scan_in\[$chain\] port scan_out\[$chain\] [lmap inst $ordered {$inst getName}]]
}

# Every scan flop must be on exactly one chain.
set scan_lengths [lmap record $scan_chains {llength [lindex $record 4]}]
if {[tcl::mathop::+ {*}$scan_lengths] != $total} {
  error "scan stitch: [tcl::mathop::+ {*}$scan_lengths] of $total scan flops are on a chain"
}
lassign [report_scan_chains $reports/scan_chains_stitched.rpt] shortest longest_chain longest_hop
puts [format "scan stitch: %d chains of %d to %d flops, longest hop %.1f um" \
  $chain_count $shortest $longest_chain $longest_hop]
