set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# A buf_1 on a macro clock pin gained 0.105 ns in routing, and a buf_4 -0.022 to
# +0.061 ns, so buf_1 is left out. Routing has also moved the read registers up
# to 0.12 ns later than the macro (run 27), so each macro clock aims at the middle
# of the band that the clock report allows, 0 to 0.25 ns ahead of its registers.
set leaf_cells {sg13g2_buf_8 sg13g2_buf_4 sg13g2_buf_2}   ;# strongest first
set aim 0.13                  ;# ns ahead of the earliest read register
set band 0.06                 ;# ns either side of the aim
set window 0.2                ;# ns, the earliest that the flow accepts
# A pin that the tree put less than 0.06 ns ahead came out late once routed: the
# steering macro's -0.052 and -0.042 ns became +0.051 and +0.097 ns (runs 46 and
# 49). Such a trial is taken only where no other lies between the two limits.
set late_limit 0.06           ;# ns ahead of the earliest read register
set read_depth 3              ;# gates between DOUT and a read register, the rank mux and its buffers
set fanout_limit 8            ;# the library's, on clock nets too
set tap_reach 200.0           ;# um from the macro clock pin to the driver of its tap
set far_penalty 1.0           ;# ns counted against a tap beyond that reach
# The bank channels and their mouths come from flow/bank_channels.tcl, sourced before this
set keepout 5.0               ;# um, as along the pin edges in the floorplan

source $::env(FLOW_DIR)/macro_clock_paths.tcl

# MACRO LEAVES
# Each macro clock pin gets a buffer of its own, hung on the clock net above its
# read registers whose arrival puts the pin just before the earliest of them.
# The read path leaves about 0.65 ns for wires and skew, so a late macro clock
# is not allowed, and one far too early would move the margin to the writes.
set macros [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} \
  [lmap inst [$block getInsts] {expr {[[$inst getMaster] getType] eq "BLOCK" ? $inst : [continue]}}]]
set report {}
set removed {}
foreach macro $macros {
  set pin [clock_pin $macro]
  set registers [read_registers $macro $read_depth]
  if {$pin eq "NULL" || [llength $registers] == 0} {
    utl::warn FLW 951 "[$macro getName] has no clock pin on a tree or no read registers; its clock is left as built."
    continue
  }
  set target [earliest_arrival $registers]
  set before [arrival $pin]

  set box [$pin getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]

  # A tap must have room for one more load. A tap whose driver is far from the
  # pin, counted through the channel mouth, is taken only where no near one is
  # left: in run 28 such taps gave the macro clock wires of 0.3 pF, 0.4 ns slews
  # and, once routed, clocks up to 0.2 ns later than their placed estimate, and
  # in run 51 a tap 433 um away, aimed 0.116 ns early, came out 0.200 ns late.
  # Registers near the pin on the same branch as the read registers offer their
  # taps too: a strip of read registers can hang on few leaves, whose ancestors
  # were all too late or too early for the steering macro (runs 46 and 49).
  set roots [lsort -unique [lmap register $registers {lindex [clock_ancestors $register] end 0}]]
  set tap_registers $registers
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isSequential] || [$master getType] eq "BLOCK" || [$inst findITerm GCLK] ne "NULL" || [clock_pin $inst] eq "NULL"} {
      continue
    }
    lassign [$inst getLocation] inst_x inst_y
    if {abs($inst_x / double($dbu) - $x) + abs($inst_y / double($dbu) - $y) > $tap_reach} {
      continue
    }
    if {[lindex [clock_ancestors $inst] end 0] in $roots} {
      lappend tap_registers $inst
    }
  }
  set candidates [dict create]
  foreach register [lsort -unique $tap_registers] {
    foreach entry [clock_ancestors $register] {
      lassign $entry net driver
      if {[llength [$net getITerms]] - 1 >= $fanout_limit} {
        continue
      }
      lassign [$driver getAvgXY] found driver_x driver_y
      set reach [expr {abs($driver_x / double($dbu) - $x) + abs($driver_y / double($dbu) - $y)}]
      # A wire between a channel and the outside runs through the channel's mouth,
      # either way. The placed estimate does not see that detour: a tap in bank 3's
      # channel, 433 um from the steering macro's pin in a straight line, came
      # out 0.2 ns later once routed (run 51).
      foreach channel $channels {
        set pin_inside [inside $channel [expr {$x * $dbu}] [expr {$y * $dbu}]]
        set driver_inside [inside $channel $driver_x $driver_y]
        if {$pin_inside != $driver_inside} {
          set reach [expr {[through_mouth $channel $driver_x $driver_y [expr {$x * $dbu}] [expr {$y * $dbu}]] / double($dbu)}]
        }
      }
      dict set candidates [$net getName] [list $net [arrival $driver] [expr {$reach > $tap_reach}]]
    }
  }
  # Latest tap first
  set ordered [lsort -real -decreasing -index 2 [lmap {name entry} $candidates {list $name {*}$entry}]]

  set first_net [$pin getNet]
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

  # Each tap with each leaf cell, latest tap first. The registers' own arrival
  # moves with the load that the tap takes, so it is measured with each trial.
  # Where no tap puts the pin inside the band, a second buffer ahead of the
  # leaf adds one stage of delay and the taps are tried again.
  set best {}
  set earliest_trial {}
  foreach stages {1 2} {
    if {$stages == 2} {
      if {[llength $ordered] == 0 || ($best ne "" && [lindex $best 4] <= $band)} {
        break
      }
      set delay_name "${buffer_name}_delay"
      insert_buffer -buffer_cell [lindex $leaf_cells end] -load_pins [list [pin_name $input]] \
        -location [list $x $y] -buffer_name $delay_name -net_name "${delay_name}_net"
      set delay [[driver_of [$input getNet]] getInst]
      $delay setLocation {*}[$buffer getLocation]
      set tap_pin [lindex [input_pins $delay] 0]
    } else {
      set tap_pin $input
    }
    foreach candidate $ordered {
      lassign $candidate name net tap far
      if {$tap > $target} {
        continue
      }
      $tap_pin disconnect
      $tap_pin connect $net
      foreach cell $leaf_cells {
        $buffer swapMaster [[ord::get_db] findMaster $cell]
        estimate_parasitics -placement
        set offset [expr {[arrival $pin] - [earliest_arrival $registers]}]
        set score [expr {abs($offset + $aim) + $far * $far_penalty + ($offset > -$late_limit || $offset < -$window ? 0.5 : 0.0)}]
        if {$offset <= 0 && ($best eq "" || $score < [lindex $best 4])} {
          set best [list $offset $net $cell $stages $score]
        }
        if {$stages == 1 && ($earliest_trial eq "" || $offset < [lindex $earliest_trial 0])} {
          set earliest_trial [list $offset $net $cell $stages 0]
        }
      }
    }
    if {$stages == 2 && ($best eq "" || [lindex $best 3] == 1)} {
      # The single stage stays the better one
      set delay_output [$input getNet]
      $input disconnect
      odb::dbInst_destroy $delay
      odb::dbNet_destroy $delay_output
      set tap_pin $input
    }
  }
  # With every trial late, the earliest one stands and is reported
  if {$best eq ""} {
    set best $earliest_trial
  }
  if {$best ne ""} {
    lassign $best offset net cell stages
    $tap_pin disconnect
    $tap_pin connect $net
    $buffer swapMaster [[ord::get_db] findMaster $cell]
    set chosen "[$net getName] in $stages stage[expr {$stages > 1 ? {s} : {}}]"
  } else {
    set chosen "its first net"
  }
  # The tree builder gave the macro pin a leaf of its own, which drives nothing
  # once the pin hangs on another tap.
  foreach name [remove_unloaded_buffers $first_net] {
    lappend removed $name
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
utl::info FLW 954 "[llength $removed] clock buffers left without loads removed: [join $removed {, }]"
