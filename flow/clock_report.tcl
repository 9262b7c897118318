set platform $::env(FLOW_PLATFORM)
set corner $::env(FLOW_CORNER)
set window 0.25               ;# ns, how far ahead of its read registers a macro clock may arrive
set read_depth 3

set failures 0
proc fail {text} {
  puts "FAIL $text"
  incr ::failures
}

# DESIGN AND CORNER
set corner_files [dict create \
  slow {sg13g2_stdcell_slow_1p08V_125C.lib *_slow_1p08V_125C.lib} \
  fast {sg13g2_stdcell_fast_1p32V_m40C.lib *_fast_1p32V_m55C.lib}]
if {![dict exists $corner_files $corner]} {
  puts "FAIL corner: no corner $corner"
  exit 1
}
lassign [dict get $corner_files $corner] cells macros
read_liberty $platform/lib/$cells
foreach lib [glob $platform/lib/RM_IHPSG13_$macros] {
  read_liberty $lib
}
read_db $::env(FLOW_DB)
read_sdc $::env(FLOW_CHECK_SDC)
if {[info exists ::env(FLOW_SPEF)] && [file exists $::env(FLOW_SPEF)]} {
  read_spef $::env(FLOW_SPEF)
} else {
  fail "parasitics: no SPEF at [expr {[info exists ::env(FLOW_SPEF)] ? $::env(FLOW_SPEF) : {(unset)}}]"
}
set_propagated_clock [all_clocks]

set block [ord::get_db_block]

# NETLIST WALKS
proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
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

proc pin_name {iterm} {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

# The clock port behind a pin, through buffers, inverters and clock gates
proc clock_port {iterm} {
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver [driver_of $net]
    if {$driver eq "NULL"} {
      return ""
    }
    set inst [$driver getInst]
    set next ""
    foreach input [$inst getITerms] {
      if {[$input isInputSignal] && [$input getNet] ne "NULL" && [[$input getNet] getSigType] eq "CLOCK"} {
        set next [$input getNet]
      }
    }
    if {$next eq ""} {
      return ""
    }
    set net $next
  }
  return ""
}

proc late {iterm} {
  return [get_property [get_pins [pin_name $iterm]] arrival_max_rise]
}

proc early {iterm} {
  return [get_property [get_pins [pin_name $iterm]] arrival_min_rise]
}

proc is_clock_gate {inst} {
  return [expr {[$inst findITerm GCLK] ne "NULL"}]
}

proc read_registers {macro depth} {
  set registers [dict create]
  set frontier [list $macro]
  set seen [dict create]
  for {set level 0} {$level <= $depth} {incr level} {
    set next {}
    foreach inst $frontier {
      foreach output [$inst getITerms] {
        if {![$output isOutputSignal] || [$output getNet] eq "NULL" || [[$output getNet] getSigType] ne "SIGNAL"} {
          continue
        }
        foreach load [[$output getNet] getITerms] {
          set target [$load getInst]
          if {![$load isInputSignal] || [dict exists $seen $target]} {
            continue
          }
          dict set seen $target 1
          if {[[$target getMaster] isSequential] && [[$target getMaster] getType] ne "BLOCK"} {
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

# A deliberate edit of the design, for the test that this check fails
if {[info exists ::env(FLOW_CLOCK_EDIT)]} {
  source $::env(FLOW_CLOCK_EDIT)
}

# SINKS BY CLOCK
set sinks [dict create]
set unclocked 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {!([$master isSequential] || [$master getType] eq "BLOCK") || [is_clock_gate $inst]} {
    continue
  }
  set pin [clock_pin $inst]
  if {$pin eq "NULL"} {
    incr unclocked
    continue
  }
  dict lappend sinks [clock_port $pin] $pin
}
if {[dict size $sinks] == 0} {
  fail "sinks: no register has a clock"
}

# INSERTION DELAY AND SKEW
# Insertion delay and skew are read on the late arrivals; the earliest of the
# early arrivals, with their derate, is shown beside them.
puts [format "%-10s %-6s %7s %9s %9s %9s %9s %9s" clock corner sinks "min (ns)" "mean" "max" "skew" "early"]
dict for {clock pins} $sinks {
  if {$clock eq ""} {
    fail "sinks: [llength $pins] clock pins come from no clock port"
    continue
  }
  set lates [lmap pin $pins {late $pin}]
  set earlies [lmap pin $pins {early $pin}]
  if {"" in $lates || "" in $earlies} {
    fail "$clock: some clock pins have no arrival"
    continue
  }
  set low [tcl::mathfunc::min {*}$lates]
  set high [tcl::mathfunc::max {*}$lates]
  set sum 0.0
  foreach value $lates {
    set sum [expr {$sum + $value}]
  }
  set mean [expr {$sum / [llength $lates]}]
  set earliest [tcl::mathfunc::min {*}$earlies]
  puts [format "%-10s %-6s %7d %9.3f %9.3f %9.3f %9.3f %9.3f" $clock $corner [llength $pins] $low $mean $high \
    [expr {$high - $low}] $earliest]
  if {$earliest <= 0.0} {
    fail "$clock: a clock pin has no insertion delay, so no tree reaches it"
  }
}

# MACRO CLOCKS AGAINST THEIR READ REGISTERS
puts ""
puts [format "%-28s %-6s %9s %9s %9s %9s" macro corner "clock" "earliest" "latest" "offset"]
set macros 0
foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [$block getInsts]] {
  if {[[$inst getMaster] getType] ne "BLOCK"} {
    continue
  }
  incr macros
  set pin [clock_pin $inst]
  set registers [read_registers $inst $read_depth]
  if {$pin eq "NULL" || [llength $registers] == 0} {
    fail "[$inst getName]: no clock pin on a tree or no read registers"
    continue
  }
  set arrivals [lmap register $registers {late [clock_pin $register]}]
  set earliest [tcl::mathfunc::min {*}$arrivals]
  set latest [tcl::mathfunc::max {*}$arrivals]
  set offset [expr {[late $pin] - $earliest}]
  puts [format "%-28s %-6s %9.3f %9.3f %9.3f %+9.3f" [$inst getName] $corner [late $pin] $earliest $latest $offset]
  # The read path binds at the slow corner; at the fast one the offsets are shown only
  if {$corner ne "slow"} {
    continue
  }
  if {$offset > 0.0005} {
    fail "[$inst getName]: its clock arrives [format %.3f $offset] ns after its earliest read register"
  } elseif {$offset < -$window} {
    fail "[$inst getName]: its clock arrives [format %.3f [expr {-$offset}]] ns before its earliest read register, more than $window ns"
  }
}
if {$macros == 0} {
  fail "macros: none found"
}

puts ""
if {$failures > 0} {
  puts "FAIL $failures checks failed"
  exit 1
}
puts "CHECK clocks: [dict size $sinks] clocks, $macros macros[expr {$corner eq {slow} ? { at or before their read registers} : {}}]"
exit 0
