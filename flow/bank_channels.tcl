# BANK CHANNELS
# A bank channel lies between the two macros of a bank and opens only to the
# spine, since the die margin beside the macros is closed to routing.
set channel_limit 150.0       ;# um, the most that two macros of a bank stand apart

proc macro_columns {block} {
  set columns [dict create]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] eq "BLOCK"} {
      set box [$inst getBBox]
      dict lappend columns "[$box xMin] [$box xMax]" [list [$box yMin] [$box yMax]]
    }
  }
  return $columns
}

# Channels as {x0 y0 x1 y1 mouth_x}, between each pair of macros in a column
# that stand closer than the limit; the middle band is not one
proc bank_channels {block limit} {
  set core [$block getCoreArea]
  set middle [expr {([$core xMin] + [$core xMax]) / 2}]
  set channels {}
  dict for {span boxes} [macro_columns $block] {
    lassign $span x0 x1
    set boxes [lsort -integer -index 0 $boxes]
    for {set i 0} {$i + 1 < [llength $boxes]} {incr i} {
      set y0 [lindex $boxes $i 1]
      set y1 [lindex $boxes [expr {$i + 1}] 0]
      if {$y1 > $y0 && $y1 - $y0 <= $limit * [$block getDbUnitsPerMicron]} {
        lappend channels [list $x0 $y0 $x1 $y1 [expr {$x1 < $middle ? $x1 : $x0}]]
      }
    }
  }
  return $channels
}

proc inside {channel x y} {
  lassign $channel x0 y0 x1 y1
  return [expr {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1}]
}

# Length from a point outside a channel to a point inside it, through its mouth
proc through_mouth {channel from_x from_y to_x to_y} {
  lassign $channel x0 y0 x1 y1 mouth_x
  set mouth_y [expr {($y0 + $y1) / 2.0}]
  return [expr {abs($from_x - $mouth_x) + abs($from_y - $mouth_y) + abs($mouth_x - $to_x) + abs($mouth_y - $to_y)}]
}

set channels [bank_channels [ord::get_db_block] $channel_limit]
