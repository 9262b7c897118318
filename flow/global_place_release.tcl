# ENGINE REGIONS
# They have given the engine its arrangement. Global placement then goes on from
# those places without them, so that the rest of the design and the routes get
# room around the engine.
set released 0
foreach region [[ord::get_db_block] getRegions] {
  if {[string match engine_* [$region getName]]} {
    odb::dbRegion_destroy $region
    incr released
  }
}
utl::info FLW 992 "Released $released engine regions."

set options [list -incremental -density $::env(PLACE_DENSITY) -pad_left $::env(CELL_PAD_IN_SITES_GLOBAL_PLACEMENT) \
  -pad_right $::env(CELL_PAD_IN_SITES_GLOBAL_PLACEMENT)]
if {$::env(GPL_ROUTABILITY_DRIVEN)} {
  lappend options -routability_driven
}
# At the placer's default cap the timing weights made the weighted nets carry about
# twice the plain wire. A cap of 2 shortened both release 2.2's netlist and netlist I
# and cut the setup repair after placement by 15 % on netlist I
# (runs/placement_draws.rst).
if {$::env(GPL_TIMING_DRIVEN)} {
  lappend options -timing_driven -keep_resize_below_overflow $::env(GPL_KEEP_OVERFLOW) \
    -timing_driven_net_weight_max 2
}
global_placement {*}$options

source $::env(FLOW_DIR)/scan_stitch.tcl
source $::env(FLOW_DIR)/tie_merge.tcl

# PLAIN WIRE
# Half the perimeter of each signal net's pin box, summed, for the choice among
# the placement draws (flow/flow.mk)
set total 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
    continue
  }
  set xs {}
  set ys {}
  foreach iterm [$net getITerms] {
    lassign [$iterm getAvgXY] found x y
    if {$found} {
      lappend xs $x
      lappend ys $y
    }
  }
  foreach bterm [$net getBTerms] {
    lassign [$bterm getFirstPinLocation] found x y
    if {$found} {
      lappend xs $x
      lappend ys $y
    }
  }
  if {[llength $xs] > 1} {
    set total [expr {$total + [tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] \
                     + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  }
}
set wire [expr {double($total) / [[ord::get_db_block] getDbUnitsPerMicron]}]
set channel [open $::env(RESULTS_DIR)/3_3_place_gp.wire w]
puts $channel [format "%.1f" $wire]
close $channel
utl::info FLW 993 [format "Plain wire after global placement: %.1f um." $wire]
