source $::env(FLOW_DIR)/control_trees.tcl

# DESIGN REPAIR AFTER PLACEMENT
# Every net that meets its limits less the margins is held while the repair
# runs, so that it buffers and sizes only the nets that miss. In run 25 it had
# buffered 957 nets that missed nothing, most of them nets of 7 or 8 loads
# against the library's fanout limit of 8 (runs/placement_repair.rst). Tie nets
# stay free, since the repair merges neighbouring ties through them.

# Pins over a limit less a margin, in percent, from the timer's own check. Its
# violations must be as many as the timer counts, or the list was not read in full.
proc pins_over_limit {check margin violations} {
  sta::redirect_string_begin
  report_check_types $check -max_count 100000000 -digits 4 -no_line_splits
  set text [sta::redirect_string_end]
  set pins [dict create]
  set over 0
  foreach line [split $text "\n"] {
    if {[regexp {^\s*(\S+)\s+(-?[\d.]+)\s+(-?[\d.]+)\s+-?[\d.]+\s+\((MET|VIOLATED)\)\s*$} $line -> pin limit value status]} {
      if {$status eq "VIOLATED"} {
        incr over
      }
      if {$value > $limit * (1.0 - $margin / 100.0)} {
        dict set pins $pin 1
      }
    }
  }
  if {[string length $text] == 0 || $over != $violations} {
    utl::error FLW 943 "report_check_types $check listed $over violations, the timer counts $violations."
  }
  return $pins
}

proc margin_of {name} {
  return [expr {[env_var_exists_and_non_empty $name] ? $::env($name) : 0}]
}

# Signal nets that miss a limit less its margin, by name with the checks they
# miss, and the nets that may be held, by name with their database nets: those
# that miss nothing, less the tie nets and the nets that are kept already
proc sort_nets {missing_name held_name} {
  upvar 1 $missing_name missing $held_name held
  set over [dict create \
    slew [pins_over_limit -max_slew [margin_of SLEW_MARGIN] [sta::max_slew_violation_count]] \
    capacitance [pins_over_limit -max_capacitance [margin_of CAP_MARGIN] [sta::max_capacitance_violation_count]] \
    fanout [pins_over_limit -max_fanout 0 [sta::max_fanout_violation_count]]]
  set missing [dict create]
  set held [dict create]
  foreach net [get_nets *] {
    set db_net [sta::sta_to_db_net $net]
    if {[$db_net getSigType] in {POWER GROUND}} {
      continue
    }
    set checks {}
    set tie 0
    foreach pin [get_pins -quiet -of_objects $net] {
      set name [get_full_name $pin]
      dict for {check pins} $over {
        if {[dict exists $pins $name] && $check ni $checks} {
          lappend checks $check
        }
      }
      if {[get_property $pin direction] eq "output"} {
        set port [get_property $pin liberty_port]
        if {$port ne "" && [$port function] in {0 1}} {
          set tie 1
        }
      }
    }
    if {[llength $checks] > 0} {
      dict set missing [get_full_name $net] $checks
    } elseif {!$tie && ![$db_net isDoNotTouch]} {
      dict set held [get_full_name $net] $db_net
    }
  }
}

proc count_misses {missing} {
  set counts [dict create slew 0 capacitance 0 fanout 0]
  dict for {net checks} $missing {
    foreach check $checks {
      dict incr counts $check
    }
  }
  return "[dict size $missing] nets ([dict get $counts slew] by slew, [dict get $counts capacitance] by capacitance,\
    [dict get $counts fanout] by fanout)"
}

rename repair_design_helper repair_design_unheld

# A held net can miss after the repair has sized up its loads; a further round
# then repairs it. Nets that the repair could not mend stay in the list.
proc repair_design_helper {} {
  sort_nets missing held
  for {set round 1} {$round <= 3} {incr round} {
    utl::info FLW 944 "Design repair, round $round: [count_misses $missing] over the limits less the margins,\
      [dict size $held] nets held."
    dict for {name net} $held {
      $net setDoNotTouch 1
    }
    repair_design_unheld
    dict for {name net} $held {
      $net setDoNotTouch 0
    }
    set released $held
    sort_nets missing held
    set new 0
    dict for {net checks} $missing {
      incr new [dict exists $released $net]
    }
    utl::info FLW 945 "Design repair, round $round: [count_misses $missing] left, $new of them held in the round."
    if {$new == 0} {
      break
    }
  }
}
