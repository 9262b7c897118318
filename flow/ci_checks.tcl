set failures 0
proc fail {text} {
  puts "FAIL $text"
  incr ::failures
}

foreach lib [glob $::env(FLOW_PLATFORM)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
               $::env(FLOW_PLATFORM)/lib/RM_IHPSG13_*_slow_1p08V_125C.lib] {
  read_liberty $lib
}
read_db $::env(FLOW_DB)
set block [ord::get_db_block]

# CONSTRAINTS MATCH
# Each query is repeated pattern by pattern while the file is read, so that one
# pattern that matches nothing is caught even beside others that match.
set unmatched {}
foreach query {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
  rename $query sdc_$query
  proc $query {args} [string map [list QUERY $query] {
    set options {}
    set patterns {}
    for {set index 0} {$index < [llength $args]} {incr index} {
      set word [lindex $args $index]
      if {$word in {-filter -of_objects -hierarchy_separator}} {
        lappend options $word [lindex $args [incr index]]
      } elseif {[string match -* $word]} {
        lappend options $word
      } else {
        lappend patterns {*}$word
      }
    }
    if {"-quiet" ni $options && "-of_objects" ni $options} {
      foreach pattern $patterns {
        if {[llength [sdc_QUERY -quiet {*}$options $pattern]] == 0} {
          lappend ::unmatched "QUERY $pattern"
        }
      }
    }
    return [sdc_QUERY {*}$args]
  }]
}
set stopped [catch {read_sdc $::env(FLOW_CHECK_SDC)} message]
foreach miss $unmatched {
  fail "sdc: $miss matches nothing in $::env(FLOW_CHECK_SDC)"
}
if {$stopped} {
  fail "sdc: reading $::env(FLOW_CHECK_SDC) stopped: $message"
}
puts "CHECK sdc: [llength $unmatched] unmatched names"

# ENDPOINTS
# The report stays empty when every endpoint is constrained.
set report [file rootname $::env(FLOW_DB)].unconstrained.txt
file delete $report
check_setup -unconstrained_endpoints -verbose > $report
if {![file exists $report]} {
  fail "endpoints: no report was written"
} elseif {[file size $report] > 0} {
  set channel [open $report]
  fail "endpoints: [string trim [read $channel]]"
  close $channel
}
puts "CHECK endpoints"

# MACROS
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set grid [[ord::get_db_tech] getManufacturingGrid]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ne "BLOCK"} {
    continue
  }
  set box [$inst getBBox]
  set name [$inst getName]
  lappend macros $inst
  if {![$inst isFixed]} {
    fail "macros: $name is not fixed"
  }
  if {[$inst getOrient] ni {R0 MX}} {
    fail "macros: $name is in orientation [$inst getOrient], not N or FS"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    fail "macros: $name is not inside the core"
  }
  lassign [$inst getLocation] x y
  if {$x % $grid != 0 || $y % $grid != 0} {
    fail "macros: $name is off the manufacturing grid"
  }
}
foreach first $macros {
  foreach second $macros {
    if {[string compare [$first getName] [$second getName]] >= 0} {
      continue
    }
    set a [$first getBBox]
    set b [$second getBBox]
    if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
      fail "macros: [$first getName] overlaps [$second getName]"
    }
  }
}
puts "CHECK macros: [llength $macros] placed"

# SUPPLIES
set floating 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      fail "supplies: [$inst getName]/[[$iterm getMTerm] getName] is on no net"
      incr floating
    }
  }
}
# Cells are not on their rows before detailed placement, so the grid is checked
# as at the floorplan: straps, rails and macro pins.
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net -floorplanning} message]} {
    fail "supplies: $net grid: $message"
  }
}
puts "CHECK supplies: $floating floating supply pins"

if {$failures > 0} {
  puts "FAIL $failures checks failed"
  exit 1
}
exit 0
