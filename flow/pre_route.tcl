source $::env(FLOW_DIR)/corner_rc.tcl

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set die [$block getDieArea]
set core [$block getCoreArea]

# MARGIN BESIDE THE MACROS
# The macros are flush with the core's west and east edges, and the strip of die
# outside them holds only a few tracks. Routes from the bank channels would crowd
# into it to get round a macro, so it is closed beside the macros on every signal
# layer, and the bank buses leave their channels through the spine as planned.
set closed 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ne "BLOCK"} {
    continue
  }
  set box [$inst getBBox]
  set strips {}
  if {[$box xMin] <= [$core xMin]} {
    lappend strips [list [$die xMin] [$box xMin]]
  }
  if {[$box xMax] >= [$core xMax]} {
    lappend strips [list [$box xMax] [$die xMax]]
  }
  foreach strip $strips {
    lassign $strip x0 x1
    foreach layer {Metal2 Metal3 Metal4 Metal5} {
      odb::dbObstruction_create $block [$tech findLayer $layer] $x0 [$box yMin] $x1 [$box yMax]
    }
    incr closed
  }
}
utl::info FLW 961 "Closed the die margin beside $closed macros."
