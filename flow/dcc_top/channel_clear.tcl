# Channel clearing

# Move logic out of the keep-outs
# The keep-outs over the lane columns are soft, so that repair can put
# repeaters in the channels, and the global placer ignores them: it put the
# lanes' reset bypass gates beside their core_rst_n pins in the channels (19
# AOI21 cells in run top_16). Every logic cell inside a keep-out is moved just
# past its nearest edge that lies inside the core, for the legalizer and the
# repair after it.
proc clear_channels { } {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set moved 0
  foreach blockage [$block getBlockages] {
    if { ![$blockage isSoft] } {
      continue
    }
    set box [$blockage getBBox]
    foreach inst [$block getInsts] {
      set master [$inst getMaster]
      if { [$inst getPlacementStatus] ne "PLACED" || [$master getType] ne "CORE"
           || [regexp {^(BUF|INV|HB[0-9])} [$master getName]] } {
        continue
      }
      set cell [$inst getBBox]
      set x [expr { ([$cell xMin] + [$cell xMax]) / 2 }]
      set y [expr { ([$cell yMin] + [$cell yMax]) / 2 }]
      if { $x < [$box xMin] || $x >= [$box xMax] || $y < [$box yMin] || $y >= [$box yMax] } {
        continue
      }
      set width [$cell getDX]
      set height [$cell getDY]
      set best {}
      foreach {distance new_x new_y} [list \
          [expr { $x - [$box xMin] }] [expr { [$box xMin] - $width }] [$cell yMin] \
          [expr { [$box xMax] - $x }] [$box xMax] [$cell yMin] \
          [expr { $y - [$box yMin] }] [$cell xMin] [expr { [$box yMin] - $height }] \
          [expr { [$box yMax] - $y }] [$cell xMin] [$box yMax]] {
        if { $new_x < [$core xMin] || $new_x + $width > [$core xMax]
             || $new_y < [$core yMin] || $new_y + $height > [$core yMax] } {
          continue
        }
        if { $best eq {} || $distance < [lindex $best 0] } {
          set best [list $distance $new_x $new_y]
        }
      }
      if { $best eq {} } {
        utl::error FLW 940 "No room outside the keep-out for [$inst getName]"
      }
      $inst setLocation [lindex $best 1] [lindex $best 2]
      incr moved
    }
  }
  puts "Channels: $moved logic cells moved out of the keep-outs"
}
