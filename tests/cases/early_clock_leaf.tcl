# Hangs the clock pin of one register on the clk_core port's own net, so that
# its clock arrives ahead of the tree by about the whole insertion delay.
set block [ord::get_db_block]
set root [[$block findBTerm clk_core] getNet]
foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [$block getInsts]] {
  if {[string match u_output.* [$inst getName]] && [[$inst getMaster] isSequential] && [clock_pin $inst] ne "NULL"} {
    set pin [clock_pin $inst]
    $pin disconnect
    $pin connect $root
    break
  }
}
