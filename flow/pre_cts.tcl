source $::env(FLOW_DIR)/corner_rc.tcl

set block [ord::get_db_block]

# CHANNEL REGIONS
# The regions have held each bank's cells in its channel through placement. The
# legalizer keeps every other cell out of a region, so with them in place the
# tree builder and the repairs put the buffers that serve the channel registers
# and macro pins on the far side of the macros. They are removed here; the
# cells that they held stay where they were placed.
set removed {}
foreach region [$block getRegions] {
  lappend removed [$region getName]
  odb::dbRegion_destroy $region
}
utl::info FLW 991 "Removed the placement regions: [join $removed {, }]."
