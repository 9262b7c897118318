set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set chains $::env(SCAN_CHAINS)
set band_height 30.0

# NETLIST WALKS
proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc is_buffer {inst} {
  return [regexp {^sg13g2_(buf|inv)_} [[$inst getMaster] getName]]
}

proc single_input {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# The clock port behind a flop, through buffers, inverters and clock gates
proc clock_port {flop} {
  set net [[$flop findITerm CLK] getNet]
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver [net_driver $net]
    if {$driver eq "NULL"} {
      break
    }
    set inst [$driver getInst]
    if {[$inst findITerm GCLK] ne "NULL"} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[is_buffer $inst]} {
      set net [[single_input $inst] getNet]
    } else {
      break
    }
  }
  utl::error FLW 931 "The clock of [$flop getName] comes from no clock port."
}

# SCAN FLOPS BY DOMAIN
set flops {}
foreach inst [$block getInsts] {
  if {[$inst findITerm SCD] ne "NULL"} {
    lappend flops $inst
  }
}
foreach flop $flops {
  set domain($flop) [clock_port $flop]
}

# SPARE FLOPS BY DOMAIN
# Spare flops start on clk_core. Each group now takes the clock and reset of
# most of the registers to which it is the nearest group, so that groups among
# the input side's registers join the clk_in tree, its reset and its chain.
proc centre_of {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

set groups [dict create]
foreach inst [$block getInsts] {
  if {[regexp {^(spare_g\d+)_} [$inst getName] unused group]} {
    lassign [centre_of $inst] x y
    dict lappend groups $group [list $inst $x $y]
  }
}
set group_centres {}
dict for {group members} $groups {
  set sum_x 0.0
  set sum_y 0.0
  foreach member $members {
    set sum_x [expr {$sum_x + [lindex $member 1]}]
    set sum_y [expr {$sum_y + [lindex $member 2]}]
  }
  lappend group_centres [list $group [expr {$sum_x / [llength $members]}] [expr {$sum_y / [llength $members]}]]
}

set votes [dict create]
foreach flop $flops {
  if {[string match spare_g* [$flop getName]]} {
    continue
  }
  lassign [centre_of $flop] x y
  set nearest {}
  set distance 1e18
  foreach centre $group_centres {
    lassign $centre group group_x group_y
    set d [expr {abs($group_x - $x) + abs($group_y - $y)}]
    if {$d < $distance} {
      set distance $d
      set nearest $group
    }
  }
  dict lappend votes $nearest $domain($flop)
}

foreach port {clk_core clk_in} {
  set resets [dict create]
  foreach iterm [[[$block findBTerm $port] getNet] getITerms] {
    set reset [[$iterm getInst] findITerm RESET_B]
    if {$reset ne "NULL" && [$reset getNet] ne "NULL" && ![string match spare_g* [[$iterm getInst] getName]]} {
      dict incr resets [[$reset getNet] getName]
    }
  }
  if {[dict size $resets] == 0} {
    utl::error FLW 938 "No reset net found among the flops on $port."
  }
  set reset_of($port) [$block findNet [lindex [lsort -stride 2 -integer -decreasing -index 1 $resets] 0]]
}

set moved 0
set spares 0
dict for {group members} $groups {
  set ports [expr {[dict exists $votes $group] ? [dict get $votes $group] : {}}]
  set input_votes [llength [lsearch -all -exact $ports clk_in]]
  set port [expr {2 * $input_votes > [llength $ports] ? "clk_in" : "clk_core"}]
  foreach member $members {
    set spare [lindex $member 0]
    if {[$spare findITerm SCD] eq "NULL"} {
      continue
    }
    incr spares
    if {$port ne $domain($spare)} {
      [$spare findITerm CLK] connect [[$block findBTerm $port] getNet]
      [$spare findITerm RESET_B] connect $reset_of($port)
      set domain($spare) $port
      incr moved
    }
  }
}
utl::info FLW 939 "$spares spare flops, $moved of them moved to clk_in."

# A flop whose D comes from another domain or from a tie cell is the first
# stage of a synchroniser, and no chain may end on it.
foreach flop $flops {
  set first_stage($flop) 0
  set driver [net_driver [[$flop findITerm D] getNet]]
  if {$driver eq "NULL"} {
    continue
  }
  set source [$driver getInst]
  if {[string match sg13g2_tie* [[$source getMaster] getName]]} {
    set first_stage($flop) 1
  } elseif {[info exists domain($source)] && $domain($source) ne $domain($flop)} {
    set first_stage($flop) 1
  }
}

set core_flops {}
set input_flops {}
foreach flop $flops {
  set box [$flop getBBox]
  set entry [list $flop [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
  switch $domain($flop) {
    clk_core { lappend core_flops $entry }
    clk_in   { lappend input_flops $entry }
    default  { utl::error FLW 932 "[$flop getName] is clocked by $domain($flop), which has no chain." }
  }
}

# ORDER BY LOCATION
# Chains 0 to N-2 take the clk_core flops in strips from west to east, and chain
# N-1 the clk_in flops. A chain climbs the west half of its strip and comes back
# down the east half, so that both ends lie near the scan ports on the south edge.
# Within a half it snakes, each band of rows in the other direction.
proc snake {entries upward band_height} {
  set keyed {}
  foreach entry $entries {
    lassign $entry flop x y
    set band [expr {int($y / $band_height)}]
    set along [expr {$band % 2 == 0 ? $x : 1e5 - $x}]
    set rank [expr {$upward ? $band : 1e4 - $band}]
    lappend keyed [list [expr {$rank * 1e6 + $along}] $flop]
  }
  return [lmap pair [lsort -real -index 0 $keyed] {lindex $pair 1}]
}

proc chain_order {entries band_height} {
  set by_x [lsort -real -index 1 $entries]
  set half [expr {[llength $by_x] / 2}]
  return [concat [snake [lrange $by_x 0 [expr {$half - 1}]] 1 $band_height] \
    [snake [lrange $by_x $half end] 0 $band_height]]
}

set core_chains [expr {$chains - 1}]
set by_x [lsort -real -index 1 $core_flops]
set total [llength $by_x]
for {set chain 0} {$chain < $core_chains} {incr chain} {
  set first [expr {$chain * $total / $core_chains}]
  set last [expr {($chain + 1) * $total / $core_chains - 1}]
  set order($chain) [chain_order [lrange $by_x $first $last] $band_height]
}
set order($core_chains) [chain_order $input_flops $band_height]

for {set chain 0} {$chain < $chains} {incr chain} {
  if {[llength $order($chain)] == 0} {
    utl::error FLW 933 "Scan chain $chain has no flops."
  }
  while {$first_stage([lindex $order($chain) end])} {
    set index [expr {[llength $order($chain)] - 1}]
    while {$index >= 0 && $first_stage([lindex $order($chain) $index])} {
      incr index -1
    }
    if {$index < 0} {
      utl::error FLW 934 "Scan chain $chain holds only synchroniser first stages."
    }
    set tail [lindex $order($chain) $index]
    set order($chain) [concat [lreplace $order($chain) $index $index] [list $tail]]
  }
}

# STITCH
# scan_in feeds the first flop, behind the port buffer where there is one.
proc chain_input {bterm} {
  set net [$bterm getNet]
  set loads [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
  if {[llength $loads] == 1 && [is_buffer [[lindex $loads 0] getInst]]} {
    set output [lindex [lmap iterm [[[lindex $loads 0] getInst] getITerms] \
      {expr {[$iterm isOutputSignal] ? $iterm : [continue]}}] 0]
    return [$output getNet]
  }
  return $net
}

# scan_out is tied low in the RTL: its buffers stay and now take the last Q.
proc chain_output {block bterm q_net} {
  set net [$bterm getNet]
  set input NULL
  while {1} {
    set driver [net_driver $net]
    if {$driver eq "NULL"} {
      utl::error FLW 935 "[$bterm getName] has no driver."
    }
    set inst [$driver getInst]
    if {[string match sg13g2_tie* [[$inst getMaster] getName]]} {
      break
    }
    if {![is_buffer $inst]} {
      utl::error FLW 936 "[$bterm getName] is driven by [$inst getName], not by a tie cell."
    }
    set input [single_input $inst]
    set net [$input getNet]
  }
  if {$input eq "NULL"} {
    # The port buffers were added before the stitch and skipped the tied ports, so
    # each such port gets its buffer here, where the pin is.
    odb::dbInst_destroy $inst
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_1] \
      "[regsub -all {[^A-Za-z0-9]+} [$bterm getName] _]_buffer"]
    [$buffer findITerm A] connect $q_net
    [$buffer findITerm X] connect $net
    set pin [$bterm getBBox]
    set core [$block getCoreArea]
    set x [expr {min(max(([$pin xMin] + [$pin xMax]) / 2, [$core xMin]), [$core xMax] - [[$buffer getMaster] getWidth])}]
    set y [expr {min(max(([$pin yMin] + [$pin yMax]) / 2, [$core yMin]), [$core yMax] - [[$buffer getMaster] getHeight])}]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    return
  } else {
    $input connect $q_net
  }
  if {[llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0} {
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
  }
}

set listing [open $::env(RESULTS_DIR)/scan_chains.txt w]
for {set chain 0} {$chain < $chains} {incr chain} {
  set previous [chain_input [$block findBTerm "scan_in\[$chain\]"]]
  foreach flop $order($chain) {
    [$flop findITerm SCD] connect $previous
    set previous [[$flop findITerm Q] getNet]
  }
  chain_output $block [$block findBTerm "scan_out\[$chain\]"] $previous

  set flop [lindex $order($chain) 0]
  puts $listing "chain $chain [llength $order($chain)] $domain($flop)"
  foreach flop $order($chain) {
    puts $listing "  [$flop getName]"
  }
  utl::info FLW 937 "Scan chain $chain: [llength $order($chain)] flops on $domain($flop)."
}
close $listing

# The new scan output buffers join the supply nets
global_connect
