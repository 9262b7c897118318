source $::env(FLOW_DIR)/corner_rc.tcl
