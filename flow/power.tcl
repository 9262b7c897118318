set platform $::env(FLOW_PLATFORM)

# LAYOUT
foreach lef {sg13g2_tech.lef sg13g2_stdcell.lef RM_IHPSG13_1P_512x64_c2_bm_bist.lef RM_IHPSG13_1P_64x64_c2_bm_bist.lef} {
  read_lef $platform/lef/$lef
}
read_liberty $platform/lib/sg13g2_stdcell_typ_1p20V_25C.lib
foreach lib [glob $platform/lib/RM_IHPSG13_1P_*_typ_1p20V_25C.lib] {
  read_liberty $lib
}
read_def $::env(FLOW_DEF)

# TYPICAL CORNER
read_sdc $::env(POWER_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(POWER_SPEF)

# ACTIVITY
# Pins of the ungated clock trees keep the clock's own activity whatever the SAIF
# says, which is the same figure. Behind a clock gate the SAIF's figures apply.
read_saif -scope $::env(POWER_SCOPE) $::env(POWER_ACTIVITY)
report_activity_annotation

# POWER BY INSTANCE
set scene [sta::cmd_scene]
set output [open $::env(POWER_INSTANCES) w]
puts $output "instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w"
foreach instance [get_cells *] {
  lassign [sta::instance_power $instance $scene] internal switching leakage total
  puts $output [join [list [get_full_name $instance] [get_property $instance ref_name] $internal $switching $leakage $total] "\t"]
}
close $output

# ACTIVITY BY PIN
# Density in transitions a second, duty and where the figure came from
set output [open $::env(POWER_PINS) w]
puts $output "pin\tdirection\tdensity\tduty\torigin"
foreach pin [get_pins -of_objects [get_cells *]] {
  puts $output [join [list [get_full_name $pin] [get_property $pin direction] {*}[get_property $pin activity]] "\t"]
}
close $output

report_power -digits 5
