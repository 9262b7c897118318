set platform $::env(FLOW_PLATFORM)
set corner $::env(FLOW_CORNER)
set mode $::env(FLOW_MODE)

# DESIGN AT ONE CORNER
set corner_files [dict create \
  slow {sg13g2_stdcell_slow_1p08V_125C.lib *_slow_1p08V_125C.lib} \
  typ {sg13g2_stdcell_typ_1p20V_25C.lib *_typ_1p20V_25C.lib} \
  fast {sg13g2_stdcell_fast_1p32V_m40C.lib *_fast_1p32V_m55C.lib}]
lassign [dict get $corner_files $corner] cells macros
read_liberty $platform/lib/$cells
foreach lib [glob $platform/lib/RM_IHPSG13_$macros] {
  read_liberty $lib
}
read_db $::env(FLOW_DB)
read_spef $::env(FLOW_SPEF)
set ::clock_tree_built 1
read_sdc $::env(FLOW_CHECK_SDC)
set_propagated_clock [all_clocks]

# SLACK
set class_limit [expr {[info exists ::env(FLOW_CLASS_SLACK)] ? $::env(FLOW_CLASS_SLACK) : 0.0}]
set setup_ends [sta::find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 -slack_max $class_limit]
set tns 0.0
foreach path $setup_ends {
  set tns [expr {$tns + min(0.0, [$path slack])}]
}
set hold_ends [sta::find_timing_paths -path_delay min -group_path_count 100000 -endpoint_path_count 1 -slack_max 0]
puts [format "TIMING %s %s setup %.3f ns, TNS %.1f ns at %d ends; hold %.3f ns at %d ends" $mode $corner \
  [sta::worst_slack -max] [expr {$tns * 1e9}] [llength $setup_ends] [sta::worst_slack -min] [llength $hold_ends]]

# MISSES BY CLASS
# Start and end registers are named by their unit, two levels deep
proc unit_of {pin} {
  set name [string map {\\ {}} [get_full_name $pin]]
  set parts [split [lindex [split $name /] 0] .]
  if {[llength $parts] == 1} {
    return [regsub -all {\[\d+\]} [lindex $parts 0] {}]
  }
  return [regsub -all {\$.*} [join [lrange $parts 0 [expr {min(1, [llength $parts] - 2)}]] .] {}]
}
set classes [dict create]
foreach path $setup_ends {
  set key "[unit_of [$path startpoint]] -> [unit_of [$path pin]]"
  dict lappend classes $key [$path slack]
}
foreach key [lsort [dict keys $classes]] {
  set slacks [dict get $classes $key]
  puts [format "CLASS %-60s %5d ends, worst %.3f ns" $key [llength $slacks] [expr {[tcl::mathfunc::min {*}$slacks] * 1e9}]]
}

report_checks -path_delay max -group_path_count 3 -path_group clk_core -fields {slew cap fanout} -digits 3
report_checks -path_delay min -group_path_count 2 -fields {slew cap fanout} -digits 3
