# Gives the clock pin of the first flip-flop on a clock net a slew of 0.5 ns
foreach inst [[ord::get_db_block] getInsts] {
  set pin [$inst findITerm CLK]
  if {[[$inst getMaster] isSequential] && [$inst findITerm GCLK] eq "NULL" && $pin ne "NULL"
      && [$pin getNet] ne "NULL" && [[$pin getNet] getSigType] eq "CLOCK"} {
    set_assigned_transition 0.5 [get_pins "[$inst getName]/CLK"]
    break
  }
}
