set platform $::env(PLATFORM_DIR)

# CLOCK BALANCE ON EXTRACTED WIRES
# The placed and global-route estimates of the tree do not foretell its routed
# spread: on run 74 the global-route estimates read the register clock pins
# 0.32 ns later than extraction, with 0.05 ns of scatter between branches, and
# one bank channel's branch came out 0.15 ns earlier than the rest against its
# estimate. The tree is therefore held to its slew bar and balanced here, on the
# routed design extracted as sign-off extracts it, before the ECO's repairs.
# Each pass mends the tree nets over the clock bar, then puts a delay cell ahead
# of each branch whose registers all come too early, or changes the delay cell
# of a branch that an earlier pass delayed. The next pass sees the result on new
# extraction. The ECO's clock leaf check counts from the balanced design.
set window 0.22               ;# ns, the aim for the spread of clk_core register clock pins at the slow corner
set early_margin 0.01         ;# ns, a branch's earliest register above the floor after its delay
set late_margin 0.02          ;# ns, a branch's latest register below the ceiling after its delay
# Cells tried as delay cells. Each is put in and timed with the branch behind it,
# since a weak cell ahead of a strong tree buffer slows that buffer too: in a first
# trial a table of delays measured ahead of leaf buffers foretold 0.110 ns for
# sg13g2_buf_1 and 0.247 ns for sg13g2_dlygate4sd1_1, and the routed branches came
# out 0.07 to 0.34 ns later.
set delay_cells {sg13g2_buf_16 sg13g2_buf_8 sg13g2_buf_4 sg13g2_buf_2 sg13g2_buf_1 sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd2_1}
set slew_aim 0.85             ;# of the clock bar, at the input of the delayed cell, as the tree builder aims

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
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
source $platform/setRC.tcl
source $::env(FLOW_DIR)/corner_rc.tcl
set_dont_use $::env(DONT_USE_CELLS)
set block [ord::get_db_block]
foreach corner {slow fast} {
  read_spef -corner $corner $::env(FLOW_SPEF_DIR)/$corner.spef
}
source $::env(FLOW_DIR)/macro_clock_paths.tcl
source $::env(FLOW_DIR)/slew_repair.tcl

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

# TREE
# Each tree cell (buffer or clock gate) with the registers below it, from the
# clk_core port down. Macros are aimed by the ECO from their read registers.
proc tree_cells_above {register} {
  set cells {}
  set net [[clock_pin $register] getNet]
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [list [$bterm getName] [lreverse $cells]]
      }
    }
    set driver [driver_of $net]
    if {$driver eq "NULL"} {
      break
    }
    set inst [$driver getInst]
    lappend cells $inst
    set input [clock_pin $inst]
    if {$input eq "NULL"} {
      break
    }
    set net [$input getNet]
  }
  return [list "" {}]
}

proc read_tree {block stale} {
  set arrival [dict create]
  set below [dict create]
  set children [dict create]
  set direct [dict create]
  set roots [dict create]
  set left_out 0
  foreach inst [$block getInsts] {
    if {![is_register $inst] || [$inst findITerm GCLK] ne "NULL" || [clock_pin $inst] eq "NULL"} {
      continue
    }
    lassign [tree_cells_above $inst] port cells
    if {$port ne "clk_core" || [llength $cells] == 0} {
      continue
    }
    if {[llength [lmap cell $cells {expr {[dict exists $stale $cell] ? $cell : [continue]}}]] > 0} {
      incr left_out
      continue
    }
    set time [arrival [clock_pin $inst]]
    dict set arrival $inst $time
    dict lappend direct [lindex $cells end] $time
    set parent ""
    foreach cell $cells {
      dict lappend below $cell $time
      if {$parent eq ""} {
        dict set roots $cell 1
      } else {
        dict set children $parent $cell 1
      }
      set parent $cell
    }
  }
  return [dict create arrival $arrival below $below children $children direct $direct roots $roots stale $left_out]
}

# TREE NETS OVER THE CLOCK BAR
# Drivers are sized up one size at a time; a net still over behind a buffer of
# the largest size is split, and its branch is balanced on the next pass.
proc clock_slew_pins {} {
  set block [ord::get_db_block]
  set pins {}
  foreach name [slew_miss_pins] {
    set iterm [$block findITerm $name]
    if {$iterm ne "NULL" && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
      lappend pins $name
    }
  }
  return $pins
}
set clock_misses [clock_slew_pins]
set resized 0
set split_nets {}
if {[llength $clock_misses] > 0} {
  utl::info FLW 976 "Tree pins over the clock bar: [join [lrange $clock_misses 0 19] {, }]"
  set drivers [dict create]
  foreach name $clock_misses {
    set driver [driver_of [[$block findITerm $name] getNet]]
    if {$driver ne "NULL"} {
      dict set drivers [$driver getInst] 1
    }
  }
  foreach inst [dict keys $drivers] {
    set bigger [next_size [$inst getMaster]]
    if {$bigger ne "" && ![$inst isFixed]} {
      $inst swapMaster $bigger
      incr resized
    }
  }
  foreach name [clock_slew_pins] {
    dict set split_nets [[[$block findITerm $name] getNet] getName] 1
  }
}
set split [expr {[dict size $split_nets] > 0 ? [split_slow_nets {^sg13g2_buf_} CLOCK] : 0}]
utl::info FLW 976 "Tree nets over the clock bar: [llength $clock_misses] pins, $resized drivers sized up, $split nets split."

# BALANCE
# A split net has no extracted wires yet, and a split high in the tree leaves most
# registers without them, so a pass that splits balances nothing; the next pass
# balances on the split routed.
set sized_up 0
set ::balance_inserted 0
set ::balance_changed 0
set ::balance_left {}
if {$split > 0} {
  utl::info FLW 977 "$split tree nets split; the tree is balanced on the next pass."
} else {
  set stale [dict create]
  set clock_bar {}
  set sdc [open $::env(FLOW_SDC)]
  foreach line [split [read $sdc] "\n"] {
    regexp {^set_max_transition ([0-9.]+) -clock_path} $line -> clock_bar
  }
  close $sdc
  if {$clock_bar eq {}} {
    utl::error FLW 977 "No clock slew bar in $::env(FLOW_SDC)."
  }
  set slew_limit [expr {$slew_aim * $clock_bar}]

  proc output_of {inst} {
    return [lindex [output_pins $inst] 0]
  }

  proc slew_at {iterm} {
    return [get_property [get_pins [pin_name $iterm]] slew_max_rise]
  }

  # A bigger tree buffer or a new delay cell loads the net ahead of it more, and the
  # net's other loads slow too: in a trial on run 86's placement the delay cells of
  # the second pass put three pins over the clock bar, which the third pass split.
  # A change is kept only where the worst load of that net stays within the aim, or
  # no worse than it was.
  proc load_slew {net} {
    set worst 0.0
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        set worst [expr {max($worst, [slew_at $iterm])}]
      }
    }
    return $worst
  }
  proc loads_within {net before slew_limit} {
    set after [load_slew $net]
    return [expr {$after <= $slew_limit || $after <= $before}]
  }

  # LATE BRANCHES
  # The tree buffers on the way to the latest register are sized up, one at a time,
  # the one that brings that register earliest first, while the latest register of
  # all comes earlier by at least the step below. The spread that the delay cells
  # must then close is smaller. In run 79 the latest registers sat behind two buf_8
  # of 0.14 ns slew in a clock gate's branch that spans 600 um.
  set late_step 0.005           ;# ns
  set late_rounds 60
  proc latest_register {tree} {
    set latest {}
    dict for {register time} [dict get $tree arrival] {
      if {$latest eq {} || $time > [lindex $latest 1]} {
        set latest [list $register $time]
      }
    }
    return $latest
  }
  set sized_up 0
  set tree [read_tree $block $stale]
  lassign [latest_register $tree] register latest
  set first_latest $latest
  for {set round 0} {$round < $late_rounds} {incr round} {
    lassign [tree_cells_above $register] port cells
    set pin [clock_pin $register]
    set best {}
    foreach cell $cells {
      set master [$cell getMaster]
      if {![regexp {^sg13g2_buf_\d+$} [$master getName]] || [$cell isFixed] || [$cell isDoNotTouch]
          || [dict exists $stale $cell]} {
        continue
      }
      set bigger [next_size $master]
      if {$bigger eq ""} {
        continue
      }
      set parent [[clock_pin $cell] getNet]
      set before [load_slew $parent]
      $cell swapMaster $bigger
      set time [arrival $pin]
      set within [loads_within $parent $before $slew_limit]
      $cell swapMaster $master
      if {!$within} {
        continue
      }
      if {$best eq {} || $time < [lindex $best 1]} {
        set best [list $cell $time $bigger]
      }
    }
    if {$best eq {}} {
      break
    }
    lassign $best cell time bigger
    set master [$cell getMaster]
    $cell swapMaster $bigger
    set tree [read_tree $block $stale]
    lassign [latest_register $tree] next_register next_latest
    if {$next_latest > $latest - $late_step} {
      $cell swapMaster $master
      break
    }
    incr sized_up
    set register $next_register
    set latest $next_latest
  }
  utl::info FLW 977 [format "Latest clk_core register %.3f -> %.3f ns, %d tree buffers sized up." $first_latest $latest $sized_up]

  set tree [read_tree $block $stale]
  set arrivals [dict get $tree arrival]
  if {[dict size $arrivals] == 0} {
    utl::error FLW 977 "No clk_core register clock pins found."
  }
  # The ceiling is the latest register that no delay cell of an earlier pass holds
  # back, so that a delay that came out too long is shortened rather than followed.
  proc is_delay_cell {inst} {
    return [string match clock_delay* [$inst getName]]
  }
  set natural {}
  foreach {register time} $arrivals {
    lassign [tree_cells_above $register] port cells
    if {[llength [lmap cell $cells {expr {[is_delay_cell $cell] ? $cell : [continue]}}]] == 0} {
      lappend natural $time
    }
  }
  set times [lsort -real [dict values $arrivals]]
  set ceiling [expr {[llength $natural] > 0 ? [tcl::mathfunc::max {*}$natural] : [lindex $times end]}]
  set floor [expr {$ceiling - $window}]
  utl::info FLW 977 [format "clk_core registers at the slow corner: %d timed, %.3f to %.3f ns, ceiling %.3f ns, floor %.3f ns" \
    [llength $times] [lindex $times 0] [lindex $times end] $ceiling $floor]


  # Delay that a cell ahead of a tree cell adds to the registers behind it: the new
  # cell's own stage and the tree cell's change, timed as they stand
  proc added_delay {delay cell base} {
    return [expr {[arrival [output_of $cell]] - [arrival [clock_pin $delay]] - $base}]
  }

  # Tries each delay cell in place and keeps the one whose added delay lies between
  # need and room nearest their middle; returns {master added} or {} when none fits
  proc fit_delay {delay cell base need room candidates slew_limit parent before} {
    set best {}
    foreach master $candidates {
      $delay swapMaster [[ord::get_db] findMaster $master]
      set added [added_delay $delay $cell $base]
      if {$added < $need || $added > $room || [slew_at [clock_pin $cell]] > $slew_limit
          || ![loads_within $parent $before $slew_limit]} {
        continue
      }
      set aim [expr {($need + $room) / 2.0}]
      if {$best eq {} || abs($added - $aim) < abs([lindex $best 1] - $aim)} {
        set best [list $master $added]
      }
    }
    return $best
  }

  set ::balance [dict create floor $floor ceiling $ceiling early_margin $early_margin late_margin $late_margin \
    delay_cells $delay_cells slew_limit $slew_limit]
  set ::balance_inserted 0
  set ::balance_changed 0
  set ::balance_left {}
  proc balance {tree cell} {
    dict with ::balance {}
    set block [ord::get_db_block]
    set times [dict get $tree below $cell]
    set low [tcl::mathfunc::min {*}$times]
    set high [tcl::mathfunc::max {*}$times]
    if {$low >= $floor && $high <= $ceiling} {
      return
    }
    set need [expr {$floor - $low + $early_margin}]
    set room [expr {$ceiling - $late_margin - $high}]
    if {[is_delay_cell $cell]} {
      # A delay of an earlier pass: its cell is changed within the same bounds, the
      # delay that it adds now counted in
      set child [lindex [dict keys [dict get $tree children $cell]] 0]
      set input [clock_pin $child]
      set base [expr {[arrival [output_of $child]] - [arrival $input]}]
      set master [[$cell getMaster] getName]
      set now [added_delay $cell $child $base]
      set parent [[clock_pin $cell] getNet]
      set fit [fit_delay $cell $child $base [expr {$now + $need}] [expr {$now + $room}] $delay_cells $slew_limit \
        $parent [load_slew $parent]]
      if {$fit ne {}} {
        $cell swapMaster [[ord::get_db] findMaster [lindex $fit 0]]
        if {[lindex $fit 0] ne $master} {
          incr ::balance_changed
          utl::info FLW 978 [format "%s ahead of %s: %s to %s, %d registers from %.3f-%.3f ns by %+.3f ns" \
            [$cell getName] [$child getName] $master [lindex $fit 0] [llength $times] $low $high [expr {[lindex $fit 1] - $now}]]
        }
        return
      }
      $cell swapMaster [[ord::get_db] findMaster $master]
    } elseif {$low < $floor && $need <= $room} {
      set input [clock_pin $cell]
      set parent [$input getNet]
      set base [expr {[arrival [output_of $cell]] - [arrival $input]}]
      lassign [$cell getLocation] x y
      set dbu [$block getDbUnitsPerMicron]
      set kept [list [$cell isDoNotTouch] [$parent isDoNotTouch]]
      set before [load_slew $parent]
      $cell setDoNotTouch 0
      $parent setDoNotTouch 0
      set new [insert_buffer -buffer_cell [lindex $delay_cells 0] -load_pins [list [pin_name $input]] \
        -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
        -buffer_name clock_delay -net_name clock_delay]
      if {[catch {get_full_name $new} new_name]} {
        set new_name [$new getName]
      }
      set new [$block findInst $new_name]
      [$input getNet] setSigType CLOCK
      set fit [fit_delay $new $cell $base $need $room $delay_cells $slew_limit $parent $before]
      if {$fit ne {}} {
        $new swapMaster [[ord::get_db] findMaster [lindex $fit 0]]
        $cell setDoNotTouch [lindex $kept 0]
        $parent setDoNotTouch [lindex $kept 1]
        [$input getNet] setDoNotTouch [lindex $kept 1]
        incr ::balance_inserted
        utl::info FLW 978 [format "%s ahead of %s: %d registers from %.3f-%.3f ns by %+.3f ns" \
          [lindex $fit 0] [$cell getName] [llength $times] $low $high [lindex $fit 1]]
        return
      }
      # No cell fits: the tree cell goes back onto its net
      set between [$input getNet]
      $input disconnect
      $input connect $parent
      odb::dbInst_destroy $new
      odb::dbNet_destroy $between
      $cell setDoNotTouch [lindex $kept 0]
      $parent setDoNotTouch [lindex $kept 1]
    }
    set children [expr {[dict exists $tree children $cell] ? [dict keys [dict get $tree children $cell]] : {}}]
    foreach child $children {
      balance $tree $child
    }
    # Registers on the cell's own net, beside its branches
    set direct [expr {[dict exists $tree direct $cell] ? [dict get $tree direct $cell] : {}}]
    if {[llength $direct] > 0 && ([llength $children] == 0 || [tcl::mathfunc::min {*}$direct] < $floor)} {
      if {[tcl::mathfunc::min {*}$direct] < $floor || [tcl::mathfunc::max {*}$direct] > $ceiling} {
        lappend ::balance_left [list $cell [tcl::mathfunc::min {*}$direct] [tcl::mathfunc::max {*}$direct]]
      }
    }
  }
  foreach root [dict keys [dict get $tree roots]] {
    balance $tree $root
  }
  foreach entry $::balance_left {
    lassign $entry cell low high
    utl::info FLW 978 [format "No delay fits ahead of %s: registers %.3f-%.3f ns" [$cell getName] $low $high]
  }
}
set count [expr {$::balance_inserted + $::balance_changed + $sized_up}]
utl::info FLW 979 "$::balance_inserted delay cells put in, $::balance_changed changed, [llength $::balance_left] branches left outside."

if {$count + $resized + $split == 0} {
  utl::info FLW 972 "Nothing to balance; the routed design is written unchanged."
  write_db $::env(RESULTS_DIR)/6_1_fill.odb
  exit 0
}

# ROUTE AND FILL
# Only the new cells and the nets whose pins changed are placed and routed again.
remove_fillers
global_route -start_incremental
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
detailed_route -output_drc $::env(REPORTS_DIR)/6_0_balance_drc.rpt
filler_placement $::env(FILL_CELLS)
global_connect
check_placement
write_db $::env(RESULTS_DIR)/6_1_fill.odb
