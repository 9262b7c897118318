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

# Nets from a clock net up through its buffers, each with its driver
proc clock_ancestors_of_net {net} {
  set found {}
  while {$net ne "NULL"} {
    set driver [driver_of $net]
    if {$driver eq "NULL"} {
      break
    }
    lappend found [list $net $driver]
    set inst [$driver getInst]
    if {![regexp {^sg13g2_buf_\d+$} [[$inst getMaster] getName]]} {
      break
    }
    set net [[lindex [input_pins $inst] 0] getNet]
  }
  return $found
}

# Takes out the buffers of a clock net that drives nothing, and those above it
# that are left with nothing; returns their names
proc remove_unloaded_buffers {net} {
  set removed {}
  while {$net ne "NULL" && [llength [$net getBTerms]] == 0
         && [llength [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]] == 0} {
    set driver [driver_of $net]
    if {$driver eq "NULL" || ![regexp {^sg13g2_buf_\d+$} [[[$driver getInst] getMaster] getName]]} {
      break
    }
    set inst [$driver getInst]
    set above [[lindex [input_pins $inst] 0] getNet]
    lappend removed [$inst getName]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    set net $above
  }
  return $removed
}

proc earliest_arrival {registers} {
  return [tcl::mathfunc::min {*}[lmap register $registers {arrival [clock_pin $register]}]]
}
