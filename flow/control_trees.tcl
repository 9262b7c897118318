source $::env(FLOW_DIR)/corner_rc.tcl

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

set fanout_limit 8            ;# the library's limit, also on these nets
# Every reset root over the fanout limit gets a placed tree, the small clk_in
# reset too. The repair would otherwise buffer that net, and a synchroniser
# output must never be split by copying its register.
set smallest_tree [expr {$fanout_limit + 1}]
set group_span 500.0          ;# um, half perimeter of the pins that one repeater drives
# The span doubles at each level, up to this. Above it the top of a tree took
# the whole die: in run 23 the reset tree's level-4 buffer drove four level-3
# buffers at the die's four quarters, 0.70 pF of wire, and their inputs read a
# slew of 0.98 ns at the slow corner, over the data bar of 0.85 ns.
set widest_span 1500.0        ;# um
# Repeaters by level: leaves, the level above them, and the long upper wires
set masters [lmap name {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16} {$db findMaster $name}]

# NETLIST WALKS
proc is_repeater {inst} {
  return [regexp {^sg13g2_(buf|inv)_\d+$} [[$inst getMaster] getName]]
}

proc is_inverter {inst} {
  return [string match sg13g2_inv_* [[$inst getMaster] getName]]
}

proc output_of {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc input_of {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# The net above a pin's chain of repeaters, and whether the chain inverts
proc root_of {net} {
  set inverted 0
  while {1} {
    set driver [driver_of $net]
    if {$driver eq "NULL" || ![is_repeater [$driver getInst]]} {
      return [list $net $inverted]
    }
    if {[is_inverter [$driver getInst]]} {
      set inverted [expr {!$inverted}]
    }
    set net [[input_of [$driver getInst]] getNet]
  }
}

# Loads below a root through repeaters, each with its parity; the repeaters are collected too
proc sinks_below {net parity sinks_name repeaters_name} {
  upvar 1 $sinks_name sinks $repeaters_name repeaters
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[is_repeater $inst] && [llength [[[output_of $inst] getNet] getBTerms]] == 0} {
      lappend repeaters $inst
      set next [expr {[is_inverter $inst] ? !$parity : $parity}]
      sinks_below [[output_of $inst] getNet] $next sinks repeaters
    } else {
      lappend sinks [list $iterm $parity]
    }
  }
}

proc pin_location {iterm} {
  set box [[$iterm getInst] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# ROOTS
# Every reset and scan enable pin is traced up to the first cell that is not a
# repeater. Such a root with a large fanout gets a tree of its own.
set roots [dict create]
foreach inst [$block getInsts] {
  foreach pin {RESET_B SCE} {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
      continue
    }
    lassign [root_of [$iterm getNet]] root
    dict set roots [$root getName] [list $root [expr {$pin eq "RESET_B" ? "reset" : "scan_enable"}]]
  }
}

# A tree is named after its root net or, where synthesis left that net without
# a name, after the unit of the named register that feeds the root's driver.
proc tree_name {root kind} {
  set name [$root getName]
  set driver [driver_of $root]
  if {[string match _* $name] && $driver ne "NULL"} {
    foreach input [[$driver getInst] getITerms] {
      if {![$input isInputSignal] || [$input getNet] eq "NULL"} {
        continue
      }
      set source [driver_of [$input getNet]]
      if {$source ne "NULL" && ![string match _* [[$source getInst] getName]]} {
        return "[lindex [split [[$source getInst] getName] .] 0]_$kind"
      }
    }
  }
  set name [string trim [regsub -all {[^A-Za-z0-9]+} $name _] _]
  return [expr {[string is alpha [string index $name 0]] ? $name : "${kind}_$name"}]
}

# PARTITION
# Recursive bisection along the longer side, until every part holds at most the
# fanout limit and spans at most the given half perimeter. The counts on either
# side keep the parts about equal.
proc partition {points limit span} {
  set count [llength $points]
  set xs [lmap point $points {lindex $point 1}]
  set ys [lmap point $points {lindex $point 2}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {$count == 1 || ($count <= $limit && $width + $height <= $span)} {
    return [list $points]
  }
  set parts [expr {max(2, ($count + $limit - 1) / $limit)}]
  set sorted [lsort -integer -index [expr {$width >= $height ? 1 : 2}] $points]
  set split [expr {round(double($count) * ($parts / 2) / $parts)}]
  return [concat [partition [lrange $sorted 0 [expr {$split - 1}]] $limit $span] \
    [partition [lrange $sorted $split end] $limit $span]]
}

proc centroid {points} {
  set x 0
  set y 0
  foreach point $points {
    incr x [lindex $point 1]
    incr y [lindex $point 2]
  }
  return [list [expr {$x / [llength $points]}] [expr {$y / [llength $points]}]]
}

proc add_repeater {block master name x y} {
  set inst [odb::dbInst_create $block $master $name]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  set net [odb::dbNet_create $block "${name}_net"]
  [output_of $inst] connect $net
  lappend ::control_tree_cells $inst
  return $inst
}

# TREES
# Each level groups the pins below it by place and puts a repeater at the middle
# of each group, until one repeater is left at the top. One more buffer beside
# the root's driver takes the long wire to it.
proc build_tree {block root sinks prefix masters limit span} {
  set points {}
  foreach iterm $sinks {
    lappend points [list $iterm {*}[pin_location $iterm]]
  }
  set level 0
  set added 0
  while {$level == 0 || [llength $points] > 1} {
    set master [lindex $masters [expr {min($level, 2)}]]
    set next {}
    set index 0
    # The span doubles at each level above the first, so that the tree narrows
    set groups [partition $points $limit [expr {min($span << max(0, $level - 1), $::control_widest_span)}]]
    if {[llength $groups] == [llength $points] && [llength $points] > 1} {
      # Pins too far apart to share a repeater under the cap: the level groups
      # them by the fanout limit alone, so that the tree still narrows.
      set groups [partition $points $limit [expr {1 << 40}]]
    }
    foreach group $groups {
      lassign [centroid $group] x y
      set buffer [add_repeater $block $master "${prefix}_l${level}_${index}" $x $y]
      set net [[output_of $buffer] getNet]
      foreach point $group {
        set iterm [lindex $point 0]
        $iterm disconnect
        $iterm connect $net
      }
      lappend next [list [input_of $buffer] $x $y]
      incr index
      incr added
    }
    set points $next
    incr level
  }

  set driver [driver_of $root]
  if {$driver ne "NULL"} {
    lassign [pin_location $driver] x y
  } else {
    set bterm [lindex [$root getBTerms] 0]
    set box [[lindex [$bterm getBPins] 0] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  set top [add_repeater $block [lindex $masters end] "${prefix}_root" $x $y]
  foreach point $points {
    set iterm [lindex $point 0]
    $iterm disconnect
    $iterm connect [[output_of $top] getNet]
  }
  [input_of $top] connect $root
  incr added
  return [list $level $added]
}

set ::control_tree_cells {}
dict for {name entry} $roots {
  lassign $entry root kind
  set sinks {}
  set repeaters {}
  sinks_below $root 0 sinks repeaters
  if {[llength $sinks] < $smallest_tree} {
    continue
  }

  # Repeaters that the earlier repairs left on the net are taken out first
  foreach inst [lsort -unique $repeaters] {
    set output_net [[output_of $inst] getNet]
    odb::dbInst_destroy $inst
    if {[llength [$output_net getITerms]] == 0 && [llength [$output_net getBTerms]] == 0} {
      odb::dbNet_destroy $output_net
    }
  }
  foreach entry $sinks {
    lassign $entry iterm parity
    if {[$iterm getNet] ne "NULL"} {
      $iterm disconnect
    }
  }

  set prefix [tree_name $root $kind]
  foreach parity {0 1} {
    set group [lmap entry $sinks {expr {[lindex $entry 1] == $parity ? [lindex $entry 0] : [continue]}}]
    if {[llength $group] == 0} {
      continue
    }
    set top $root
    if {$parity} {
      # Pins behind an odd number of inverters get one inverter at the root
      set driver [driver_of $root]
      lassign [pin_location [expr {$driver ne "NULL" ? $driver : [lindex $group 0]}]] x y
      set inverter [add_repeater $block [$db findMaster sg13g2_inv_4] "${prefix}_inverted" $x $y]
      [input_of $inverter] connect $root
      set top [[output_of $inverter] getNet]
    }
    set ::control_widest_span [expr {round($widest_span * $dbu)}]
    lassign [build_tree $block $top $group "${prefix}_tree[expr {$parity ? {_inverted} : {}}]" \
      $masters $fanout_limit [expr {round($group_span * $dbu)}]] levels added
    utl::info FLW 941 "Tree $prefix on $name: [llength $group] pins, $levels levels and a root buffer, $added buffers,\
      [llength [lsort -unique $repeaters]] earlier repeaters removed."
  }
}

# CHANNEL MOUTHS
# A bank channel opens only to the spine, so a tree net from a repeater outside a
# channel to pins inside it is routed round through the mouth. In run 59 such a
# scan-enable net read 0.993 ns at a repeater deep in bank 0's channel in capture
# mode. The pins inside get a buffer of their own just inside the mouth.
source $::env(FLOW_DIR)/bank_channels.tcl
set mouth_inset 10.0          ;# um from the mouth into the channel
set mouths 0
foreach inst $::control_tree_cells {
  set net [[output_of $inst] getNet]
  lassign [pin_location [output_of $inst]] driver_x driver_y
  set index 0
  foreach channel $channels {
    lassign $channel x0 y0 x1 y1 mouth_x
    if {[inside $channel $driver_x $driver_y]} {
      incr index
      continue
    }
    set pins {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        lassign [pin_location $iterm] x y
        if {[inside $channel $x $y]} {
          lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
        }
      }
    }
    if {[llength $pins] > 0} {
      set x [expr {$mouth_x + ($mouth_x == $x1 ? -1 : 1) * round($mouth_inset * $dbu)}]
      set name "[$inst getName]_mouth_$index"
      set buffer [insert_buffer -buffer_cell sg13g2_buf_8 -load_pins $pins \
        -location [list [expr {double($x) / $dbu}] [expr {($y0 + $y1) / 2.0 / $dbu}]] -buffer_name $name -net_name "${name}_net"]
      if {[catch {get_full_name $buffer} buffer_name]} {
        set buffer_name [$buffer getName]
      }
      lappend ::control_tree_cells [$block findInst $buffer_name]
      incr mouths
    }
    incr index
  }
}
utl::info FLW 942 "$mouths channel mouth buffers on the reset and scan enable trees."

# The trees are finished here, so the later repairs are kept off their cells and nets
foreach inst $::control_tree_cells {
  $inst setDoNotTouch 1
  [[output_of $inst] getNet] setDoNotTouch 1
}
