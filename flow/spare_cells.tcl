set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# SPARE CELL GROUPS
# Groups of spare gates and scan flops for a later change in metal alone. They
# stand on a 45-degree lattice, so that every point of the standard-cell area
# lies within reach of a group, and are fixed before global placement. The
# spare flops join the clock, reset and scan-enable trees and the scan chains
# from the start, because a metal change cannot add a leaf to a full tree.
set reach 150.0               ;# um, Manhattan, from any register to a group centre
set lattice_pitch 138.0       ;# um, between lattice rows; each point covers this far
set dense_pitch 100.0         ;# um, square grid where a change is most likely
set edge_margin 12.0          ;# um, clear of the pin rows along the core edge
set read_rows 28.0            ;# um, a bank channel's read-register rows beside each pin edge
set site_width 0.48
set row_height 3.78

# Where a small change is most likely: the packet parser and the configuration
# registers, the FIFO read side and the output stream's control. The floorplan
# holds these units in regions, and their groups stand denser there, with
# drive-2 cells.
proc region_box {block name} {
  foreach region [$block getRegions] {
    if {[$region getName] eq $name} {
      set box [lindex [$region getBoundaries] 0]
      set dbu [$block getDbUnitsPerMicron]
      return [list [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
        [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
    }
  }
  utl::error FLW 964 "No region $name in the floorplan."
}
set windows [list \
  [list parser_config {*}[region_box $block u_parser]] \
  [list fifo_read {*}[region_box $block u_fifo_read]] \
  [list output_control {*}[region_box $block u_output]]]

# Cells of a group by row: kind, count, drive-1 master, drive-2 master
set group_rows {
  {
    {flop  2 sg13g2_sdfrbpq_1 sg13g2_sdfrbpq_2}
    {tiehi 1 sg13g2_tiehi     sg13g2_tiehi}
    {tielo 1 sg13g2_tielo     sg13g2_tielo}
  }
  {
    {inv   2 sg13g2_inv_1     sg13g2_inv_2}
    {nand2 2 sg13g2_nand2_1   sg13g2_nand2_2}
    {nor2  2 sg13g2_nor2_1    sg13g2_nor2_2}
    {aoi21 1 sg13g2_a21oi_1   sg13g2_a21oi_2}
    {oai21 1 sg13g2_o21ai_1   sg13g2_o21ai_1}
    {xor2  1 sg13g2_xor2_1    sg13g2_xor2_1}
    {mux2  1 sg13g2_mux2_1    sg13g2_mux2_2}
    {tielo 3 sg13g2_tielo     sg13g2_tielo}
  }
}

proc um {block value} {
  return [expr {round($value * [$block getDbUnitsPerMicron])}]
}

# FREE AREA
# Blockages hold the macros with their halos and pin keep-outs; bank channels
# lie between two macros of a column, and their read-register rows stay free.
set core [$block getCoreArea]
set core_x0 [expr {[$core xMin] / double($dbu)}]
set core_y0 [expr {[$core yMin] / double($dbu)}]
set core_x1 [expr {[$core xMax] / double($dbu)}]
set core_y1 [expr {[$core yMax] / double($dbu)}]

set blocked {}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  lappend blocked [list [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
    [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
}
set macro_boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "BLOCK"} {
    set box [$inst getBBox]
    lappend macro_boxes [list [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
      [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
  }
}
set obstacles $blocked
foreach lower $macro_boxes {
  foreach upper $macro_boxes {
    lassign $lower x0 y0 x1 y1
    lassign $upper u0 v0 u1 v1
    if {abs($x0 - $u0) < 1e-3 && abs($x1 - $u1) < 1e-3 && $v0 > $y1 && $v0 - $y1 < 150.0} {
      lappend obstacles [list $x0 $y1 $x1 [expr {$y1 + $read_rows}]]
      lappend obstacles [list $x0 [expr {$v0 - $read_rows}] $x1 $v0]
    }
  }
}

proc overlaps {box others} {
  lassign $box x0 y0 x1 y1
  foreach other $others {
    lassign $other u0 v0 u1 v1
    if {$x0 < $u1 && $u0 < $x1 && $y0 < $v1 && $v0 < $y1} {
      return 1
    }
  }
  return 0
}

# LATTICE
set points {}
set row 0
for {set y [expr {$core_y0 + $lattice_pitch / 2}]} {$y < $core_y1} {set y [expr {$y + $lattice_pitch}]} {
  set offset [expr {$row % 2 ? $lattice_pitch : 0.0}]
  for {set x [expr {$core_x0 + $lattice_pitch / 2 + $offset}]} {$x < $core_x1} {set x [expr {$x + 2 * $lattice_pitch}]} {
    lappend points [list $x $y 1]
  }
  incr row
}

proc in_window {x y windows} {
  foreach window $windows {
    lassign $window name x0 y0 x1 y1
    if {$x >= $x0 && $x < $x1 && $y >= $y0 && $y < $y1} {
      return 1
    }
  }
  return 0
}

set points [lmap point $points {expr {[in_window {*}[lrange $point 0 1] $windows] ? [continue] : $point}}]
foreach window $windows {
  lassign $window name x0 y0 x1 y1
  set columns [expr {max(1, int(ceil(($x1 - $x0) / $dense_pitch)))}]
  set rows [expr {max(1, int(ceil(($y1 - $y0) / $dense_pitch)))}]
  for {set i 0} {$i < $columns} {incr i} {
    for {set j 0} {$j < $rows} {incr j} {
      lappend points [list [expr {$x0 + ($i + 0.5) * ($x1 - $x0) / $columns}] [expr {$y0 + ($j + 0.5) * ($y1 - $y0) / $rows}] 2]
    }
  }
}

# GROUP SITES
# A group takes two rows. It goes to the free place nearest its lattice point,
# searched outwards row by row up to one pitch away, so that a point inside a
# macro moves to the macro's edge. A place within half a pitch of a group that
# is already placed is not taken twice.
set group_width 0.0
foreach cells $group_rows {
  set width 0.0
  foreach entry $cells {
    lassign $entry kind count master1 master2
    set width [expr {$width + $count * max([[$db findMaster $master1] getWidth], [[$db findMaster $master2] getWidth]) / double($dbu)}]
  }
  set group_width [expr {max($group_width, $width)}]
}
set group_height [expr {2 * $row_height}]

proc free_site {x y search} {
  upvar core_x0 core_x0 core_y0 core_y0 core_x1 core_x1 core_y1 core_y1 edge_margin edge_margin
  upvar site_width site_width row_height row_height group_width group_width group_height group_height
  upvar obstacles obstacles placed_boxes placed_boxes
  set best {}
  set best_distance 1e9
  set steps [expr {int($search / $row_height)}]
  for {set j -$steps} {$j <= $steps} {incr j} {
    set y0 [expr {$core_y0 + round(($y - $group_height / 2 - $core_y0) / $row_height + $j) * $row_height}]
    set dy [expr {abs($y0 + $group_height / 2 - $y)}]
    if {$dy >= $best_distance || $y0 < $core_y0 + $edge_margin || $y0 + $group_height > $core_y1 - $edge_margin} {
      continue
    }
    for {set i 0} {$i <= int($search / $site_width)} {incr i 4} {
      foreach sign {1 -1} {
        set x0 [expr {$core_x0 + round(($x - $group_width / 2 - $core_x0) / $site_width + $sign * $i) * $site_width}]
        set distance [expr {$dy + abs($x0 + $group_width / 2 - $x)}]
        if {$distance >= $best_distance || $x0 < $core_x0 + $edge_margin || $x0 + $group_width > $core_x1 - $edge_margin} {
          continue
        }
        set box [list $x0 $y0 [expr {$x0 + $group_width}] [expr {$y0 + $group_height}]]
        if {![overlaps $box $obstacles] && ![overlaps $box $placed_boxes]} {
          set best $box
          set best_distance $distance
        }
      }
    }
  }
  return $best
}

proc centre {box} {
  lassign $box x0 y0 x1 y1
  return [list [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}]]
}

proc nearest_group {x y sites} {
  set nearest 1e9
  foreach site $sites {
    lassign [centre [lindex $site 0]] cx cy
    set nearest [expr {min($nearest, abs($cx - $x) + abs($cy - $y))}]
  }
  return $nearest
}

set placed_boxes {}
set sites {}
foreach point [lsort -integer -decreasing -index 2 $points] {
  lassign $point x y drive
  set pitch [expr {$drive == 2 ? $dense_pitch : $lattice_pitch}]
  set box [free_site $x $y $pitch]
  if {$box eq {}} {
    continue
  }
  lassign [centre $box] cx cy
  if {[nearest_group $cx $cy $sites] < $pitch / 2} {
    continue
  }
  lappend placed_boxes $box
  lappend sites [list $box $drive [expr {$drive == 2 ? "dense" : "lattice"}]]
}

# COVERAGE
# Every free place where a register could stand is sampled; a sample out of
# reach of every group gets a group of its own, nearest to it. The reach is
# held with a margin of one sample step.
set sample_step 10.0
set added 0
for {set y [expr {$core_y0 + $sample_step / 2}]} {$y < $core_y1} {set y [expr {$y + $sample_step}]} {
  for {set x [expr {$core_x0 + $sample_step / 2}]} {$x < $core_x1} {set x [expr {$x + $sample_step}]} {
    if {[overlaps [list $x $y [expr {$x + 0.01}] [expr {$y + 0.01}]] $blocked]} {
      continue
    }
    if {[nearest_group $x $y $sites] <= $reach - $sample_step} {
      continue
    }
    set box [free_site $x $y $lattice_pitch]
    if {$box eq {}} {
      utl::error FLW 961 "No free place for a spare group near ([format %.1f $x], [format %.1f $y])."
    }
    lappend placed_boxes $box
    lappend sites [list $box [expr {[in_window $x $y $windows] ? 2 : 1}] reach]
    incr added
  }
}

# CELLS
# Rows alternate in orientation from the core's first row.
proc row_orient {block y} {
  set index [expr {round(($y - [[$block getCoreArea] yMin]) / ([[[lindex [$block getRows] 0] getSite] getHeight] + 0.0))}]
  return [expr {$index % 2 ? "MX" : "R0"}]
}

# Groups are numbered by lattice row from the south, then from the west
set sites [lmap site $sites {
  lassign [centre [lindex $site 0]] cx cy
  list {*}$site [expr {round($cy / $lattice_pitch)}] $cx
}]
set sites [lsort -integer -index 3 [lsort -real -index 4 $sites]]

set clock_net [[$block findBTerm clk_core] getNet]
set scan_enable [[$block findBTerm scan_en] getNet]

# The core reset is the reset net of most flops clocked straight from clk_core
set reset_count [dict create]
foreach iterm [$clock_net getITerms] {
  set reset [[$iterm getInst] findITerm RESET_B]
  if {$reset ne "NULL" && [$reset getNet] ne "NULL"} {
    dict incr reset_count [[$reset getNet] getName]
  }
}
set reset_net [$block findNet [lindex [lsort -stride 2 -integer -decreasing -index 1 $reset_count] 0]]
if {$reset_net eq "NULL"} {
  utl::error FLW 962 "No reset net found among the flops on clk_core."
}

set group 0
set cells 0
set spare_area 0.0
foreach site $sites {
  lassign $site box drive
  lassign $box x0 y0
  set prefix [format "spare_g%03d" $group]
  set ties {}
  set tie_hi NULL
  set loads {}
  set held {}
  set row 0
  foreach row_cells $group_rows {
    set y [expr {$y0 + $row * $row_height}]
    set x $x0
    set index [dict create]
    foreach entry $row_cells {
      lassign $entry kind count master1 master2
      set master [$db findMaster [expr {$drive == 2 ? $master2 : $master1}]]
      for {set k 0} {$k < $count} {incr k} {
        set number [expr {[dict exists $index $kind] ? [dict get $index $kind] : 0}]
        dict set index $kind [expr {$number + 1}]
        set name "${prefix}_${kind}_[expr {$kind eq "tielo" ? [llength $ties] : $number}]"
        set inst [odb::dbInst_create $block $master $name]
        $inst setOrient [row_orient $block [um $block $y]]
        $inst setLocation [um $block $x] [um $block $y]
        $inst setPlacementStatus FIRM
        set x [expr {$x + [$master getWidth] / double($dbu)}]
        set spare_area [expr {$spare_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
        incr cells
        switch $kind {
          tielo {
            set net [odb::dbNet_create $block "${prefix}_tie_[llength $ties]"]
            [$inst findITerm L_LO] connect $net
            lappend ties $net
          }
          tiehi {
            set tie_hi [odb::dbNet_create $block "${prefix}_tiehi"]
            [$inst findITerm L_HI] connect $tie_hi
          }
          flop {
            [$inst findITerm CLK] connect $clock_net
            [$inst findITerm RESET_B] connect $reset_net
            [$inst findITerm SCE] connect $scan_enable
            set q [odb::dbNet_create $block "${name}_q"]
            [$inst findITerm Q] connect $q
            [$inst findITerm SCD] connect $q
            lappend loads [list lo [$inst findITerm D]]
          }
          default {
            foreach iterm [$inst getITerms] {
              if {[$iterm isInputSignal]} {
                lappend loads [list [expr {$kind eq "nand2" ? "hi" : "lo"}] $iterm]
              }
            }
          }
        }
        if {$kind ne "flop"} {
          lappend held $inst
        }
      }
    }
    incr row
  }

  # Gate inputs are shared out over the group's own ties; NAND inputs go high
  set next 0
  foreach load $loads {
    lassign $load level iterm
    if {$level eq "hi"} {
      $iterm connect $tie_hi
    } else {
      $iterm connect [lindex $ties [expr {$next % [llength $ties]}]]
      incr next
    }
  }
  foreach net [concat $ties [list $tie_hi]] {
    $net setDoNotTouch 1
  }
  foreach inst $held {
    $inst setDoNotTouch 1
  }
  incr group
}

set total [llength [$block getInsts]]
utl::info FLW 963 [format "%d spare groups (%d added for reach), %d cells, %.1f um2 of cells." $group $added $cells $spare_area]
set report [open $::env(REPORTS_DIR)/spare_cells.txt w]
puts $report [format "spare groups                %6d (%d of drive 2, %d added for reach)" $group \
  [llength [lmap site $sites {expr {[lindex $site 1] == 2 ? 1 : [continue]}}]] $added]
puts $report [format "spare cells                 %6d" $cells]
puts $report [format "spare cell area             %12.1f um2" $spare_area]
puts $report "group  drive  origin    x (um)    y (um)"
set group 0
foreach site $sites {
  lassign $site box drive origin
  lassign [centre $box] cx cy
  puts $report [format "%5d  %5d  %-7s %9.2f %9.2f" $group $drive $origin $cx $cy]
  incr group
}
close $report
