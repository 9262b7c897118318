# Port budgets count from the mean clock arrival, which exists only once the tree
# is built, so the constraints are read again before the timing repair.
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# CLOCK NETS OVER THE FANOUT LIMIT
# The tree builder can leave clock gates on the clock port itself beside the
# root buffer, over the library's fanout of 8. The gates then move behind a
# buffer of their own.
set block [ord::get_db_block]
foreach net [$block getNets] {
  set loads [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
  if {[$net getSigType] ne "CLOCK" || [llength $loads] <= 8} {
    continue
  }
  set gates [lmap iterm $loads {expr {[[$iterm getInst] findITerm GCLK] ne "NULL" ? $iterm : [continue]}}]
  set moved [lrange [expr {[llength $gates] > 1 ? $gates : $loads}] 0 7]
  set pins [lmap iterm $moved {format "%s/%s" [[$iterm getInst] getName] [[$iterm getMTerm] getName]}]
  set name "[regsub -all {[^A-Za-z0-9]+} [$net getName] _]_split"
  insert_buffer -buffer_cell sg13g2_buf_8 -load_pins $pins -buffer_name $name -net_name $name
  [[lindex $moved 0] getNet] setSigType CLOCK
  utl::info FLW 955 "[llength $moved] clock pins of [$net getName] moved behind a buffer of their own."
}

# CLOCK GATE ROOTS
# The tree builder places the root buffer of a gated tree among the gate's
# loads. A gate of drive 1 into a buf_16 95 um away reached 0.22 ns at the slow
# corner, over the clock bar, and 0.15 ns at 40 um, so a root farther off than
# that is placed beside its gate and left to the legalizer.
set gate_reach 40.0           ;# um
set dbu [$block getDbUnitsPerMicron]
set moved 0
foreach inst [$block getInsts] {
  set output [$inst findITerm GCLK]
  if {$output eq "NULL" || [$output getNet] eq "NULL"} {
    continue
  }
  set loads [lmap iterm [[$output getNet] getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
  if {[llength $loads] != 1} {
    continue
  }
  set root [[lindex $loads 0] getInst]
  if {![string match sg13g2_buf_* [[$root getMaster] getName]] || [$root isFixed]} {
    continue
  }
  lassign [$output getAvgXY] found gate_x gate_y
  lassign [[lindex $loads 0] getAvgXY] found root_x root_y
  if {abs($root_x - $gate_x) + abs($root_y - $gate_y) <= $gate_reach * $dbu} {
    continue
  }
  lassign [$inst getLocation] x y
  $root setLocation [expr {$x + [[$inst getMaster] getWidth]}] $y
  incr moved
}
estimate_parasitics -placement
utl::info FLW 958 "$moved clock gate roots placed beside their gates."

# SPARE FLOPS
# The tree builder had to connect their clock pins, so they are held only now,
# with the tree built, like the spare gates and ties since the floorplan.
set held 0
foreach inst [$block getInsts] {
  if {[string match spare_g*_flop_* [$inst getName]]} {
    $inst setDoNotTouch 1
    incr held
  }
}
utl::info FLW 957 "$held spare flops held."

source $::env(FLOW_DIR)/bank_channels.tcl
source $::env(FLOW_DIR)/control_mouths.tcl
source $::env(FLOW_DIR)/macro_clocks.tcl

# Setup alone: hold is repaired in the ECO, once the tree is balanced. Repaired here on
# the builder's tree, hold took 523 buffers that the balance made partly needless
# (runs/tree_choice.rst).
repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN)
source $::env(FLOW_DIR)/channel_cells.tcl
detailed_placement
check_placement

# CLOCK NETWORK POWER
# The flow builds the tree at several buffer distances and keeps the one whose
# clock network draws least (flow/flow.mk): the power of the tree's cells and
# nets, clock gates included, on placed estimates at the slow corner. The
# registers' own clock pins draw the same in every tree and are left out.
estimate_parasitics -placement
set clock_power [lindex [sta::design_power [sta::find_corner slow]] 15]
set channel [open $::env(RESULTS_DIR)/4_1_cts.clock_power w]
puts $channel [format "%.6e" $clock_power]
close $channel
utl::info FLW 967 [format "Clock network power on placed estimates at the slow corner: %.3f mW." [expr {$clock_power * 1e3}]]
