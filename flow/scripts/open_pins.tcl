# The closed layers of a block's view also cover its pins on the south edge,
# where the top's wire ends in a via from M6 down to M5. This opens the M5 and
# M6 obstructions around each of those pins. Arguments: LEF file, half width
# of the opening in microns.
lassign $argv lef_file opening

set handle [open $lef_file]
set lines [split [read $handle] \n]
close $handle

# PINS ON THE SOUTH EDGE
set openings {}
set section ""
set layer_name ""
foreach line $lines {
  if {[regexp {^\s*PIN (\S+)} $line]} {
    set section pin
  } elseif {[regexp {^\s*OBS\s*$} $line]} {
    set section obs
  } elseif {[regexp {^\s*LAYER (\S+) ;} $line -> layer_name]} {
  } elseif {$section eq "pin" && $layer_name eq "M5" && [regexp {RECT\s+(\S+) (\S+) (\S+) (\S+) ;} $line -> x1 y1 x2 y2] && $y1 == 0} {
    set center [expr {($x1 + $x2) / 2.0}]
    lappend openings [expr {$center - $opening}] [expr {$center + $opening}]
  }
}
if {[llength $openings] == 0} {
  puts stderr "open_pins: no M5 pin on the south edge of $lef_file"
  exit 1
}
set openings [lsort -real -stride 2 -index 0 $openings]

# OBSTRUCTIONS
set result {}
set section ""
set layer_name ""
set opened 0
foreach line $lines {
  if {[regexp {^\s*PIN (\S+)} $line]} {
    set section pin
  } elseif {[regexp {^\s*OBS\s*$} $line]} {
    set section obs
  } elseif {[regexp {^\s*LAYER (\S+) ;} $line -> layer_name]} {
  } elseif {$section eq "obs" && $layer_name in {M5 M6} && [regexp {^(\s*)RECT\s+(\S+) (\S+) (\S+) (\S+) ;} $line -> indent x1 y1 x2 y2]} {
    set top [expr {$y1 + 2 * $opening}]
    lappend result [format "%sRECT  %.3f %.3f %.3f %.3f ;" $indent $x1 $top $x2 $y2]
    set left $x1
    foreach {open_left open_right} $openings {
      lappend result [format "%sRECT  %.3f %.3f %.3f %.3f ;" $indent $left $y1 $open_left $top]
      set left $open_right
    }
    lappend result [format "%sRECT  %.3f %.3f %.3f %.3f ;" $indent $left $y1 $x2 $top]
    incr opened
    continue
  }
  lappend result $line
}
if {$opened != 2} {
  puts stderr "open_pins: expected one M5 and one M6 obstruction in $lef_file, found $opened"
  exit 1
}

set handle [open $lef_file w]
puts -nonewline $handle [join $result \n]
close $handle
puts "open_pins: [expr {[llength $openings] / 2}] pins opened on M5 and M6"
