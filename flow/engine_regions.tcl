# ENGINE PLACEMENT
# The post word, the new diagonal and the operand word sit in the middle of the
# die, where the read data of the four bank pairs meet and the write data leave
# for them, and the four lanes sit beside them, two on each side. Each region
# holds its unit's registers and the logic that feeds only them, so the lanes'
# multipliers stay with their lanes and the rounding of each lane's results stays
# with the post word that it writes. The regions set the engine's
# arrangement in global placement and are then released (global_place_release.tcl).
set engine_density [expr {$::env(PLACE_DENSITY) * 0.75}]
set engine_gap 50.0           ;# between regions, for the logic that no region holds

# Register name prefixes of each unit
set engine_units [dict create \
  engine_post {u_engine.g_post_slot[ u_engine.g_diag_fixed[ u_engine.hold_word} \
  engine_lane0 {u_engine.g_lane[0].} \
  engine_lane1 {u_engine.g_lane[1].} \
  engine_lane2 {u_engine.g_lane[2].} \
  engine_lane3 {u_engine.g_lane[3].}]

proc register_name_matches {name prefixes} {
  set plain [string map {\\ {}} $name]
  foreach prefix $prefixes {
    if {[string first $prefix $plain] == 0} {
      return 1
    }
  }
  return 0
}

# Combinational fan-in of a set of registers, back to registers, macros and ports
proc fan_in_gates {registers} {
  set found [dict create]
  set waiting {}
  foreach register $registers {
    foreach iterm [$register getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "SIGNAL"} {
        lappend waiting [$iterm getNet]
      }
    }
  }
  set seen [dict create]
  while {[llength $waiting]} {
    set net [lindex $waiting end]
    set waiting [lrange $waiting 0 end-1]
    if {[dict exists $seen $net]} {
      continue
    }
    dict set seen $net 1
    set driver [net_driver $net]
    if {$driver eq "NULL"} {
      continue
    }
    set master [$driver getMaster]
    if {[$master getType] eq "BLOCK" || [$master isSequential] || [string match sg13g2_tie* [$master getName]]} {
      continue
    }
    dict set found $driver 1
    foreach iterm [$driver getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        lappend waiting [$iterm getNet]
      }
    }
  }
  return [dict keys $found]
}

# REGISTERS AND THEIR LOGIC
set unit_registers [dict create]
foreach unit [dict keys $engine_units] {
  dict set unit_registers $unit {}
}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isSequential]} {
    continue
  }
  dict for {unit prefixes} $engine_units {
    if {[register_name_matches [$inst getName] $prefixes]} {
      dict lappend unit_registers $unit $inst
      break
    }
  }
}

# A gate in the fan-in of two units is left to the placer.
set owners [dict create]
dict for {unit registers} $unit_registers {
  if {[llength $registers] == 0} {
    utl::error FLW 905 "No register of the update engine matches $unit."
  }
  foreach gate [fan_in_gates $registers] {
    dict lappend owners $gate $unit
  }
}
set unit_cells $unit_registers
dict for {gate units} $owners {
  if {[llength $units] == 1 && [$gate getRegion] eq "NULL"} {
    dict lappend unit_cells [lindex $units 0] $gate
  }
}

proc cells_area {cells dbu} {
  set area 0.0
  foreach inst $cells {
    set master [$inst getMaster]
    set area [expr {$area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  }
  return $area
}

# BOXES
# The post box is centred on the middle band and is 1.2 times as wide as high;
# each lane takes half its height beside it.
set post_area [expr {[cells_area [dict get $unit_cells engine_post] $dbu] / $engine_density}]
set post_height [expr {sqrt($post_area / 1.2)}]
set post_width [expr {1.2 * $post_height}]
set middle_x [expr {($core_x0 + $core_x1) / 2.0}]
set middle_y [expr {($band_y0 + $band_y1) / 2.0}]
set post_x0 [expr {$middle_x - $post_width / 2.0}]
set post_x1 [expr {$middle_x + $post_width / 2.0}]
set post_y0 [expr {$middle_y - $post_height / 2.0}]
set post_y1 [expr {$middle_y + $post_height / 2.0}]
set boxes [dict create engine_post [list $post_x0 $post_y0 $post_x1 $post_y1]]

foreach {unit side half} {engine_lane0 west upper engine_lane1 west lower engine_lane2 east upper engine_lane3 east lower} {
  set lane_height [expr {($post_height - $engine_gap) / 2.0}]
  set lane_width [expr {[cells_area [dict get $unit_cells $unit] $dbu] / $engine_density / $lane_height}]
  set y0 [expr {$half eq "upper" ? $post_y1 - $lane_height : $post_y0}]
  if {$side eq "west"} {
    set x1 [expr {$post_x0 - $engine_gap}]
    set x0 [expr {$x1 - $lane_width}]
  } else {
    set x0 [expr {$post_x1 + $engine_gap}]
    set x1 [expr {$x0 + $lane_width}]
  }
  dict set boxes $unit [list $x0 $y0 $x1 [expr {$y0 + $lane_height}]]
}

dict for {unit box} $boxes {
  lassign $box x0 y0 x1 y1
  if {$x0 < $core_x0 || $x1 > $core_x1 || $y0 < $band_y0 || $y1 > $band_y1} {
    utl::error FLW 906 "The region of $unit ([format {%.1f %.1f %.1f %.1f} {*}$box]) leaves the middle band."
  }
  set region [odb::dbRegion_create $block $unit]
  $region setRegionType INCLUSIVE
  odb::dbBox_create $region [to_dbu $block $x0] [to_dbu $block $y0] [to_dbu $block $x1] [to_dbu $block $y1]
  set cells [dict get $unit_cells $unit]
  foreach inst $cells {
    $region addInst $inst
  }
  lappend region_cells [format "%-12s %6d cells in %8.2f %8.2f %8.2f %8.2f" $unit [llength $cells] $x0 $y0 $x1 $y1]
}
