set block [ord::get_db_block]

# CLOCK GATE COPIES
# A coarse gate ahead of a thousand flops and fine gates gets a subtree of its
# own five or six levels deep, and the tree builder then delays every other
# branch to match it: in the first layout with the coarse gates, clk_core went
# from 9-10 levels to 11-13 and its mean insertion from 1.74 to 2.29 ns. Each gate
# whose clock pins would need more than one level of leaf buffers is copied
# here, one copy for each group of nearby pins, so that every copy sits among its
# loads with the enable and test enable of the original.
set group_limit 32            ;# weight of a group: a flop counts 1, a clock gate 4
set ::clock_gate_weight 4

proc clock_sinks {net} {
  set sinks {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend sinks $iterm
    }
  }
  return $sinks
}

proc sink_weight {iterm} {
  return [expr {[[$iterm getInst] findITerm GCLK] ne "NULL" ? $::clock_gate_weight : 1}]
}

# Halves along the longer side at the weighted median, until each group is light enough
proc split_groups {points limit} {
  set weight 0
  foreach point $points {
    incr weight [lindex $point 3]
  }
  if {$weight <= $limit || [llength $points] < 2} {
    return [list $points]
  }
  set xs [lmap point $points {lindex $point 1}]
  set ys [lmap point $points {lindex $point 2}]
  set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 1 : 2}]
  set sorted [lsort -integer -index $axis $points]
  set half 0
  set cut 0
  foreach point $sorted {
    incr half [lindex $point 3]
    incr cut
    if {2 * $half >= $weight} {
      break
    }
  }
  set cut [expr {min(max($cut, 1), [llength $sorted] - 1)}]
  return [concat [split_groups [lrange $sorted 0 [expr {$cut - 1}]] $limit] [split_groups [lrange $sorted $cut end] $limit]]
}

proc connect_held {iterm net} {
  set held [$net isDoNotTouch]
  $net setDoNotTouch 0
  $iterm connect $net
  $net setDoNotTouch $held
}

proc add_buffer {block name points} {
  set sum_x 0
  set sum_y 0
  foreach point $points {
    incr sum_x [lindex $point 1]
    incr sum_y [lindex $point 2]
  }
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_4] $name]
  $buffer setLocation [expr {$sum_x / [llength $points]}] [expr {$sum_y / [llength $points]}]
  $buffer setPlacementStatus PLACED
  set net [odb::dbNet_create $block "${name}_net"]
  [$buffer findITerm X] connect $net
  foreach point $points {
    [lindex $point 0] disconnect
    [lindex $point 0] connect $net
  }
  return [$buffer findITerm A]
}

# The enable and test enable of a gate and its copies, whose net already carries
# the original, are fed through a buffer tree that takes the original's place on
# it, so that no net goes over the fanout limit. The scan enable tree is held,
# and its leaves are full.
proc fan_out {block pins prefix} {
  set net [[lindex $pins 0] getNet]
  set held [$net isDoNotTouch]
  $net setDoNotTouch 0
  set level 0
  while {[llength $pins] > 8} {
    set points [lmap iterm $pins {list $iterm {*}[lrange [$iterm getAvgXY] 1 2] 1}]
    set next {}
    set index 0
    foreach group [split_groups $points 8] {
      lappend next [add_buffer $block "${prefix}_l${level}_$index" $group]
      incr index
    }
    set pins $next
    incr level
  }
  set points [lmap iterm $pins {list $iterm {*}[lrange [$iterm getAvgXY] 1 2] 1}]
  set root [add_buffer $block "${prefix}_root" $points]
  $root connect $net
  $net setDoNotTouch $held
}

set gates [lmap inst [$block getInsts] {expr {[$inst findITerm GCLK] ne "NULL" ? $inst : [continue]}}]
set gates [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $gates]
set copied 0
set copies 0
foreach gate $gates {
  set output [$gate findITerm GCLK]
  set net [$output getNet]
  if {$net eq "NULL"} {
    continue
  }
  set points {}
  foreach iterm [clock_sinks $net] {
    lassign [$iterm getAvgXY] found x y
    lappend points [list $iterm $x $y [sink_weight $iterm]]
  }
  set groups [split_groups $points $group_limit]
  if {[llength $groups] < 2} {
    continue
  }
  incr copied

  # The original keeps the first group
  set index 0
  set enable_pins [list [$gate findITerm GATE]]
  set test_pins [list [$gate findITerm SCE]]
  foreach group $groups {
    set sum_x 0
    set sum_y 0
    foreach point $group {
      incr sum_x [lindex $point 1]
      incr sum_y [lindex $point 2]
    }
    set x [expr {$sum_x / [llength $group]}]
    set y [expr {$sum_y / [llength $group]}]
    if {$index == 0} {
      $gate setLocation $x $y
      incr index
      continue
    }
    set name "[$gate getName]_copy$index"
    set copy [odb::dbInst_create $block [$gate getMaster] $name]
    $copy setLocation $x $y
    $copy setPlacementStatus PLACED
    connect_held [$copy findITerm CLK] [[$gate findITerm CLK] getNet]
    lappend enable_pins [$copy findITerm GATE]
    lappend test_pins [$copy findITerm SCE]
    set copy_net [odb::dbNet_create $block "${name}_clock"]
    $copy_net setSigType CLOCK
    [$copy findITerm GCLK] connect $copy_net
    foreach point $group {
      set iterm [lindex $point 0]
      $iterm disconnect
      $iterm connect $copy_net
    }
    incr index
    incr copies
  }
  fan_out $block $enable_pins "[$gate getName]_enable"
  fan_out $block $test_pins "[$gate getName]_test_enable"
}
utl::info FLW 966 "$copied clock gates copied among their loads, $copies copies added."
