set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# A buf_1 on a macro clock pin gained 0.105 ns in routing, and a buf_4 -0.022 to
# +0.061 ns, so buf_1 is left out and the margin covers the buf_4 branches.
set leaf_cells {sg13g2_buf_4 sg13g2_buf_2}   ;# strongest first
set window 0.2                ;# ns, how far ahead of its read registers a macro clock may arrive
set margin 0.10               ;# ns kept in hand for what routing adds to the macro's own branch
set read_depth 3              ;# gates between DOUT and a read register, the rank mux and its buffers
set fanout_limit 8            ;# the library's, on clock nets too
set keepout 5.0               ;# um, as along the pin edges in the floorplan

# NETLIST WALKS
proc output_pins {inst} {
  return [lmap iterm [$inst getITerms] {expr {[$iterm isOutputSignal] ? $iterm : [continue]}}]
}

proc input_pins {inst} {
  return [lmap iterm [$inst getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc is_register {inst} {
  set master [$inst getMaster]
  return [expr {[$master getType] ne "BLOCK" && [$master isSequential]}]
}

proc pin_name {iterm} {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

proc arrival {iterm} {
  return [get_property [get_pins [pin_name $iterm]] arrival_max_rise]
}

proc clock_pin {inst} {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {[$iterm isInputSignal] && $net ne "NULL" && [$net getSigType] eq "CLOCK"} {
      return $iterm
    }
  }
  return NULL
}

# Registers that the macro's data outputs reach through a few gates
proc read_registers {macro depth} {
  set registers [dict create]
  set frontier [list $macro]
  set seen [dict create]
  for {set level 0} {$level <= $depth} {incr level} {
    set next {}
    foreach inst $frontier {
      foreach output [output_pins $inst] {
        set net [$output getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
          continue
        }
        foreach load [$net getITerms] {
          set target [$load getInst]
          if {![$load isInputSignal] || [dict exists $seen $target]} {
            continue
          }
          dict set seen $target 1
          if {[is_register $target]} {
            dict set registers $target 1
          } elseif {[[$target getMaster] getType] ne "BLOCK"} {
            lappend next $target
          }
        }
      }
    }
    set frontier $next
  }
  return [dict keys $registers]
}

# Clock nets above a register, nearest first, each with an even number of inversions
proc clock_ancestors {register} {
  set found {}
  set net [[clock_pin $register] getNet]
  set inverted 0
  while {$net ne "NULL"} {
    set driver [driver_of $net]
    if {$driver eq "NULL"} {
      break
    }
    set inst [$driver getInst]
    if {!$inverted} {
      lappend found [list $net $driver]
    }
    if {![regexp {^sg13g2_(buf|inv)_\d+$} [[$inst getMaster] getName]]} {
      break
    }
    if {[string match sg13g2_inv_* [[$inst getMaster] getName]]} {
      set inverted [expr {!$inverted}]
    }
    set net [[lindex [input_pins $inst] 0] getNet]
  }
  return $found
}

proc earliest_arrival {registers} {
  return [tcl::mathfunc::min {*}[lmap register $registers {arrival [clock_pin $register]}]]
}

# MACRO LEAVES
# Each macro clock pin gets a buffer of its own, hung on the clock net above its
# read registers whose arrival puts the pin just before the earliest of them.
# The read path leaves about 0.65 ns for wires and skew, so a late macro clock
# is not allowed, and one far too early would move the margin to the writes.
set macros [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} \
  [lmap inst [$block getInsts] {expr {[[$inst getMaster] getType] eq "BLOCK" ? $inst : [continue]}}]]
set report {}
foreach macro $macros {
  set pin [clock_pin $macro]
  set registers [read_registers $macro $read_depth]
  if {$pin eq "NULL" || [llength $registers] == 0} {
    utl::warn FLW 951 "[$macro getName] has no clock pin on a tree or no read registers; its clock is left as built."
    continue
  }
  set target [earliest_arrival $registers]
  set before [arrival $pin]

  # A tap must have room for one more load
  set candidates [dict create]
  foreach register $registers {
    foreach entry [clock_ancestors $register] {
      lassign $entry net driver
      if {[llength [$net getITerms]] - 1 < $fanout_limit} {
        dict set candidates [$net getName] [list $net [arrival $driver]]
      }
    }
  }
  # Latest tap first, so that the first one that is not late is the nearest
  set ordered [lsort -real -decreasing -index 2 [lmap {name entry} $candidates {list $name {*}$entry}]]

  set box [$pin getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
  set buffer_name "[regsub -all {[^A-Za-z0-9]+} [$macro getName] _]_clock"
  insert_buffer -buffer_cell [lindex $leaf_cells 0] -load_pins [list [pin_name $pin]] -location [list $x $y] \
    -buffer_name $buffer_name -net_name "${buffer_name}_net"
  set buffer [[driver_of [$pin getNet]] getInst]
  set input [lindex [input_pins $buffer] 0]

  # The buffer goes just outside the keep-out of the macro's pin edge (bottom in
  # N, top in FS), so that the legalizer keeps it by the pin.
  set macro_box [$macro getBBox]
  set pin_x [expr {round($x * $dbu)}]
  if {[$macro getOrient] eq "MX"} {
    $buffer setLocation $pin_x [expr {[$macro_box yMax] + round($keepout * $dbu)}]
  } else {
    $buffer setLocation $pin_x [expr {[$macro_box yMin] - round($keepout * $dbu) - [[$buffer getMaster] getHeight]}]
  }

  # Taps from the latest down, each with the strongest buffer first. The
  # registers' own arrival moves with the load that the tap takes, so it is
  # measured again with each trial.
  set best {}
  foreach candidate $ordered {
    lassign $candidate name net tap
    if {$tap + $margin > $target} {
      continue
    }
    $input disconnect
    $input connect $net
    foreach cell $leaf_cells {
      $buffer swapMaster [[ord::get_db] findMaster $cell]
      estimate_parasitics -placement
      set after [arrival $pin]
      set earliest [earliest_arrival $registers]
      set offset [expr {$after - $earliest}]
      if {$offset <= -$margin && ($best eq "" || $offset > [lindex $best 0])} {
        set best [list $offset $net $cell $earliest $after]
      }
    }
    if {$best ne "" && [lindex $best 0] >= -$window} {
      break
    }
  }
  if {$best ne ""} {
    lassign $best offset net cell
    $input disconnect
    $input connect $net
    $buffer swapMaster [[ord::get_db] findMaster $cell]
    set chosen [$net getName]
  } else {
    set chosen "its first net"
  }
  estimate_parasitics -placement
  set after [arrival $pin]
  set target [earliest_arrival $registers]

  lappend report [format "%-28s %3d read registers, earliest %.3f ns, macro clock %.3f -> %.3f ns (%+.3f), %s from %s" \
    [$macro getName] [llength $registers] $target $before $after [expr {$after - $target}] [[$buffer getMaster] getName] $chosen]
  if {$after > $target || $after < $target - $window} {
    utl::warn FLW 952 "[$macro getName] clock arrives [format %+.3f [expr {$after - $target}]] ns from its earliest read register."
  }
}
foreach line $report {
  utl::info FLW 953 $line
}
