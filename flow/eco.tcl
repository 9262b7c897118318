set platform $::env(PLATFORM_DIR)

# DESIGN AT BOTH CORNERS
define_corners slow fast
read_liberty -corner slow $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty -corner fast $platform/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
foreach lib [glob $platform/lib/RM_IHPSG13_*_slow_1p08V_125C.lib] {
  read_liberty -corner slow $lib
}
foreach lib [glob $platform/lib/RM_IHPSG13_*_fast_1p32V_m55C.lib] {
  read_liberty -corner fast $lib
}
read_db $::env(FLOW_DB)

# The flow's constraints as after the clock tree, so that port budgets count from
# the mean clock arrival
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
source $platform/setRC.tcl
source $::env(FLOW_DIR)/corner_rc.tcl
set_dont_use $::env(DONT_USE_CELLS)
set block [ord::get_db_block]

proc misses {} {
  return [dict create \
    setup [sta::worst_slack -max] \
    hold [sta::worst_slack -min] \
    slew [sta::max_slew_violation_count] \
    capacitance [sta::max_capacitance_violation_count] \
    fanout [sta::max_fanout_violation_count]]
}

proc report_misses {when figures} {
  utl::info FLW 971 [format "%s: setup %.3f ns, hold %.3f ns, %d slew, %d capacitance and %d fanout misses" $when \
    [dict get $figures setup] [dict get $figures hold] [dict get $figures slew] \
    [dict get $figures capacitance] [dict get $figures fanout]]
}

# Parasitics extracted from the routed DEF as sign-off extracts them, one SPEF a corner
foreach corner {slow fast} {
  read_spef -corner $corner $::env(FLOW_SPEF_DIR)/$corner.spef
}
set before [misses]
report_misses "Routed design" $before
report_checks -path_delay max -group_path_count 1 -fields {slew cap fanout}
report_checks -path_delay min -group_path_count 1 -fields {slew cap fanout}

# PINS OF EVERY NET
# Nets whose pins are moved or changed by the repair, or whose cells change
# size, lose their wires, so that the router connects them afresh. The others
# keep their routes.
proc pin_places {block} {
  set places [dict create]
  foreach net [$block getNets] {
    if {[$net isSpecial]} {
      continue
    }
    set pins {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      lappend pins "[$inst getName]/[[$iterm getMTerm] getName] [$inst getLocation] [$inst getOrient] [[$inst getMaster] getName]"
    }
    dict set places [$net getName] [lsort $pins]
  }
  return $places
}
set places_before [pin_places $block]

# MACRO CLOCKS ON EXTRACTED WIRES
# The placed estimates of the tree put the read registers' clocks up to 0.23 ns
# later than the routed ones, and the macro branches less so, so a macro clock
# aimed 0.13 ns early came out up to 0.07 ns late (run 28). Each macro clock
# buffer, and the delay buffer ahead of it where there is one, is sized here to
# bring the pin back to that aim. A size change keeps every net, so the
# extracted wires still hold while the sizes are tried.
source $::env(FLOW_DIR)/macro_clock_paths.tcl
set aim 0.13                  ;# ns ahead of the earliest read register, as when the tree was built
set band 0.10                 ;# ns either side of the aim that needs no change
set trim_cells {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
set trimmed 0
foreach macro [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}}     [lmap inst [$block getInsts] {expr {[[$inst getMaster] getType] eq "BLOCK" ? $inst : [continue]}}]] {
  set pin [clock_pin $macro]
  set registers [read_registers $macro 3]
  if {$pin eq "NULL" || [llength $registers] == 0} {
    continue
  }
  set buffers [list [[driver_of [$pin getNet]] getInst]]
  set ahead [driver_of [[lindex [input_pins [lindex $buffers 0]] 0] getNet]]
  if {$ahead ne "NULL" && [string match *_delay* [[$ahead getInst] getName]]} {
    lappend buffers [$ahead getInst]
  }
  set offset [expr {[arrival $pin] - [earliest_arrival $registers]}]
  if {abs($offset + $aim) <= $band} {
    continue
  }
  set sizes [lmap buffer $buffers {[$buffer getMaster] getName}]
  set best [list $offset $sizes]
  set trials [lmap cell $trim_cells {list $cell}]
  if {[llength $buffers] == 2} {
    set trials [concat {*}[lmap cell $trim_cells {lmap other $trim_cells {list $cell $other}}]]
  }
  foreach trial $trials {
    foreach buffer $buffers cell $trial {
      $buffer swapMaster [[ord::get_db] findMaster $cell]
    }
    set trial_offset [expr {[arrival $pin] - [earliest_arrival $registers]}]
    if {$trial_offset <= 0 && abs($trial_offset + $aim) < abs([lindex $best 0] + $aim)} {
      set best [list $trial_offset $trial]
    }
  }
  foreach buffer $buffers cell [lindex $best 1] {
    $buffer swapMaster [[ord::get_db] findMaster $cell]
  }
  if {[lindex $best 1] ne $sizes} {
    incr trimmed
  }

  # A pin still late, or within the late limit, moves its tap up the tree. The
  # new offset is taken as the old one less the arrival gained at the tap; the
  # wire to the new tap is not yet routed, so the move aims at the far side of
  # the band. The steering macro, aimed 0.116 ns early at the tree, came out
  # 0.200 ns late (run 51).
  set late_limit 0.03          ;# ns ahead of the earliest read register
  set retap_aim 0.18           ;# ns ahead, from the arrivals at the taps
  set offset [lindex $best 0]
  set head [lindex $buffers end]
  set tap_pin [lindex [input_pins $head] 0]
  if {$offset > -$late_limit} {
    set tap_net [$tap_pin getNet]
    set tap_arrival [arrival [driver_of $tap_net]]
    set chosen {}
    foreach entry [lrange [clock_ancestors_of_net $tap_net] 1 end] {
      lassign $entry net driver
      if {[llength [$net getITerms]] - 1 >= 8} {
        continue
      }
      set predicted [expr {$offset - ($tap_arrival - [arrival $driver])}]
      if {$predicted < -0.25} {
        break
      }
      if {$chosen eq {} || abs($predicted + $retap_aim) < abs([lindex $chosen 1] + $retap_aim)} {
        set chosen [list $net $predicted]
      }
    }
    if {$chosen ne {}} {
      $tap_pin disconnect
      $tap_pin connect [lindex $chosen 0]
      incr trimmed
      utl::info FLW 975 [format "%s clock tap moved up from %s to %s, %+.3f ns from its earliest read register by the tap arrivals" \
        [$macro getName] [$tap_net getName] [[lindex $chosen 0] getName] [lindex $chosen 1]]
    }
  }
  utl::info FLW 974 [format "%s clock %+.3f -> %+.3f ns from its earliest read register, %s -> %s" \
    [$macro getName] $offset [lindex $best 0] [join $sizes /] [join [lindex $best 1] /]]
}

if {$trimmed == 0 && [dict get $before setup] >= 0 && [dict get $before hold] >= 0 &&
    [dict get $before slew] + [dict get $before capacitance] + [dict get $before fanout] == 0} {
  utl::info FLW 972 "Nothing to repair; the routed design is written unchanged."
  write_db $::env(RESULTS_DIR)/6_1_fill.odb
  exit 0
}

# REPAIR ON EXTRACTED PARASITICS
# The data slew bar is held 0.01 ns tighter here than in the constraints, since
# the nets that are routed again come out a little different from their
# estimate: in run 41 one pin that the estimate passed read 0.8501 ns at
# sign-off.
set_max_transition 0.84 [current_design]
remove_fillers
global_route -start_incremental
# Slew misses get stronger drivers first; the design repair takes what is left.
source $::env(FLOW_DIR)/slew_repair.tcl
repair_slew_at_drivers 3 {}
# Nets that still miss behind a driver of the largest size are split in two
if {[split_slow_nets] > 0} {
  repair_slew_at_drivers 1 {}
}
if {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count] + [sta::max_fanout_violation_count] > 0} {
  repair_design
}
repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN)
# POWER ON EXTRACTED WIRES
# Cells on paths with slack to spare are made smaller here too, where the slack is
# read as sign-off reads it, and setup is then repaired to the margin again. The
# global routes' estimates are pessimistic, so their recovery leaves slack that only
# extraction shows (runs/tree_choice.rst).
repair_timing -recover_power 100 -verbose
repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN)
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN)
source $::env(FLOW_DIR)/channel_cells.tcl
detailed_placement
global_route -end_incremental

set changed 0
set places_after [pin_places $block]
foreach net [$block getNets] {
  set name [$net getName]
  if {[$net isSpecial] || ([dict exists $places_before $name] &&
      [dict get $places_before $name] eq [dict get $places_after $name])} {
    continue
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  incr changed
}
utl::info FLW 973 "$changed nets are routed again."

# ROUTE AND FILL
detailed_route -output_drc $::env(REPORTS_DIR)/6_0_eco_drc.rpt
filler_placement $::env(FILL_CELLS)
global_connect
check_placement

report_misses "After the repair, new wires estimated" [misses]
write_db $::env(RESULTS_DIR)/6_1_fill.odb
