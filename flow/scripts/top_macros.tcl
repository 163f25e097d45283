# PARTITION ROW
# Six partitions in one row, three west of the spine and three east of it. The
# west ones are mirrored so that every partition's inner edge faces the spine.
# A corridor along the south edge carries the clock trunk, resets and scan.

set partitions {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $::env(PARTITION_MASTER)} {
    lappend partitions [$inst getName]
  }
}
set partitions [lsort -dictionary $partitions]
if {[llength $partitions] != 6} {
  error "top floorplan: found [llength $partitions] $::env(PARTITION_MASTER) instances, expected 6"
}

set master [[$block findInst [lindex $partitions 0]] getMaster]
set partition_width [expr {[$master getWidth] / double($dbu)}]
set partition_height [expr {[$master getHeight] / double($dbu)}]
set channel $::env(PARTITION_CHANNEL)
set die [$block getDieArea]
set die_right [expr {[$die xMax] / double($dbu)}]

# Nearest place at or above value that leaves residue modulo pitch.
proc snap {value pitch residue} {
  set steps [expr {ceil(($value - $residue) / $pitch)}]
  return [expr {$residue + $steps * $pitch}]
}

# The partition's edge pins are on the M4 and M6 tracks of its own frame, which
# line up with the top's when its origin is on a multiple of both pitches. Its
# south pins are on M5 tracks, and mirroring moves them by the partition's width.
set row_y [snap $::env(SOUTH_CORRIDOR) 0.192 0.0]
set m5_pitch 0.048
set mirror_residue [expr {fmod(2 * 0.012 - fmod($partition_width, $m5_pitch) + 2 * $m5_pitch, $m5_pitch)}]

set west_x [list $::env(WEST_MARGIN)]
lappend west_x [expr {[lindex $west_x 0] + $partition_width + $channel}]
lappend west_x [expr {[lindex $west_x 1] + $partition_width + $channel}]
set east_x [list [expr {$die_right - $::env(EAST_COLUMN) - 3 * $partition_width - 2 * $channel}]]
lappend east_x [expr {[lindex $east_x 0] + $partition_width + $channel}]
lappend east_x [expr {[lindex $east_x 1] + $partition_width + $channel}]

foreach name [lrange $partitions 0 2] x $west_x {
  place_macro -macro_name $name -location [list [snap $x $m5_pitch $mirror_residue] $row_y] -orientation MY -exact
}
foreach name [lrange $partitions 3 5] x $east_x {
  place_macro -macro_name $name -location [list [snap [expr {$x - $m5_pitch}] $m5_pitch 0.0] $row_y] -orientation R0 -exact
}

# SPINE
set spine_left [expr {[[[$block findInst [lindex $partitions 2]] getBBox] xMax] / double($dbu) + $::env(SPINE_GAP)}]
set spine_right [expr {[[[$block findInst [lindex $partitions 3]] getBBox] xMin] / double($dbu) - $::env(SPINE_GAP)}]
puts [format "top floorplan: partitions %.3f x %.3f um, spine %.3f to %.3f um (%.1f um wide)" \
  $partition_width $partition_height $spine_left $spine_right [expr {$spine_right - $spine_left}]]

# CHANNELS
# The plain channels between partitions hold only the scan lockup latch of
# each hop across them. Each is a fence that keeps every other cell out.
set edges {}
foreach name $partitions {
  set box [[$block findInst $name] getBBox]
  lappend edges [list $name [$box xMin] [$box xMax] [$box yMin] [$box yMax]]
}
set edges [lsort -integer -index 1 $edges]
set channels {}
for {set index 1} {$index < [llength $edges]} {incr index} {
  lassign [lindex $edges [expr {$index - 1}]] west_name - west_right bottom top
  lassign [lindex $edges $index] east_name east_left
  if {$east_left - $west_right <= round($channel * $dbu)} {
    set region [odb::dbRegion_create $block "channel_${west_name}_${east_name}"]
    $region setRegionType EXCLUSIVE
    odb::dbBox_create $region $west_right $bottom $east_left $top
    lappend channels [list $region $west_name $east_name]
  }
}

# Partitions on the far side of a latch's data input and of its output.
proc latch_neighbours {latch} {
  set names {}
  foreach pin {D Q} {
    foreach iterm [[[$latch findITerm $pin] getNet] getITerms] {
      if {[[[$iterm getInst] getMaster] getName] eq $::env(PARTITION_MASTER)} {
        lappend names [[$iterm getInst] getName]
      }
    }
  }
  return [lsort $names]
}

set fenced 0
foreach inst [$block getInsts] {
  if {![string match "DLL*" [[$inst getMaster] getName]]} {
    continue
  }
  set neighbours [latch_neighbours $inst]
  foreach channel $channels {
    lassign $channel region west_name east_name
    if {$neighbours eq [lsort [list $west_name $east_name]]} {
      $region addInst $inst
      incr fenced
    }
  }
}
puts "top floorplan: [llength $channels] channels, $fenced lockup latches fenced into them"

# EAST COLUMN
# The fabric side of the AHB-Lite slave and the TAP stand in the column beside
# their pins. Only the crossing words and levels then run along the corridor
# to the core side in the spine, under the crossings' one-cycle bound. The
# region is inclusive, so the port buffers and repeaters may share it.
set column_left [expr {[[[$block findInst [lindex $partitions 5]] getBBox] xMax] + round($::env(SPINE_GAP) * $dbu)}]
set column [odb::dbRegion_create $block east_column]
$column setRegionType INCLUSIVE
odb::dbBox_create $column $column_left [$die yMin] [$die xMax] [$die yMax]
set column_count 0
foreach inst [$block getInsts] {
  foreach pattern $::env(EAST_COLUMN_CELLS) {
    if {[string match $pattern [$inst getName]]} {
      $column addInst $inst
      incr column_count
      break
    }
  }
}
if {$column_count == 0} {
  error "top floorplan: no cell matches the east column's patterns"
}
puts [format "top floorplan: east column %.1f um wide, %d cells" \
  [expr {([$die xMax] - $column_left) / double($dbu)}] $column_count]

# CORE SIDE OF THE BRIDGE
# Where the level names them, the core side's registers of the AHB-Lite slave
# stand in a box of the spine beside the register block, so that the
# corridor's length lies only on the crossing words, under the crossings'
# one-cycle bound, and not on the core-clock paths to and from the register
# block. The placer keeps other cells out of the box.
if {[info exists ::env(SPINE_BRIDGE_CELLS)] && [llength $::env(SPINE_BRIDGE_CELLS)]} {
  lassign $::env(SPINE_BRIDGE_BOX) bridge_x0 bridge_y0 bridge_x1 bridge_y1
  if {$bridge_x0 < $spine_left || $bridge_x1 > $spine_right} {
    error "top floorplan: the spine bridge's box leaves the spine ($spine_left to $spine_right um)"
  }
  set bridge [odb::dbRegion_create $block spine_bridge]
  $bridge setRegionType INCLUSIVE
  odb::dbBox_create $bridge [expr {round($bridge_x0 * $dbu)}] [expr {round($bridge_y0 * $dbu)}] \
    [expr {round($bridge_x1 * $dbu)}] [expr {round($bridge_y1 * $dbu)}]
  set bridge_count 0
  foreach inst [$block getInsts] {
    foreach pattern $::env(SPINE_BRIDGE_CELLS) {
      if {[string match $pattern [$inst getName]]} {
        $bridge addInst $inst
        incr bridge_count
        break
      }
    }
  }
  if {$bridge_count == 0} {
    error "top floorplan: no cell matches the spine bridge's patterns"
  }
  puts "top floorplan: core side of the bridge in the spine, $bridge_count cells"
}
