source [file join [file dirname [info script]] handoff_design.tcl]

write_timing_model -library_name $::env(HANDOFF_LIBRARY) -cell_name capon_bf $::env(HANDOFF_MODEL)
