source $::env(FLOW_DIR)/corner_rc.tcl
source $::env(FLOW_DIR)/clock_branches.tcl
