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
if {$::env(GPL_TIMING_DRIVEN)} {
  lappend options -timing_driven -keep_resize_below_overflow $::env(GPL_KEEP_OVERFLOW)
}
global_placement {*}$options

source $::env(FLOW_DIR)/scan_stitch.tcl
source $::env(FLOW_DIR)/tie_merge.tcl
