set load_netlist $::env(RESULTS_DIR)/1_synth.v
source $::env(SCRIPTS_DIR)/load.tcl

# SCAN STRUCTURE
# The new netlist takes the released layout's scan flops, chains, lockup
# latches and selects, as the recipe lists them, so that the layout keeps them.
proc find_cell {name} {
  global block
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "eco target: no cell $name in the new netlist"
  }
  return $inst
}

proc pin_net {inst_name pin_name} {
  global block new_nets
  set iterm [[find_cell $inst_name] findITerm $pin_name]
  if {$iterm eq "NULL"} {
    error "eco target: no pin $inst_name/$pin_name"
  }
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "eco_scan_net_[incr new_nets]"]
    $iterm connect $net
  }
  return $net
}

proc port_net {name} {
  global block new_nets
  set port [$block findBTerm $name]
  if {$port eq "NULL"} {
    error "eco target: no port $name"
  }
  set net [$port getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "eco_scan_net_[incr new_nets]"]
    $port connect $net
  }
  return $net
}

proc source_net {source} {
  switch [lindex $source 0] {
    port {
      return [port_net [lindex $source 1]]
    }
    pin {
      return [pin_net [lindex $source 1] [lindex $source 2]]
    }
  }
  error "eco target: unknown source $source"
}

set new_nets 0
set recipe [open $::env(ECO_RECIPE)]
set records [split [string trim [read $recipe]] \n]
close $recipe

# FLOP SWAP
set swapped 0
foreach record $records {
  if {[lindex $record 0] ne "swap"} {
    continue
  }
  lassign $record - name master_name
  set inst [find_cell $name]
  set master [[ord::get_db] findMaster $master_name]
  set connections {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL"} {
      lappend connections [[$iterm getMTerm] getName] [$iterm getNet]
    }
  }
  odb::dbInst_destroy $inst
  set inst [odb::dbInst_create $block $master $name]
  foreach {pin net} $connections {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
      error "eco target: $master_name has no pin $pin of $name"
    }
    $iterm connect $net
  }
  incr swapped
}

# COPIED CELLS
# A numbered gate of the new netlist that shares a copied cell's name is
# renamed, since numbers carry no meaning from one synthesis to the next.
set cells 0
set renamed 0
foreach record $records {
  if {[lindex $record 0] eq "cell"} {
    lassign $record - name master_name
    set namesake [$block findInst $name]
    if {$namesake ne "NULL"} {
      $namesake rename "eco_renamed$name"
      incr renamed
    }
    odb::dbInst_create $block [[ord::get_db] findMaster $master_name] $name
    incr cells
  }
}

# CONNECTIONS
set connections 0
foreach record $records {
  switch [lindex $record 0] {
    connect {
      set iterm [[find_cell [lindex $record 1]] findITerm [lindex $record 2]]
      $iterm disconnect
      if {[lindex $record 3] ne "none"} {
        $iterm connect [source_net [lrange $record 3 end]]
      }
      incr connections
    }
    port {
      set port [$block findBTerm [lindex $record 1]]
      $port disconnect
      $port connect [source_net [lrange $record 2 end]]
      incr connections
    }
  }
}

# NEW REGISTERS ON SCAN
# Registers that the change adds take the scan flop of the same edge, drive and
# threshold, and are stitched in name order at the ends of the spine's own
# core-clock chains, shared as evenly as they go.
proc excluded {name} {
  foreach pattern $::env(SCAN_EXCLUDE) {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  return 0
}

set enable_net [port_net $::env(SCAN_ENABLE_PORT)]
set new_flops {}
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![regexp {^DFF([HL])QNx([0-9])_ASAP7_75t_(.+)$} $master_name -> edge drive vt] || [excluded [$inst getName]]} {
    continue
  }
  lappend new_flops [list [$inst getName] "SDF${edge}x${drive}_ASAP7_75t_${vt}"]
}
set new_flops [lsort -index 0 $new_flops]

set chains $::env(ECO_SCAN_CHAINS)
set share [expr {([llength $new_flops] + [llength $chains] - 1) / [llength $chains]}]
set added [dict create]
foreach chain $chains {
  dict set added $chain {}
}
set index 0
foreach flop $new_flops {
  lassign $flop name master_name
  set chain [lindex $chains [expr {$index / $share}]]
  incr index
  set inst [find_cell $name]
  set flop_pins {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL"} {
      lappend flop_pins [[$iterm getMTerm] getName] [$iterm getNet]
    }
  }
  odb::dbInst_destroy $inst
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master_name] $name]
  foreach {pin net} $flop_pins {
    [$inst findITerm $pin] connect $net
  }
  [$inst findITerm SE] connect $enable_net
  set port [$block findBTerm "scan_out\[$chain\]"]
  set tail [$port getNet]
  [$inst findITerm SI] connect $tail
  $port disconnect
  set output [[$inst findITerm QN] getNet]
  if {$output eq "NULL"} {
    set output [odb::dbNet_create $block "eco_scan_net_[incr new_nets]"]
    [$inst findITerm QN] connect $output
  }
  $port connect $output
  dict lappend added $chain $name
}

# The chains as stitched, for the scan shift check.
set base_report [open $::env(ECO_SCAN_REPORT_BASE)]
set report [open $::env(ECO_SCAN_REPORT) w]
set chain ""
proc end_chain {report added chain} {
  if {$chain ne "" && [dict exists $added $chain]} {
    foreach name [dict get $added $chain] {
      puts $report "  $name"
    }
  }
}
while {[gets $base_report line] >= 0} {
  if {[regexp {^chain ([0-9]+): ([0-9]+) flops (.*)$} $line -> number count rest]} {
    end_chain $report $added $chain
    set chain $number
    if {[dict exists $added $chain]} {
      set count [expr {$count + [llength [dict get $added $chain]]}]
      set rest "[string trimright $rest] ([llength [dict get $added $chain]] flops of the change appended)"
    }
    puts $report "chain $number: $count flops $rest"
  } else {
    puts $report $line
  }
}
end_chain $report $added $chain
close $base_report
close $report

write_verilog $::env(ECO_TARGET)
puts "eco target: $swapped flops swapped, $cells cells copied ($renamed namesakes renamed), $connections pins connected, [llength $new_flops] new flops on chains $chains"
