read_db $::env(HANDOFF_DB)
set block [ord::get_db_block]

# ABSTRACT
# Metal1 to TopMetal1 belong to the block, so each is blocked over the whole die;
# the pins are cut out of the blockage afterwards.
write_abstract_lef -bloat_occupied_layers $::env(HANDOFF_LEF)

# NETLIST
# Fill, tap and decap cells have no signal pin and stay out of the netlist.
set physical {}
foreach master [lsort -unique [lmap inst [$block getInsts] {$inst getMaster}]] {
  set signals 0
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ni {POWER GROUND}} {
      incr signals
    }
  }
  if {$signals == 0} {
    lappend physical [$master getName]
  }
}
puts "netlist: [llength $physical] physical masters left out: [lsort $physical]"
write_verilog -remove_cells $physical $::env(HANDOFF_NETLIST)
