# Hangs the clock buffer of the first macro on the leaf net of one of its read
# registers, so that the macro clock arrives after the registers.
set macro [lindex [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} \
  [lmap inst [[ord::get_db_block] getInsts] {expr {[[$inst getMaster] getType] eq "BLOCK" ? $inst : [continue]}}]] 0]
set register [lindex [read_registers $macro 3] 0]
set buffer [[driver_of [[clock_pin $macro] getNet]] getInst]
foreach iterm [$buffer getITerms] {
  if {[$iterm isInputSignal]} {
    $iterm disconnect
    $iterm connect [[clock_pin $register] getNet]
  }
}
