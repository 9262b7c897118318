set platform $::env(FLOW_PLATFORM)
set corner $::env(FLOW_CORNER)
set mode $::env(FLOW_MODE)
set check $::env(FLOW_PATH_CHECK)
set listed 5                  ;# largest increments in the excerpt

# DESIGN AT ONE CORNER
set corner_files [dict create \
  slow {sg13g2_stdcell_slow_1p08V_125C.lib *_slow_1p08V_125C.lib} \
  typ {sg13g2_stdcell_typ_1p20V_25C.lib *_typ_1p20V_25C.lib} \
  fast {sg13g2_stdcell_fast_1p32V_m40C.lib *_fast_1p32V_m55C.lib}]
set delay_types {setup max hold min}
if {![dict exists $corner_files $corner] || ![dict exists $delay_types $check]} {
  puts "FAIL paths: no corner $corner or no check $check"
  exit 1
}
lassign [dict get $corner_files $corner] cells macros
read_liberty $platform/lib/$cells
foreach lib [glob $platform/lib/RM_IHPSG13_$macros] {
  read_liberty $lib
}
read_db $::env(FLOW_DB)
if {![file exists $::env(FLOW_SPEF)]} {
  puts "FAIL paths: no SPEF at $::env(FLOW_SPEF)"
  exit 1
}
read_spef $::env(FLOW_SPEF)
set ::clock_tree_built 1
read_sdc $::env(FLOW_CHECK_SDC)
set_propagated_clock [all_clocks]

# WORST PATH OF EACH GROUP
set delay [dict get $delay_types $check]
set ends [sta::find_timing_paths -path_delay $delay -group_path_count 1 -endpoint_path_count 1 -sort_by_slack]
if {[llength $ends] == 0} {
  puts "FAIL paths: no $check path in $mode at the $corner corner"
  exit 1
}
set worst [lindex $ends 0]
set design_worst [sta::worst_slack -$delay]
if {abs([$worst slack] * 1e9 - $design_worst) > 1e-4} {
  puts [format "FAIL paths: the worst path found has %.4f ns of slack, the design %.4f ns" \
    [expr {[$worst slack] * 1e9}] $design_worst]
  exit 1
}

proc ns {seconds} {
  return [format %.3f [expr {$seconds * 1e9}]]
}

proc pin_cell {pin} {
  set inst [get_cells -quiet -of_objects $pin]
  return [expr {$inst eq "" ? "" : [get_full_name $inst]}]
}

# LAUNCH AND CAPTURE
# The path end holds no launch clock arrival, so the path is reported again as
# JSON and the last pin of its source clock path is read from that. For an input
# port this is the register that its input delay counts from, and for a bound
# that ignores clock latency the arrival is zero.
set points [$worst points]
set start [[lindex $points 0] pin]
set start_cell [pin_cell $start]
set from [expr {$start_cell eq "" ? [get_ports [get_full_name $start]] : [get_cells $start_cell]}]
set json_file [file rootname $::env(FLOW_PATHS_OUT)].json
report_checks -path_delay $delay -from $from -to [$worst pin] -group_path_count 1 -format json > $json_file
set channel [open $json_file]
set json [read $channel]
close $channel
if {![regexp {"slack": ([-+0-9.eE]+)} $json unused json_slack] || abs($json_slack - [$worst slack]) > 1e-12 + 1e-3 * abs([$worst slack])} {
  puts "FAIL paths: no worst path with its slack in $json_file"
  exit 1
}
if {[regexp {"source_clock_path": \[(.*?)\n  \],} $json unused clock_path]} {
  set launch_pin [lindex [regexp -all -inline {"pin": "([^"]*)"} $clock_path] end]
  set launch [lindex [regexp -all -inline {"arrival": ([-+0-9.eE]+)} $clock_path] end]
} elseif {[regexp {"type": "path_delay"} $json] && $start_cell eq ""} {
  # A bound from an input port with no clock behind it launches at the port, at zero
  set launch_pin [get_full_name $start]
  set launch 0.0
} else {
  puts "FAIL paths: no source clock path for the worst path in $json_file"
  exit 1
}
if {$launch_pin eq "" || $launch eq ""} {
  puts "FAIL paths: no launch clock pin in $json_file"
  exit 1
}

set capture_clock [$worst target_clk]
set edge [$worst target_clk_time]
set capture [expr {$edge + [$worst target_clk_delay]}]
set crpr [$worst check_crpr]
set library [$worst margin]
set required [$worst data_required_time]
if {$check eq "setup"} {
  set uncertainty [expr {$capture + $crpr - $library - $required}]
} else {
  set uncertainty [expr {$required - $capture - $crpr - $library}]
}

# INCREMENTS ALONG THE DATA PATH
# A step between two pins of one cell is the cell's delay, any other the wire's.
set steps {}
set cell_delay 0.0
set wire_delay 0.0
set cell_count 0
set previous ""
set previous_arrival $launch
foreach point $points {
  set pin [$point pin]
  set arrival [$point arrival]
  set cell [pin_cell $pin]
  if {$previous ne "" || $cell ne ""} {
    set increment [expr {$arrival - $previous_arrival}]
    if {$previous eq "" || ($cell ne "" && $cell eq [pin_cell $previous])} {
      set input [lindex [split [expr {$previous eq "" ? $launch_pin : [get_full_name $previous]}] /] end]
      set what "cell $cell ([get_property [get_cells $cell] ref_name]) $input -> [lindex [split [get_full_name $pin] /] end]"
      set cell_delay [expr {$cell_delay + $increment}]
      incr cell_count
    } else {
      set what "wire [get_full_name [get_nets -of_objects $pin]] to [get_full_name $pin]"
      set wire_delay [expr {$wire_delay + $increment}]
    }
    lappend steps [list $increment $what]
  }
  set previous $pin
  set previous_arrival $arrival
}

# EXCERPT
set lines {}
lappend lines "$mode, $check at the $corner corner, group [$worst path_group_name]"
lappend lines [format "%-24s %s" startpoint [get_full_name $start]]
lappend lines [format "%-24s %s" endpoint [get_full_name [$worst pin]]]
set source_clock [$worst source_clk]
lappend lines [format "%-24s %8s ns at %s (%s)" "launch clock arrival" [ns $launch] $launch_pin \
  [expr {$source_clock eq "NULL" ? "no clock" : [get_name $source_clock]}]]
if {$start_cell eq ""} {
  lappend lines [format "%-24s %8s ns at the port, input delay included" "data start" [ns [[lindex $points 0] arrival]]]
}
if {[$worst is_path_delay]} {
  lappend lines [format "%-24s %8s ns to %s" "path delay bound" [ns $edge] [get_full_name [$worst pin]]]
} elseif {$capture_clock ne "NULL"} {
  lappend lines [format "%-24s %8s ns at %s (%s edge at %s ns)" "capture clock arrival" [ns $capture] \
    [get_full_name [[$worst target_clk_path] pin]] [get_name $capture_clock] [ns $edge]]
}
lappend lines [format "%-24s %8s ns" "data arrival" [ns [$worst data_arrival_time]]]
if {$capture_clock ne "NULL" && ![$worst is_path_delay]} {
  lappend lines [format "%-24s %8s ns (CRPR %s, library %s %s, uncertainty %s)" required [ns $required] \
    [ns $crpr] $check [ns $library] [ns $uncertainty]]
} else {
  lappend lines [format "%-24s %8s ns (library %s %s)" required [ns $required] $check [ns $library]]
}
lappend lines [format "%-24s %+8.3f ns" slack [expr {[$worst slack] * 1e9}]]
lappend lines [format "%-24s %d %s %s ns, wires %s ns" "data path" $cell_count [expr {$cell_count == 1 ? "cell" : "cells"}] \
  [ns $cell_delay] [ns $wire_delay]]
lappend lines "largest increments (ns)"
foreach step [lrange [lsort -real -decreasing -index 0 $steps] 0 [expr {$listed - 1}]] {
  lappend lines [format "  %6s  %s" [ns [lindex $step 0]] [lindex $step 1]]
}
set others [lmap end [lrange $ends 1 end] {format "%s %+.3f" [$end path_group_name] [expr {[$end slack] * 1e9}]}]
if {[llength $others] > 0} {
  lappend lines "other groups: [join $others {, }] ns"
}

set output [open $::env(FLOW_PATHS_OUT) w]
puts $output [join $lines \n]
close $output
puts [join $lines \n]

report_checks -path_delay $delay -from $from -to [$worst pin] -group_path_count 1 -format full_clock -digits 3
exit 0
