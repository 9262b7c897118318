set platform $::env(FLOW_PLATFORM)
set corner $::env(FLOW_CORNER)
set limit 0.050               ;# ns, largest move of a register clock pin against the reference
set listed 12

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
if {![info exists ::env(FLOW_SPEF)] || ![file exists $::env(FLOW_SPEF)]} {
  puts "FAIL parasitics: no SPEF at [expr {[info exists ::env(FLOW_SPEF)] ? $::env(FLOW_SPEF) : {(unset)}}]"
  exit 1
}
read_spef $::env(FLOW_SPEF)
set_propagated_clock [all_clocks]

set block [ord::get_db_block]

# A deliberate edit of the design, for the test that this check fails
if {[info exists ::env(FLOW_CLOCK_EDIT)]} {
  source $::env(FLOW_CLOCK_EDIT)
}

# REGISTER CLOCK PINS
# Flip-flops and latches only. Clock gates move with their registers, and the
# macro clocks are trimmed by the ECO on purpose and checked by the clock report.
proc clock_pin {inst} {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {[$iterm isInputSignal] && $net ne "NULL" && [$net getSigType] eq "CLOCK"} {
      return $iterm
    }
  }
  return NULL
}

proc leaf_of {iterm} {
  foreach other [[$iterm getNet] getITerms] {
    if {[$other isOutputSignal]} {
      return [[$other getInst] getName]
    }
  }
  set ports [[$iterm getNet] getBTerms]
  return [expr {[llength $ports] > 0 ? "port:[[lindex $ports 0] getName]" : "none"}]
}

set arrivals [dict create]
set leaves [dict create]
set unclocked 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isSequential] || [$master getType] eq "BLOCK" || [$inst findITerm GCLK] ne "NULL"} {
    continue
  }
  set iterm [clock_pin $inst]
  if {$iterm eq "NULL"} {
    incr unclocked
    continue
  }
  set name "[$inst getName]/[[$iterm getMTerm] getName]"
  set arrival [get_property [get_pins $name] arrival_max_rise]
  if {$arrival eq "" || $arrival eq "INF" || $arrival eq "-INF"} {
    fail "$name: no clock arrival"
    continue
  }
  dict set arrivals $name $arrival
  dict set leaves $name [leaf_of $iterm]
}
if {[dict size $arrivals] == 0} {
  fail "registers: no register clock pin has an arrival"
}

set output [open $::env(FLOW_LEAF_ARRIVALS) w]
puts $output "corner $corner"
dict for {name arrival} $arrivals {
  puts $output [format "%s %.4f %s" $name $arrival [dict get $leaves $name]]
}
close $output
puts "arrivals: [dict size $arrivals] register clock pins at the $corner corner, $unclocked registers without a clock net"

if {![info exists ::env(FLOW_LEAF_REFERENCE)]} {
  if {$failures > 0} {
    puts "FAIL $failures checks failed"
    exit 1
  }
  exit 0
}

# MOVES AGAINST THE REFERENCE
# The reference is the routed design before the ECO, extracted as the final layout
# is, and each move is taken whole. On release 2.1 that gave a median move of 0.0 ps
# and at most 7.5 ps. The clock-tree database on placement estimates would need a
# common shift taken out (a median of -70 ps there) and still spread 120 ps about it.
set reference [dict create]
set channel [open $::env(FLOW_LEAF_REFERENCE)]
if {[gets $channel line] < 0 || $line ne "corner $corner"} {
  fail "reference: $::env(FLOW_LEAF_REFERENCE) is not at the $corner corner"
}
while {[gets $channel line] >= 0} {
  if {![regexp {^(\S+) (\S+) \S+$} $line unused name arrival] || ![string is double -strict $arrival]} {
    fail "reference: unread line '$line' in $::env(FLOW_LEAF_REFERENCE)"
    continue
  }
  dict set reference $name $arrival
}
close $channel
if {[dict size $reference] == 0} {
  fail "reference: no arrivals in $::env(FLOW_LEAF_REFERENCE)"
}

set moves {}
set missing {}
dict for {name arrival} $arrivals {
  if {![dict exists $reference $name]} {
    lappend missing "$name (not in the reference)"
    continue
  }
  lappend moves [list $name [expr {$arrival - [dict get $reference $name]}]]
}
dict for {name arrival} $reference {
  if {![dict exists $arrivals $name]} {
    lappend missing "$name (no arrival here)"
  }
}
foreach name [lrange $missing 0 [expr {$listed - 1}]] {
  fail "pin $name"
}
if {[llength $missing] > 0} {
  fail "pins: [llength $missing] register clock pins are in one layout only"
}
if {[llength $moves] == 0} {
  puts "FAIL $failures checks failed"
  exit 1
}

set sorted [lsort -real -index 1 $moves]
set count [llength $sorted]
set median [lindex $sorted [expr {$count / 2}] 1]
proc quantile {sorted q} {
  return [lindex $sorted [expr {int(round($q * ([llength $sorted] - 1)))}] 1]
}
puts [format "moves: %d pins, min %+.4f, 1%% %+.4f, median %+.4f, 99%% %+.4f, max %+.4f ns" $count \
  [lindex $sorted 0 1] [quantile $sorted 0.01] $median [quantile $sorted 0.99] [lindex $sorted end 1]]

# Largest moves, by size, with their leaf driver
set by_size [lsort -real -decreasing -command {apply {{a b} {
  expr {abs([lindex $a 1]) < abs([lindex $b 1]) ? -1 : abs([lindex $a 1]) > abs([lindex $b 1]) ? 1 : 0}}}} $moves]
puts ""
puts [format "%-72s %9s %9s  %s" "register clock pin" "before" "move" "leaf driver"]
foreach item [lrange $by_size 0 [expr {$listed - 1}]] {
  lassign $item name move
  puts [format "%-72s %9.4f %+9.4f  %s" $name [dict get $reference $name] $move [dict get $leaves $name]]
}
puts ""

# Moves over the limit, by leaf driver
set over [dict create]
foreach item $by_size {
  lassign $item name move
  if {abs($move) <= $limit} {
    break
  }
  dict lappend over [dict get $leaves $name] $move
}
foreach leaf [lrange [dict keys $over] 0 [expr {$listed - 1}]] {
  set values [dict get $over $leaf]
  fail [format "leaf %s: %d register clock pins moved %+.3f to %+.3f ns, over %.3f ns" $leaf [llength $values] \
    [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values] $limit]
}
if {[dict size $over] > $listed} {
  fail "leaves: [dict size $over] leaves have register clock pins that moved over $limit ns, the first $listed listed"
}

if {$failures > 0} {
  puts "FAIL $failures checks failed"
  exit 1
}
puts [format "CHECK leaves: %d register clock pins within %.3f ns of the reference at the %s corner" $count $limit $corner]
exit 0
