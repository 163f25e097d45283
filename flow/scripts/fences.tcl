# The channel fences hold the lockup latches, their clock leaf buffers and the
# ties beside the blocks' pins. Repair, tree and hold buffers join the fence of
# the cell that they drive from, so they are taken out of it and moved just
# below it before each legalization.
proc clear_fences {} {
  global block dbu
  foreach region [$block getRegions] {
    if {[$region getRegionType] ne "EXCLUSIVE"} {
      continue
    }
    foreach inst [$region getRegionInsts] {
      set master_name [[$inst getMaster] getName]
      if {$master_name ne $::env(SCAN_LOCKUP_CELL) && ![string match "TIE*" $master_name]
          && ![string match "clkbuf_channel_*" [$inst getName]]} {
        $region removeInst $inst
      }
    }
    foreach box [$region getBoundaries] {
      foreach inst [$block getInsts] {
        set cell [$inst getBBox]
        if {[$inst getRegion] eq "NULL" && [[$inst getMaster] getType] eq "CORE"
            && [$cell xMax] > [$box xMin] && [$cell xMin] < [$box xMax]
            && [$cell yMax] > [$box yMin] && [$cell yMin] < [$box yMax]} {
          $inst setLocation [$cell xMin] [expr {[$box yMin] - [$cell dy] - $dbu}]
        }
      }
    }
  }
}
