set platform $::env(FLOW_PLATFORM)
set corner $::env(FLOW_CORNER)

# DESIGN AT ONE CORNER
set corner_files [dict create \
  slow {sg13g2_stdcell_slow_1p08V_125C.lib *_slow_1p08V_125C.lib} \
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

# NETS OF THE CHANGE
# Every net that a used spare drives, with its worst pin slew and the worst setup
# and hold slack of the paths through it
set failed 0
set slew_bar [expr {[info exists ::env(FLOW_SLEW_BAR)] ? $::env(FLOW_SLEW_BAR) : 0.85}]
set nets [get_nets -quiet {u_config.restart* u_config.pulse_gate_enable u_config.pulses_left_next*}]
if {[llength $nets] != 16} {
  puts "FAIL nets: [llength $nets] nets of the change found, 16 expected"
  set failed 1
}
foreach net [lsort -command {apply {{a b} {string compare [get_full_name $a] [get_full_name $b]}}} $nets] {
  set worst_slew 0.0
  foreach pin [get_pins -of_objects $net] {
    set worst_slew [expr {max($worst_slew, [get_property $pin slew_max])}]
  }
  set setup [get_property [lindex [find_timing_paths -through $net -path_delay max] 0] slack]
  set hold [get_property [lindex [find_timing_paths -through $net -path_delay min] 0] slack]
  puts [format "NET %-34s %s pins %2d slew %.3f ns setup %.3f ns hold %.3f ns" [get_full_name $net] $corner \
    [llength [get_pins -of_objects $net]] $worst_slew $setup $hold]
  if {$worst_slew > $slew_bar || $setup < 0 || $hold < 0} {
    puts "FAIL net [get_full_name $net]: slew or slack out of bounds"
    set failed 1
  }
}
exit $failed
