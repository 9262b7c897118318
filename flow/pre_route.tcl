source $::env(FLOW_DIR)/corner_rc.tcl

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set die [$block getDieArea]
set core [$block getCoreArea]

# MARGIN BESIDE THE MACROS
# The macros are flush with the core's west and east edges, and the strip of die
# outside them holds only a few tracks. Routes from the bank channels would crowd
# into it to get round a macro, so it is closed beside the macros on every signal
# layer, and the bank buses leave their channels through the spine as planned.
set closed 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ne "BLOCK"} {
    continue
  }
  set box [$inst getBBox]
  set strips {}
  if {[$box xMin] <= [$core xMin]} {
    lappend strips [list [$die xMin] [$box xMin]]
  }
  if {[$box xMax] >= [$core xMax]} {
    lappend strips [list [$box xMax] [$die xMax]]
  }
  foreach strip $strips {
    lassign $strip x0 x1
    foreach layer {Metal2 Metal3 Metal4 Metal5} {
      odb::dbObstruction_create $block [$tech findLayer $layer] $x0 [$box yMin] $x1 [$box yMax]
    }
    incr closed
  }
}
utl::info FLW 961 "Closed the die margin beside $closed macros."

# DESIGN REPAIR ON GLOBAL ROUTES
# On the global routes of release 1.0 the design repair buffered 1,792 nets
# (1,802 buffers) while the estimates showed no slew, capacitance or fanout miss,
# and with the slew bars it buffered 2,044 nets for 22 misses (run 22), 8 of them
# left after the drivers were sized (run 23). Trials on the stage database of
# release 1.0: the nets carry 7 or 8 loads and meet every bar with room to
# spare; neither the fanout setting, nor the slew and capacitance margins, nor
# the timing parts of the router's settings change the count, while estimates
# that ignore the extraction rules raise it from 1,090 to 1,531
# (runs/cell_growth.rst). The repair buffers by its own reading of the wires,
# not by a limit. Here the nets that miss get stronger drivers instead
# (flow/slew_repair.tcl). What is left, mostly clock nets that the estimates
# read slower than extraction does, goes to the ECO, which repairs on the
# extracted wires of the routed design.
# The tree's nets are held here to 85 % of the clock bar, as the tree builder aims by its
# placed estimates, so that their drivers are sized before the routed design that the
# ECO's clock leaf check starts from. In run 70 five tree nets came out of routing over
# the bar, and the ECO's stronger drivers moved 23 leaves by up to 0.156 ns.
source $::env(FLOW_DIR)/slew_repair.tcl
proc repair_design_helper {} {
  set clock_bar {}
  set sdc [open $::env(FLOW_SDC)]
  foreach line [split [read $sdc] "\n"] {
    regexp {^set_max_transition ([0-9.]+) -clock_path} $line -> clock_bar
  }
  close $sdc
  if {$clock_bar eq {}} {
    utl::error FLW 966 "No clock slew bar in $::env(FLOW_SDC)."
  }
  set_max_transition [expr {0.85 * $clock_bar}] -clock_path [all_clocks]
  set misses [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count] \
                    + [sta::max_fanout_violation_count]}]
  utl::info FLW 962 "Design repair: $misses slew, capacitance or fanout misses on the global routes."
  if {$misses == 0} {
    set_max_transition $clock_bar -clock_path [all_clocks]
    return
  }
  repair_slew_at_drivers 3 {estimate_parasitics -global_routing}
  # Data nets that still miss behind a buffer of the largest size are split here. Tree
  # nets are not: the global routes read the tree 0.32 ns later than its extraction,
  # with 0.05 ns of scatter between branches (run 74), and a split puts a stage ahead
  # of some of a trunk net's leaves. In run 74 eight tree nets were split here, and the
  # 1,097 clk_core registers behind them were among the latest. Tree nets still over the
  # bar are mended on the extracted wires, before the tree is balanced
  # (flow/clock_balance.tcl).
  if {[split_slow_nets {^sg13g2_buf_} SIGNAL] > 0} {
    estimate_parasitics -global_routing
    repair_slew_at_drivers 1 {estimate_parasitics -global_routing}
  }
  set_max_transition $clock_bar -clock_path [all_clocks]
  set misses [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count] \
                    + [sta::max_fanout_violation_count]}]
  utl::info FLW 962 "Design repair: $misses misses left to the ECO on the routed design."
}

# SETUP ALONE ON THE GLOBAL ROUTES
# Hold is repaired once the tree is final, on the extracted wires of the balanced
# design (flow/eco.tcl). The global routes read the register clock pins with 0.05 ns
# of scatter between branches, as much as the hold margin, and the balance then moves
# whole branches by up to 0.2 ns. In run 80 the hold repair here added 727 buffers,
# and the ECO's hold repair 692 more.
proc repair_timing_helper {args} {
  set tns [expr {[info exists ::env(TNS_END_PERCENT)] ? $::env(TNS_END_PERCENT) : 100}]
  repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN) -repair_tns $tns {*}$args -verbose
}

# POWER ON THE GLOBAL ROUTES
# Once setup is repaired, cells on paths with slack to spare are made smaller, for
# the power target (60.0 mW at the typical corner). With the setup margin given, the
# repair found no slack to spare and changed nothing (run 84); without it, it sized
# 4,105 cells, 2,951 of them down, left 0.142 ns of setup on the global routes, and
# took the power from 61.14 to 60.95 mW (run 85). The ECO holds setup on extracted
# wires, where it makes cells smaller once more (flow/eco.tcl).
proc recover_power_helper {} {
  repair_timing -recover_power 100 -verbose
}
