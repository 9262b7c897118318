set platform $::env(FLOW_PLATFORM)
set corner $::env(FLOW_CORNER)
set window 0.25               ;# ns, how far ahead of its read registers a macro clock may arrive
set skew_limits [dict create clk_core [dict create slow 0.30 fast 0.15]]   ;# ns, over register clock pins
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
# Registers only: each macro clock is set ahead of its read registers on purpose
# and is reported apart below.
set sinks [dict create]
set unclocked 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isSequential] || [$master getType] eq "BLOCK" || [is_clock_gate $inst]} {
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
  if {[dict exists $skew_limits $clock $corner] && $high - $low > [dict get $skew_limits $clock $corner]} {
    fail [format "%s: skew %.3f ns over the limit of %.2f ns at the %s corner" $clock [expr {$high - $low}] \
      [dict get $skew_limits $clock $corner] $corner]
  }
}

# TREE LEVELS
# Every cell between a clock port and a sink is a level: buffers, inverters and
# clock gates. For each clock: the levels from the port to each sink, then, level
# by level from the port, the cells and their masters, how many drive sinks
# (leaves), and where the tree turns back on itself. A cell's detour is the wire
# that it adds on the way from its driver to the centre of the sinks below it:
# |driver - cell| + |cell - centre| - |driver - centre|, in Manhattan microns.
proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
}
proc manhattan {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}
set dbu [$block getDbUnitsPerMicron]
# Tree cells by their driver: parent, position, clock
set tree_parent [dict create]
set tree_clock [dict create]
set port_place [dict create]
foreach bterm [$block getBTerms] {
  set box [$bterm getBBox]
  dict set port_place [$bterm getName] [list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
}
proc tree_up {iterm} {
  # The tree cells above a clock pin, nearest first, and the port
  set cells {}
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [list $cells [$bterm getName]]
      }
    }
    set driver [driver_of $net]
    if {$driver eq "NULL"} {
      return [list $cells ""]
    }
    set inst [$driver getInst]
    lappend cells $inst
    set next "NULL"
    foreach input [$inst getITerms] {
      if {[$input isInputSignal] && [$input getNet] ne "NULL" && [[$input getNet] getSigType] eq "CLOCK"} {
        set next [$input getNet]
      }
    }
    set net $next
  }
  return [list $cells ""]
}
puts ""
puts [format "%-10s %7s %7s %7s %7s" clock sinks "levels" "mean" "max"]
set level_rows {}
dict for {clock pins} $sinks {
  if {$clock eq ""} {
    continue
  }
  set cell_level [dict create]
  set cell_parent [dict create]
  set cell_sinks [dict create]
  set cell_leaf [dict create]
  set depths {}
  foreach pin $pins {
    lassign [tree_up $pin] cells port
    set depth [llength $cells]
    lappend depths $depth
    set sink_place [centre [$pin getInst]]
    for {set i 0} {$i < $depth} {incr i} {
      set cell [lindex $cells $i]
      dict set cell_level $cell [expr {$depth - $i}]
      dict set cell_parent $cell [expr {$i + 1 < $depth ? [lindex $cells [expr {$i + 1}]] : "port:$port"}]
      dict lappend cell_sinks $cell $sink_place
      if {$i == 0} {
        dict set cell_leaf $cell 1
      }
    }
  }
  if {[llength $depths] == 0} {
    continue
  }
  set low [tcl::mathfunc::min {*}$depths]
  set high [tcl::mathfunc::max {*}$depths]
  set mean [expr {[tcl::mathop::+ {*}$depths] / double([llength $depths])}]
  puts [format "%-10s %7d %7d %7.2f %7d" $clock [llength $pins] $low $mean $high]
  # Level by level
  set by_level [dict create]
  dict for {cell level} $cell_level {
    dict lappend by_level $level $cell
  }
  foreach level [lsort -integer [dict keys $by_level]] {
    set cells [dict get $by_level $level]
    set masters [dict create]
    set leaves 0
    set detour_sum 0.0
    set detour_max 0.0
    set detour_cell ""
    foreach cell $cells {
      dict incr masters [[$cell getMaster] getName]
      if {[dict exists $cell_leaf $cell]} {
        incr leaves
      }
      set points [dict get $cell_sinks $cell]
      set cx [expr {[tcl::mathop::+ {*}[lmap p $points {lindex $p 0}]] / double([llength $points])}]
      set cy [expr {[tcl::mathop::+ {*}[lmap p $points {lindex $p 1}]] / double([llength $points])}]
      set parent [dict get $cell_parent $cell]
      if {[string match "port:*" $parent]} {
        set from [dict get $port_place [string range $parent 5 end]]
      } else {
        set from [centre $parent]
      }
      set here [centre $cell]
      set detour [expr {([manhattan $from $here] + [manhattan $here [list $cx $cy]] - [manhattan $from [list $cx $cy]]) / $dbu}]
      set detour_sum [expr {$detour_sum + $detour}]
      if {$detour > $detour_max} {
        set detour_max $detour
        set detour_cell [$cell getName]
      }
    }
    set text [join [lmap {name count} [lsort -stride 2 -index 1 -integer -decreasing $masters] {format "%s %d" [regsub {^sg13g2_} $name {}] $count}] ", "]
    lappend level_rows [format "%-10s %5d %6d %6d %9.0f %8.0f  %-26s %s" $clock $level [llength $cells] $leaves $detour_sum $detour_max $detour_cell $text]
  }
}
puts ""
puts [format "%-10s %5s %6s %6s %9s %8s  %-26s %s" clock level cells leaves "detour" "worst" "worst cell" masters]
foreach row $level_rows {
  puts $row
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
puts "CHECK clocks: [dict size $sinks] clocks, clk_core skew within [dict get $skew_limits clk_core $corner] ns, $macros macros at or before their read registers"
exit 0
