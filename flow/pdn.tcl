# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# Metal1 rails run parallel to the Metal5 straps, so both join the TopMetal1
# straps, whose shapes are also the block's supply pins. Each Metal5 strap lies
# between two rails, a whole number of 3.78 um rows apart; a strap over a rail
# would block that rail's via stack to TopMetal1.
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1 -starts_with POWER
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer Metal5 -width 1.2 -spacing 2.58 -pitch 102.06 -offset 50.43
add_pdn_stripe -grid core -layer TopMetal1 -width 2.2 -spacing 3.0 -pitch 75.6 -offset 13.6
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {Metal5 TopMetal1}

# MACRO GRIDS
# The macros' supplies are upright Metal4 pins: VDD! only over the periphery
# (the 39 um at the pin edge), VDDARRAY! over the array, VSS! over both. The
# straps repeat so that a VDD strap crosses each region in either orientation,
# and leave the rest of Metal5 over the macros to the bank buses.
define_pdn_grid -name state_macros -macro -cells RM_IHPSG13_1P_512x64_c2_bm_bist \
  -voltage_domains CORE -halo 2.0 -starts_with POWER
add_pdn_stripe -grid state_macros -layer Metal5 -width 2.0 -spacing 2.0 -pitch 56.0 -offset 11.0
add_pdn_connect -grid state_macros -layers {Metal4 Metal5}
add_pdn_connect -grid state_macros -layers {Metal5 TopMetal1}

define_pdn_grid -name steering_macro -macro -cells RM_IHPSG13_1P_64x64_c2_bm_bist \
  -voltage_domains CORE -halo 2.0 -starts_with POWER
add_pdn_stripe -grid steering_macro -layer Metal5 -width 2.0 -spacing 2.0 -pitch 38.0 -offset 11.0
add_pdn_connect -grid steering_macro -layers {Metal4 Metal5}
add_pdn_connect -grid steering_macro -layers {Metal5 TopMetal1}
