set block [ord::get_db_block]
set die [$block getDieArea]
set dbu [$block getDbUnitsPerMicron]
set die_width [expr {[$die xMax] / double($dbu)}]
set die_middle [expr {([$die yMin] + [$die yMax]) / 2.0 / $dbu}]

# FREE EDGES FROM THE MACROS
# The middle band on each side runs between the macros below and above the die's
# middle line, and the spine between the west and east macro columns.
set west {0.0 1e9}
set east {0.0 1e9}
set spine {0.0 1e9}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ne "BLOCK"} {
    continue
  }
  set box [$inst getBBox]
  set x0 [expr {[$box xMin] / double($dbu)}]
  set x1 [expr {[$box xMax] / double($dbu)}]
  set y0 [expr {[$box yMin] / double($dbu)}]
  set y1 [expr {[$box yMax] / double($dbu)}]
  set side [expr {$x0 + $x1 < $die_width ? "west" : "east"}]
  lassign [set $side] low high
  if {$y0 + $y1 < 2 * $die_middle} {
    set low [expr {max($low, $y1)}]
  } else {
    set high [expr {min($high, $y0)}]
  }
  set $side [list $low $high]
  lassign $spine left right
  if {$side eq "west"} {
    set spine [list [expr {max($left, $x1)}] $right]
  } else {
    set spine [list $left [expr {min($right, $x0)}]]
  }
}

# PORTS BY EDGE
proc ports_matching {block patterns} {
  set names {}
  foreach bterm [$block getBTerms] {
    foreach pattern $patterns {
      if {[string match $pattern [$bterm getName]]} {
        lappend names [$bterm getName]
        break
      }
    }
  }
  return [lsort -dictionary $names]
}

# Input stream around clk_in, so that its tree starts in the middle of the FIFO's write side
set stream_in [ports_matching $block {s_axis_tdata* s_axis_tvalid s_axis_tlast s_axis_tready}]
set half [expr {[llength $stream_in] / 2}]
set west_pins [concat [lrange $stream_in 0 [expr {$half - 1}]] clk_in [lrange $stream_in $half end]]

set east_pins [ports_matching $block {m_axis_*}]

# South: chain ports in chain order from west to east, the clk_in chain first
# because its registers sit at the west edge; clock, resets and test controls in the middle.
set chains $::env(SCAN_CHAINS)
set last_chain [expr {$chains - 1}]
set chain_pins(left) [list scan_in\[$last_chain\] scan_out\[$last_chain\] rst_in_n]
set chain_pins(right) {}
for {set chain 0} {$chain < $last_chain} {incr chain} {
  set part [expr {$chain < $last_chain / 2 ? "left" : "right"}]
  lappend chain_pins($part) scan_in\[$chain\] scan_out\[$chain\]
}
set south_pins [concat $chain_pins(left) rst_core_n clk_core scan_en scan_mode $chain_pins(right)]

# PLACEMENT
# Pins are spread evenly over the middle three fifths of their free stretch.
proc place_row {names layer edge low high die_width} {
  set count [llength $names]
  set start [expr {$low + 0.2 * ($high - $low)}]
  set pitch [expr {0.6 * ($high - $low) / max(1, $count - 1)}]
  set index 0
  foreach name $names {
    set position [expr {$start + $index * $pitch}]
    switch $edge {
      west  { set location [list 0 $position] }
      east  { set location [list $die_width $position] }
      south { set location [list $position 0] }
    }
    place_pin -pin_name $name -layer $layer -location $location -force_to_die_boundary
    incr index
  }
}

place_row $west_pins Metal3 west {*}$west $die_width
place_row $east_pins Metal3 east {*}$east $die_width
place_row $south_pins Metal4 south {*}$spine $die_width

set placed [llength [concat $west_pins $east_pins $south_pins]]
if {$placed != [llength [$block getBTerms]]} {
  utl::error FLW 911 "Placed $placed of [llength [$block getBTerms]] ports; the others have no edge."
}
