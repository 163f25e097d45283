set load_db $::env(ECO_BASE)/8_final.odb
source $::env(SCRIPTS_DIR)/load.tcl

# SCAN STRUCTURE OF THE RELEASED LAYOUT
# The new netlist comes from synthesis and has neither scan flops nor chains.
# Everything that the layout added for scan is written out here, traced from
# each scan pin back to cells and ports that synthesis also has, so that the
# netlist can be given the same chains before the layout takes it on.

# Cells of the new netlist, by name.
proc plain_name {name} {
  return [string map {\\ {}} $name]
}

set netlist_cells [dict create]
set netlist [open $::env(ECO_NETLIST)]
while {[gets $netlist line] >= 0} {
  if {[regexp {^\s*([A-Za-z][A-Za-z0-9_]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$.\[\]]*)\s*\($} $line -> master name]} {
    if {[string index $name 0] eq "\\"} {
      set name [string range $name 1 end]
    }
    dict set netlist_cells [plain_name $name] $master
  }
}
close $netlist
if {[dict size $netlist_cells] == 0} {
  error "scan recipe: no cells read from $::env(ECO_NETLIST)"
}

# Only registers, latches, blocks and cells named in the RTL keep their names
# from one synthesis to the next. Numbered gates are copied like the layout's
# own cells, even where the new netlist has a gate of the same name.
proc in_netlist {inst} {
  global netlist_cells
  set name [plain_name [$inst getName]]
  return [expr {[dict exists $netlist_cells $name] && ![regexp {^_[0-9]+_$} $name]}]
}

proc signal_pins {inst} {
  set pins {}
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
      lappend pins $iterm
    }
  }
  return $pins
}

# What drives a net: a port, or a cell's output pin.
proc source_of {net} {
  if {$net eq "NULL"} {
    return [list none]
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [list pin [$iterm getInst] [[$iterm getMTerm] getName]]
    }
  }
  foreach port [$net getBTerms] {
    if {[$port getIoType] eq "INPUT"} {
      return [list port [$port getName]]
    }
  }
  return [list none]
}

# SCAN PINS
# Scan inputs and enables of the flops, the lockup latches' inputs, the
# partitions' scan inputs and the scan outputs.
set sinks {}
set swaps {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match "SDF*" $master]} {
    if {![in_netlist $inst]} {
      error "scan recipe: scan flop [$inst getName] is not in the new netlist"
    }
    lappend swaps [list [$inst getName] $master]
    lappend sinks [$inst findITerm SI] [$inst findITerm SE]
  } elseif {[string match "*lockup*" [$inst getName]] && [in_netlist $inst]} {
    lappend sinks [$inst findITerm D]
  } elseif {$master eq $::env(PARTITION_MASTER)} {
    foreach iterm [signal_pins $inst] {
      if {[string match "scan_in*" [[$iterm getMTerm] getName]]} {
        lappend sinks $iterm
      }
    }
  }
}

# TRACE
# Cells that the new netlist lacks are copied, with every input traced on.
set work {}
foreach iterm $sinks {
  lappend work [list pin [[$iterm getInst] getName] [[$iterm getMTerm] getName] [$iterm getNet]]
}
foreach port [$block getBTerms] {
  if {[string match "scan_out*" [$port getName]]} {
    lappend work [list port [$port getName] {} [$port getNet]]
  }
}

set copied [dict create]
set records {}
while {[llength $work] > 0} {
  lassign [lindex $work end] kind name pin net
  set work [lrange $work 0 end-1]
  set record [expr {$kind eq "pin" ? [list connect $name $pin] : [list port $name]}]
  set source [source_of $net]
  switch [lindex $source 0] {
    none {
      if {$kind eq "port"} {
        error "scan recipe: $name has no driver"
      }
      lappend records [concat $record none]
    }
    port {
      lappend records [concat $record [list port [lindex $source 1]]]
    }
    pin {
      lassign $source - driver driver_pin
      lappend records [concat $record [list pin [$driver getName] $driver_pin]]
      if {![in_netlist $driver] && ![dict exists $copied [$driver getName]]} {
        dict set copied [$driver getName] 1
        lappend records [list cell [$driver getName] [[$driver getMaster] getName]]
        foreach input [signal_pins $driver] {
          if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
            lappend work [list pin [$driver getName] [[$input getMTerm] getName] [$input getNet]]
          }
        }
      }
    }
  }
}

set recipe [open $::env(ECO_RECIPE) w]
foreach swap $swaps {
  puts $recipe [list swap {*}$swap]
}
foreach record $records {
  puts $recipe $record
}
close $recipe
puts "scan recipe: [llength $swaps] scan flops, [dict size $copied] cells copied, [llength $records] records"
