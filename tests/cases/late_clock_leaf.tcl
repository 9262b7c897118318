# Sizes the leaf buffer of the first engine register by name down to the
# smallest buffer, so that its registers' clock arrives late.
set leaf ""
foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [[ord::get_db_block] getInsts]] {
  if {![string match u_engine.* [$inst getName]] || ![[$inst getMaster] isSequential]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {![$iterm isInputSignal] || $net eq "NULL" || [$net getSigType] ne "CLOCK"} {
      continue
    }
    foreach other [$net getITerms] {
      if {[$other isOutputSignal] && [string match clkbuf_leaf_* [[$other getInst] getName]]} {
        set leaf [$other getInst]
      }
    }
  }
  if {$leaf ne ""} {
    break
  }
}
puts "EDIT leaf [$leaf getName] [[$leaf getMaster] getName] -> sg13g2_dlygate4sd1_1"
$leaf swapMaster [[ord::get_db] findMaster sg13g2_dlygate4sd1_1]
