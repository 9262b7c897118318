set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# REPAIR CELLS AT THE MACRO PINS
# Repairs place a new buffer by the middle of the macro pin that it serves, and
# the legalizer then often puts it on the far side of the macro, where its net
# has to go round through the spine. Every buffer on a chain into or out of a
# macro pin is therefore moved to the macro's pin edge, just outside its keep-out,
# and legalized there.
set keepout 5.0               ;# um, as along the pin edges in the floorplan

proc is_chain_cell {inst} {
  return [regexp {^sg13g2_(buf|inv|dlygate)\w*$} [[$inst getMaster] getName]]
}

proc chain_cells {iterm depth} {
  set found {}
  set net [$iterm getNet]
  if {$depth == 0 || $net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
    return $found
  }
  foreach other [$net getITerms] {
    set inst [$other getInst]
    if {$inst eq [$iterm getInst] || ![is_chain_cell $inst]} {
      continue
    }
    lappend found $inst
    # Follow the chain on the far side of the buffer
    foreach next [$inst getITerms] {
      if {[$next getNet] ne "NULL" && [$next getNet] ne $net && [[$next getMTerm] getSigType] eq "SIGNAL"} {
        lappend found {*}[chain_cells $next [expr {$depth - 1}]]
      }
    }
  }
  return $found
}

# The pins are on the bottom edge in N and on the top edge in FS
proc pin_side {macro x height keepout} {
  set box [$macro getBBox]
  set x [expr {min(max($x, [$box xMin]), [$box xMax])}]
  if {[$macro getOrient] eq "MX"} {
    return [list $x [expr {[$box yMax] + $keepout}]]
  }
  return [list $x [expr {[$box yMin] - $keepout - $height}]]
}

set moved 0
foreach macro [$block getInsts] {
  if {[[$macro getMaster] getType] ne "BLOCK"} {
    continue
  }
  set box [$macro getBBox]
  foreach iterm [$macro getITerms] {
    foreach inst [lsort -unique [chain_cells $iterm 6]] {
      lassign [$inst getLocation] x y
      set height [[$inst getMaster] getHeight]
      set inside_x [expr {$x >= [$box xMin] && $x <= [$box xMax]}]
      set on_pin_side [expr {[$macro getOrient] eq "MX" ? $y >= [$box yMax] : $y + $height <= [$box yMin]}]
      set near [expr {abs($y - [lindex [pin_side $macro $x $height 0] 1]) < 120 * $dbu}]
      if {$inside_x && $on_pin_side && $near} {
        continue
      }
      $inst setLocation {*}[pin_side $macro $x $height [expr {round($keepout * $dbu)}]]
      incr moved
    }
  }
}
utl::info FLW 981 "$moved buffers at macro pins moved to the pin side of their macros."
