set load_db $::env(RESULTS_DIR)/2_floorplan.odb
source $::env(SCRIPTS_DIR)/load.tcl

# SCAN ENABLE
set enable_port [$block findBTerm $::env(SCAN_ENABLE_PORT)]
if {$enable_port eq "NULL"} {
  error "scan swap: no port $::env(SCAN_ENABLE_PORT)"
}
set enable_net [$enable_port getNet]
if {$enable_net eq "NULL"} {
  set enable_net [odb::dbNet_create $block $::env(SCAN_ENABLE_PORT)]
  $enable_port connect $enable_net
}

proc excluded {name} {
  foreach pattern $::env(SCAN_EXCLUDE) {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  return 0
}

# FLOP SWAP
# Each plain flop takes the scan flop of the same edge, drive and threshold.
# Both have only QN, so every register keeps its polarity. Until the chains are
# stitched, SI reads the flop's own QN, which holds the flop during shift.
set swapped 0
set kept 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![regexp {^DFF} $master_name]} {
    continue
  }
  set name [$inst getName]
  if {[excluded $name]} {
    incr kept
    continue
  }
  if {![regexp {^DFF([HL])QNx([0-9])_ASAP7_75t_(.+)$} $master_name -> edge drive vt]} {
    error "scan swap: $name is a $master_name, which has no scan twin"
  }
  set scan_master [[ord::get_db] findMaster "SDF${edge}x${drive}_ASAP7_75t_${vt}"]
  if {$scan_master eq "NULL"} {
    error "scan swap: no scan twin for $master_name"
  }

  set connections {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [[$iterm getMTerm] getSigType] ne "POWER" && [[$iterm getMTerm] getSigType] ne "GROUND"} {
      lappend connections [[$iterm getMTerm] getName] $net
    }
  }
  set region [$inst getRegion]
  odb::dbInst_destroy $inst

  set scan_inst [odb::dbInst_create $block $scan_master $name]
  if {$region ne "NULL"} {
    $region addInst $scan_inst
  }
  foreach {pin net} $connections {
    [$scan_inst findITerm $pin] connect $net
  }
  set output_net [[$scan_inst findITerm QN] getNet]
  if {$output_net eq "NULL"} {
    set output_net [odb::dbNet_create $block "${name}_scan_qn"]
    [$scan_inst findITerm QN] connect $output_net
  }
  [$scan_inst findITerm SE] connect $enable_net
  [$scan_inst findITerm SI] connect $output_net
  incr swapped
}
puts "scan swap: $swapped flops swapped, $kept kept off scan"

write_db $results/3_scan.odb
