source [file join [file dirname [info script]] handoff_design.tcl]

write_sdc $::env(HANDOFF_MODE_SDC)
