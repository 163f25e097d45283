# SPARE CELLS, THEN SCAN CHAINS
# A level with spare cells sources this script where the others source their
# chain stitcher: once after global placement and once after legalization.
#
# First call: the clusters are placed on their planned sites, a regular grid
# over each logic area that SPARE_AREAS gives, with their inputs tied, and held
# (LOCKED) while the incremental global placement flows the logic round them.
# Second call: they are legalized where they stand and FIXED.
# Both calls then stitch the chains as the level does without spares, so the
# spare flops join the chains of their clock by location.
#
# SPARE_AREAS    name x0 y0 x1 y1 columns rows, in um, for each logic area
# SPARE_CLOCKS   name clock-port, for each area: the clock of its spare flops
# SPARE_MIX      the masters of one cluster, in order
# SPARE_TIE      the master in SPARE_MIX whose output ties the others' inputs

proc spare_setting {name} {
  if {![info exists ::env($name)] || [string trim $::env($name)] eq ""} {
    error "spare cells: $name is not set"
  }
  return $::env($name)
}

# Every master is looked up in the libraries read, and a missing one stops the step.
proc spare_masters {} {
  set masters {}
  foreach name [spare_setting SPARE_MIX] {
    set master [[ord::get_db] findMaster $name]
    if {$master eq "NULL"} {
      error "spare cells: no master $name in the libraries read"
    }
    if {![string match "*_ASAP7_75t_R" $name]} {
      error "spare cells: $name is not an RVT cell"
    }
    lappend masters $master
  }
  if {[lsearch -exact [spare_setting SPARE_MIX] [spare_setting SPARE_TIE]] < 0} {
    error "spare cells: the tie [spare_setting SPARE_TIE] is not in the mix"
  }
  return $masters
}

# Planned cluster centres: the centres of an even grid of columns x rows cells
# over each area, as {cluster area x y} in database units.
proc spare_sites {} {
  global dbu
  set areas [spare_setting SPARE_AREAS]
  if {[llength $areas] % 7 != 0} {
    error "spare cells: SPARE_AREAS holds [llength $areas] words, not groups of seven"
  }
  set sites {}
  foreach {area x0 y0 x1 y1 columns rows} $areas {
    set index 0
    for {set row 0} {$row < $rows} {incr row} {
      for {set column 0} {$column < $columns} {incr column} {
        set x [expr {$x0 + ($column + 0.5) * ($x1 - $x0) / $columns}]
        set y [expr {$y0 + ($row + 0.5) * ($y1 - $y0) / $rows}]
        lappend sites [list [format "spare_%s%02d" $area $index] $area \
          [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]]
        incr index
      }
    }
  }
  return $sites
}

# Member names: the master's short name, numbered where the mix repeats it.
proc spare_member_names {cluster} {
  set names {}
  set seen [dict create]
  foreach master [spare_setting SPARE_MIX] {
    set short [string tolower [regsub {_ASAP7_75t_R$} $master ""]]
    dict incr seen $short
    lappend names "${cluster}_${short}_[expr {[dict get $seen $short] - 1}]"
  }
  return $names
}

# The row that holds y, and the x intervals that fixed cells and macros take in it.
proc spare_row_at {y} {
  global block
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {$y >= [$box yMin] && $y < [$box yMax]} {
      return $row
    }
  }
  return "NULL"
}

proc spare_taken {row} {
  global block
  set box [$row getBBox]
  set taken {}
  foreach inst [$block getInsts] {
    if {![$inst isFixed] && ![[$inst getMaster] isBlock]} {
      continue
    }
    set cell [$inst getBBox]
    if {[$cell yMax] > [$box yMin] && [$cell yMin] < [$box yMax]} {
      lappend taken [list [$cell xMin] [$cell xMax]]
    }
  }
  return $taken
}

# Lays the members side by side on the rows at and above the site, each row
# centred on the site's x, on whole sites and clear of fixed cells. A row
# takes members until it is SPARE_ROW_WIDTH um wide.
proc spare_layout {members x y} {
  global dbu
  set row_width [expr {round([spare_setting SPARE_ROW_WIDTH] * $dbu)}]
  set rows {}
  set current {}
  set width 0
  foreach inst $members {
    set cell_width [[$inst getMaster] getWidth]
    if {$width > 0 && $width + $cell_width > $row_width} {
      lappend rows $current
      set current {}
      set width 0
    }
    lappend current $inst
    incr width $cell_width
  }
  lappend rows $current
  set row [spare_row_at $y]
  if {$row eq "NULL"} {
    error "spare cells: no row at y = [expr {$y / double($dbu)}] um"
  }
  foreach line $rows {
    if {$row eq "NULL"} {
      error "spare cells: a cluster at ([expr {$x / double($dbu)}], [expr {$y / double($dbu)}]) um runs off the rows"
    }
    set site [[$row getSite] getWidth]
    set origin [[$row getBBox] xMin]
    set width 0
    foreach inst $line {
      incr width [[$inst getMaster] getWidth]
    }
    set taken [spare_taken $row]
    set left [expr {$origin + round(($x - $width / 2 - $origin) / double($site)) * $site}]
    foreach inst $line {
      set cell_width [[$inst getMaster] getWidth]
      # Steps past any fixed cell in the way.
      set moved 1
      while {$moved} {
        set moved 0
        foreach interval $taken {
          lassign $interval from to
          if {$left < $to && $left + $cell_width > $from} {
            set left [expr {$origin + int(ceil(($to - $origin) / double($site))) * $site}]
            set moved 1
          }
        }
      }
      $inst setOrient [$row getOrient]
      $inst setLocation $left [[$row getBBox] yMin]
      incr left $cell_width
    }
    set row [spare_row_at [expr {[[$row getBBox] yMax] + 1}]]
  }
}

proc spare_region_at {x y} {
  global block
  foreach region [$block getRegions] {
    foreach box [$region getBoundaries] {
      if {$x >= [$box xMin] && $x < [$box xMax] && $y >= [$box yMin] && $y < [$box yMax]} {
        return $region
      }
    }
  }
  return "NULL"
}

proc spare_insert {} {
  global block dbu
  set masters [spare_masters]
  set clocks [dict create {*}[spare_setting SPARE_CLOCKS]]
  set tie_master [spare_setting SPARE_TIE]

  # The scan enable of the spare flops is that of the design's scan flops.
  set enable_net "NULL"
  foreach inst [$block getInsts] {
    if {[string match "SDF*" [[$inst getMaster] getName]]} {
      set enable_net [[$inst findITerm SE] getNet]
      break
    }
  }
  if {$enable_net eq "NULL"} {
    error "spare cells: no scan flop to take the scan enable from"
  }

  set plan [open $::env(REPORTS_DIR)/spare_plan.rpt w]
  puts $plan "# cluster area planned_x_um planned_y_um region clock members"
  set clusters 0
  set cells 0
  foreach site [spare_sites] {
    lassign $site cluster area x y
    if {![dict exists $clocks $area]} {
      error "spare cells: SPARE_CLOCKS names no clock for the area $area"
    }
    set clock_port [$block findBTerm [dict get $clocks $area]]
    if {$clock_port eq "NULL" || [$clock_port getNet] eq "NULL"} {
      error "spare cells: no clock port [dict get $clocks $area] for the area $area"
    }
    set region [spare_region_at $x $y]
    set members {}
    foreach master $masters name [spare_member_names $cluster] {
      if {[$block findInst $name] ne "NULL"} {
        error "spare cells: $name exists already"
      }
      set inst [odb::dbInst_create $block $master $name]
      if {$region ne "NULL"} {
        $region addInst $inst
      }
      lappend members $inst
    }

    # Ties: the cluster's tie drives every input of the others, flop included
    # but for its clock, scan input and scan enable.
    set tie ""
    foreach inst $members {
      if {[[$inst getMaster] getName] eq $tie_master} {
        set tie $inst
        break
      }
    }
    set tie_net [odb::dbNet_create $block "${cluster}_tie"]
    foreach iterm [$tie getITerms] {
      if {[$iterm isOutputSignal]} {
        $iterm connect $tie_net
      }
    }
    foreach inst $members {
      if {$inst eq $tie} {
        continue
      }
      set flop [string match "SDF*" [[$inst getMaster] getName]]
      foreach iterm [$inst getITerms] {
        set mterm [$iterm getMTerm]
        if {[$mterm getSigType] in {POWER GROUND} || [$mterm getIoType] ne "INPUT"} {
          continue
        }
        set pin [$mterm getName]
        if {$flop && $pin eq "CLK"} {
          $iterm connect [$clock_port getNet]
        } elseif {$flop && $pin eq "SE"} {
          $iterm connect $enable_net
        } elseif {$flop && $pin eq "SI"} {
          # Until the chains are stitched, the flop shifts its own output.
          set output [odb::dbNet_create $block "${cluster}_scan_qn"]
          [$inst findITerm QN] connect $output
          $iterm connect $output
        } else {
          $iterm connect $tie_net
        }
      }
      # The combinational spares and ties are not to be resized or buffered;
      # the flop stays free for the tree builder.
      if {!$flop} {
        $inst setDoNotTouch 1
      }
    }
    $tie setDoNotTouch 1
    $tie_net setDoNotTouch 1

    spare_layout $members $x $y
    foreach inst $members {
      $inst setPlacementStatus LOCKED
    }
    puts $plan [format "%s %s %.3f %.3f %s %s %s" $cluster $area [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] \
      [expr {$region eq "NULL" ? "-" : [$region getName]}] [dict get $clocks $area] [join [lmap inst $members {$inst getName}] ,]]
    incr clusters
    incr cells [llength $members]
  }
  close $plan
  puts "spare cells: $clusters clusters, $cells cells placed on their sites"
}

# Legalizes the clusters where they stand and fixes them.
proc spare_fix {} {
  global block dbu
  set spares {}
  foreach inst [$block getInsts] {
    if {[string match "spare_*" [$inst getName]]} {
      lappend spares $inst
      $inst setPlacementStatus PLACED
    }
  }
  detailed_placement
  foreach inst $spares {
    $inst setPlacementStatus FIRM
  }
  puts "spare cells: [llength $spares] cells legalized and fixed"
}

set spare_cells_placed 0
foreach inst [$block getInsts] {
  if {[string match "spare_*" [$inst getName]]} {
    set spare_cells_placed 1
    break
  }
}
if {!$spare_cells_placed} {
  spare_insert
} else {
  spare_fix
}
source $::env(SPARE_STITCH_TCL)
