set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# TIE MERGE
# The ties were split one per pin at the floorplan. The design repair joins the
# ties of neighbouring cells but none on macro pins, so release 2.0 kept 1,860
# ties that each fed one test or delay pin of a macro. Pins close together now
# share one tie, up to the library's fanout of 8, and the tie moves to the middle
# of its pins. Pins of a placement region join only ties of the same region.
# The joined nets are held (don't-touch), since the design repair splits any tie
# net with more than a few pins or some wire, whatever its limits (it added
# 1,150 ties back to nets of 20 um).
set bin 40.0                  ;# um, the square whose pins may share a tie
set fanout_limit 8
foreach {cell port} {sg13g2_tiehi L_HI sg13g2_tielo L_LO} {
  set bins [dict create]
  set before 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $cell || [$inst isDoNotTouch]} {
      continue
    }
    incr before
    set net [[$inst findITerm $port] getNet]
    if {$net eq "NULL"} {
      continue
    }
    set loads [lmap iterm [$net getITerms] {expr {[$iterm getInst] ne $inst ? $iterm : [continue]}}]
    if {[llength $loads] == 0} {
      continue
    }
    foreach iterm $loads {
      lassign [$iterm getAvgXY] found x y
      set group [[$iterm getInst] getGroup]
      set key [list [expr {$group eq "NULL" ? "" : [$group getName]}] [expr {int($x / $dbu / $bin)}] [expr {int($y / $dbu / $bin)}]]
      dict lappend bins $key [list $iterm $inst]
    }
  }

  set kept [dict create]
  dict for {key members} $bins {
    for {set start 0} {$start < [llength $members]} {incr start $fanout_limit} {
      set chunk [lrange $members $start [expr {$start + $fanout_limit - 1}]]
      set keeper [lindex $chunk 0 1]
      set tie_net [[$keeper findITerm $port] getNet]
      set sum_x 0
      set sum_y 0
      foreach member $chunk {
        set iterm [lindex $member 0]
        if {[$iterm getNet] ne $tie_net} {
          $iterm disconnect
          $iterm connect $tie_net
        }
        lassign [$iterm getAvgXY] found x y
        incr sum_x $x
        incr sum_y $y
      }
      $keeper setLocation [expr {$sum_x / [llength $chunk]}] [expr {$sum_y / [llength $chunk]}]
      $tie_net setDoNotTouch 1
      dict set kept $keeper 1
    }
  }

  # Ties left with no load
  set removed 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $cell || [dict exists $kept $inst]} {
      continue
    }
    set net [[$inst findITerm $port] getNet]
    if {$net ne "NULL" && [llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0} {
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $net
      incr removed
    }
  }
  utl::info FLW 965 "$cell: $removed of $before ties removed, their pins joined to a neighbour's tie within $bin um."
}
