# Buffers that the repairs at global route put beside the macros are moved into
# the channels, and their nets are routed again.
global_route -start_incremental
source $::env(FLOW_DIR)/channel_cells.tcl
detailed_placement
global_route -end_incremental
