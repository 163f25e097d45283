# TIES IN THE CHANNELS
# Each tie of an unused lane input on a channel edge is set on a free site of
# the channel row level with its pin, next to the tap on the pin's side, and
# joins the channel's fence. Ties shared along a channel, or set in the
# corridor below it, left nets that rose up to 118 um through it and 0.69 ns
# of slew at the far pins. The legalizer had moved some ties out of the fence
# and across the block, and the later repairs rebuilt others away from their
# pins, so the ties and their nets are kept as placed here.
set tap_width [[[ord::get_db] findMaster $::env(TAP_CELL)] getWidth]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set next_site [dict create]

foreach tie $fenced_ties {
  lassign $tie inst net region box pin_y east_side
  set width [[$inst getMaster] getWidth]
  set placed 0
  foreach row [$block getRows] {
    set row_box [$row getBBox]
    if {$pin_y < [$row_box yMin] || $pin_y >= [$row_box yMax]
        || [$row_box xMax] <= [$box xMin] || [$row_box xMin] >= [$box xMax]} {
      continue
    }
    set key [list [$row getName] $east_side]
    if {![dict exists $next_site $key]} {
      dict set next_site $key [expr {$east_side ? [$row_box xMax] - $tap_width : [$row_box xMin] + $tap_width}]
    }
    set x [dict get $next_site $key]
    if {$east_side} {
      set x [expr {$x - $width}]
      dict set next_site $key [expr {$x - $site_width}]
    } else {
      dict set next_site $key [expr {$x + $width + $site_width}]
    }
    $inst setOrient [$row getOrient]
    $inst setLocation $x [$row_box yMin]
    $inst setPlacementStatus FIRM
    $inst setDoNotTouch 1
    $net setDoNotTouch 1
    $region addInst $inst
    set placed 1
    break
  }
  if {!$placed} {
    error "placement: no channel row at the pin of tie [$inst getName]"
  }
}
puts "placement: [llength $fenced_ties] ties beside block pins in the channels"
