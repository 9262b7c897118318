set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# BANK CHANNELS
# A bank channel opens only to the spine, since the die margin beside the macros
# is closed to routing. A clock net whose driver stands on one side of a channel
# mouth and whose loads stand far on the other is routed round through it: in
# runs 29 and 30 such nets of 500 um span were routed at 1,570 to 2,080 um,
# reached 0.3 pF and missed the 0.2 ns clock slew bar. Those loads get a buffer
# at the mouth, on their own side.
set detour_limit 500.0        ;# um, driver to mouth to load, beyond which the loads get a mouth buffer
set mouth_inset 10.0          ;# um from the mouth into the channel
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

set channels [bank_channels $block $channel_limit]
utl::info FLW 958 "[llength $channels] bank channels, mouths at x = [join [lsort -unique [lmap channel $channels {expr {[lindex $channel 4] / $dbu}}]] { and }] um."
set added 0
foreach net [lmap net [$block getNets] {expr {[$net getSigType] eq "CLOCK" ? $net : [continue]}}] {
  set driver NULL
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    }
  }
  if {$driver eq "NULL"} {
    continue
  }
  lassign [$driver getAvgXY] found driver_x driver_y
  foreach channel $channels {
    lassign $channel x0 y0 x1 y1 mouth_x
    set driver_inside [inside $channel $driver_x $driver_y]

    # Loads on the other side of the mouth from the driver
    set loads {}
    set worst 0.0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      lassign [$iterm getAvgXY] found x y
      if {[inside $channel $x $y] != $driver_inside} {
        lappend loads $iterm
        set round [expr {$driver_inside ? [through_mouth $channel $x $y $driver_x $driver_y] : [through_mouth $channel $driver_x $driver_y $x $y]}]
        set worst [expr {max($worst, $round / double($dbu))}]
      }
    }
    if {[llength $loads] == 0 || $worst <= $detour_limit} {
      continue
    }

    # Inside the mouth for loads in the channel, outside it in the spine for the others
    set step [expr {($mouth_x == $x1 ? -1 : 1) * ($driver_inside ? -1 : 1) * $mouth_inset}]
    set buffer_x [expr {$mouth_x / double($dbu) + $step}]
    set buffer_y [expr {($y0 + $y1) / 2.0 / $dbu}]
    set pins [lmap iterm $loads {format "%s/%s" [[$iterm getInst] getName] [[$iterm getMTerm] getName]}]
    set name "[regsub -all {[^A-Za-z0-9]+} [$net getName] _]_mouth"
    insert_buffer -buffer_cell sg13g2_buf_16 -load_pins $pins -location [list $buffer_x $buffer_y] \
      -buffer_name $name -net_name $name
    [[lindex $loads 0] getNet] setSigType CLOCK
    utl::info FLW 956 [format "%s: %d loads %s the channel at %.0f um behind a buffer at its mouth, %.0f um round without it" \
      [$net getName] [llength $loads] [expr {$driver_inside ? "outside" : "in"}] $buffer_y $worst]
    incr added
  }
}
utl::info FLW 957 "$added clock nets across the mouths of the bank channels buffered there."
estimate_parasitics -placement
