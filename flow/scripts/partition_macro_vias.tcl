# MACRO SUPPLY VIAS
# The register file's M4 supply bars are 96 nm tall, an even multiple of the
# minimum width, which the deck forbids once a via's M4 pad is drawn alone (the
# macro has no layout of its own). Each M4-M5 via on a bar is replaced by one
# whose M4 pad is 72 nm tall and keeps the bar's lower edge on the 24 nm grid.
set bar_height [expr {round(0.096 * $dbu)}]
set pad_height [expr {round(0.072 * $dbu)}]
set m4 [[ord::get_db_tech] findLayer M4]
array set pad_via {}

foreach via [$block getVias] {
  if {[$via getBottomLayer] ne $m4 || [[$via getTopLayer] getName] ne "M5"} {
    continue
  }
  set tall 0
  foreach box [$via getBoxes] {
    if {[$box getTechLayer] eq $m4 && [$box getDY] == $bar_height} {
      set tall 1
    }
  }
  if {!$tall} {
    continue
  }
  set new [odb::dbVia_create $block [$via getName]_pad72]
  foreach box [$via getBoxes] {
    set y_max [$box yMax]
    if {[$box getTechLayer] eq $m4} {
      set y_max [expr {[$box yMin] + $pad_height}]
    }
    odb::dbBox_create $new [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] $y_max
  }
  set pad_via([$via getName]) $new
}

set replaced 0
foreach net_name {VDD VSS} {
  foreach swire [[$block findNet $net_name] getSWires] {
    set old_boxes {}
    foreach sbox [$swire getWires] {
      if {[$sbox isVia] && [$sbox getBlockVia] ne "NULL" && [info exists pad_via([[$sbox getBlockVia] getName])]} {
        lappend old_boxes $sbox
      }
    }
    foreach sbox $old_boxes {
      lassign [$sbox getViaXY] x y
      set new [odb::dbSBox_create $swire $pad_via([[$sbox getBlockVia] getName]) $x $y [$sbox getWireShapeType]]
      odb::dbSBox_destroy $sbox
      incr replaced
    }
  }
}
puts "macro supply vias with 72 nm M4 pads: $replaced"
if {[array size pad_via] > 0 && $replaced == 0} {
  error "no macro supply via was replaced"
}
