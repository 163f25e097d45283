# PLACES AND NETS
proc location {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc port_location {name} {
  global block
  set box [[lindex [[$block findBTerm $name] getBPins] 0] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc port_net {name} {
  global block
  set port [$block findBTerm $name]
  if {$port eq "NULL"} {
    error "scan stitch: no port $name"
  }
  set net [$port getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $port connect $net
  }
  return $net
}

# ORDER
# Scan flops as {inst x y}, without those that the exclusions name.
proc scan_flops {} {
  global block
  set flops {}
  foreach inst [$block getInsts] {
    if {[string match "SDF*" [[$inst getMaster] getName]]} {
      lassign [location $inst] x y
      lappend flops [list $inst $x $y]
    }
  }
  return $flops
}

# Orders flops in columns from the low or the high x end. Each column that
# holds flops is walked the other way from the one before it.
proc column_order {flops from_low_x upward} {
  global column_width
  set columns [dict create]
  foreach flop $flops {
    lassign $flop inst x y
    set offset [expr {$from_low_x ? $x : -$x}]
    dict lappend columns [expr {int(floor(double($offset) / $column_width))}] [list $inst $y]
  }
  set ordered {}
  foreach column [lsort -integer [dict keys $columns]] {
    set order [expr {$upward ? "-increasing" : "-decreasing"}]
    foreach flop [lsort -integer $order -index 1 [dict get $columns $column]] {
      lappend ordered [lindex $flop 0]
    }
    set upward [expr {!$upward}]
  }
  return $ordered
}

# STITCH
# Stitches flops from a head net to a tail, which is a port or an instance pin.
proc stitch {head_net insts tail_kind tail_name} {
  global block
  set previous $head_net
  foreach inst $insts {
    set scan_input [$inst findITerm SI]
    $scan_input disconnect
    $scan_input connect $previous
    set previous [[$inst findITerm QN] getNet]
    # Stitched again after legalization, a flop that ended a chain before
    # may have lost its net with the old scan output.
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block "[$inst getName]_scan_qn"]
      [$inst findITerm QN] connect $previous
    }
  }
  if {$tail_kind eq "port"} {
    set tail [$block findBTerm $tail_name]
  } else {
    lassign [split $tail_name /] inst_name pin_name
    set tail [[$block findInst $inst_name] findITerm $pin_name]
  }
  set old_net [$tail getNet]
  $tail disconnect
  $tail connect $previous

  # A tie cell that drove the scan output in the RTL goes with its net.
  if {$old_net ne "NULL" && $old_net ne $previous && [llength [$old_net getBTerms]] == 0} {
    set iterms [$old_net getITerms]
    if {[llength $iterms] <= 1} {
      foreach iterm $iterms {
        set driver [$iterm getInst]
        if {[string match "TIE*" [[$driver getMaster] getName]]} {
          odb::dbInst_destroy $driver
        }
      }
      odb::dbNet_destroy $old_net
    }
  }
}

# REPORT
# Chain records are {head_kind head_name tail_kind tail_name instance_names}.
proc point_of {kind name} {
  global block
  if {$kind eq "port"} {
    return [port_location $name]
  }
  return [location [$block findInst [lindex [split $name /] 0]]]
}

# Flop counts and longest hop of each chain, with the chain map.
proc report_scan_chains {file_name} {
  global block dbu scan_chains
  set report [open $file_name w]
  set longest 0.0
  set lengths {}
  set chain 0
  foreach record $scan_chains {
    lassign $record head_kind head_name tail_kind tail_name names
    set points [list [point_of $head_kind $head_name]]
    foreach name $names {
      lappend points [location [$block findInst $name]]
    }
    lappend points [point_of $tail_kind $tail_name]
    set chain_longest 0.0
    for {set index 1} {$index < [llength $points]} {incr index} {
      lassign [lindex $points [expr {$index - 1}]] x1 y1
      lassign [lindex $points $index] x2 y2
      set hop [expr {(abs($x2 - $x1) + abs($y2 - $y1)) / double($dbu)}]
      set chain_longest [expr {max($chain_longest, $hop)}]
    }
    set longest [expr {max($longest, $chain_longest)}]
    lappend lengths [llength $names]
    puts $report [format "chain %d: %d flops from %s to %s, longest hop %.1f um" \
      $chain [llength $names] $head_name $tail_name $chain_longest]
    foreach name $names {
      puts $report "  $name"
    }
    incr chain
  }
  close $report
  return [list [tcl::mathfunc::min {*}$lengths] [tcl::mathfunc::max {*}$lengths] $longest]
}
