# CHANNEL REGIONS
# The regions have held each bank's cells in its channel through global
# placement and the design repair. They are removed before legalization, since
# the legalizer keeps every other cell out of a region: in run 28 it moved the
# repair's buffers and a read mux gate of bank 3 (not a member) out of the
# channel and past the macro, 340 um from their read register.
set removed {}
foreach region [[ord::get_db_block] getRegions] {
  lappend removed [$region getName]
  odb::dbRegion_destroy $region
}
utl::info FLW 991 "Removed the placement regions: [join $removed {, }]."

# SETUP REPAIR AFTER PLACEMENT
# Ideal clocks with the uncertainty of the constraints. Hold waits for the tree.
estimate_parasitics -placement
utl::info FLW 946 [format "Placed design before setup repair: WNS %.3f ns, TNS %.3f ns" [sta::worst_slack -max] [sta::total_negative_slack -max]]
repair_timing -setup -setup_margin 0
utl::info FLW 947 [format "Placed design after setup repair: WNS %.3f ns, TNS %.3f ns" [sta::worst_slack -max] [sta::total_negative_slack -max]]
