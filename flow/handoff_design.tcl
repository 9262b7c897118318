# LIBRARIES OF THE CORNER
set corner_files [dict create \
  slow {sg13g2_stdcell_slow_1p08V_125C.lib RM_IHPSG13_*_slow_1p08V_125C.lib} \
  typ  {sg13g2_stdcell_typ_1p20V_25C.lib RM_IHPSG13_*_typ_1p20V_25C.lib} \
  fast {sg13g2_stdcell_fast_1p32V_m40C.lib RM_IHPSG13_*_fast_1p32V_m55C.lib}]
set corner $::env(HANDOFF_CORNER)
if {![dict exists $corner_files $corner]} {
  error "no corner $corner"
}
lassign [dict get $corner_files $corner] cells macros
read_liberty $::env(HANDOFF_PLATFORM)/lib/$cells
foreach lib [lsort [glob $::env(HANDOFF_PLATFORM)/lib/$macros]] {
  read_liberty $lib
}

# ROUTED BLOCK
read_db $::env(HANDOFF_DB)
read_spef $::env(HANDOFF_SPEF)

# CONSTRAINTS
# Port budgets count from the mean clock arrival of the built tree
set ::clock_tree_built 1
read_sdc $::env(HANDOFF_SDC)
set_propagated_clock [all_clocks]
