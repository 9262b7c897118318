set block [ord::get_db_block]
set db [ord::get_db]

# Settings of the router's own, from the tool make include
if {[info exists ::env(LAYOUT_TOOL_SETTINGS)]} {
  source $::env(LAYOUT_TOOL_SETTINGS)
}

set dbu [$block getDbUnitsPerMicron]

set site_width 0.48
set row_height 3.78
set margin_x [expr {21 * $site_width}]
set margin_y [expr {3 * $row_height}]

set macro_channel 110.0       ;# between the two ranks of a bank, pins inward
set steering_gap 7.56         ;# 64x64 to the bank below it
set pin_keepout 5.0           ;# along a macro's pin edge
set macro_halo 2.0            ;# along its other edges

# TIE CELLS
# The ties are split here, one per pin, instead of later in the flow, so that
# they count in the area below. A tie takes the name of the cell that it feeds,
# so the ties of a bank's macros join the bank's channel with the rest of the bank.
foreach tie [list $::env(TIELO_CELL_AND_PORT) $::env(TIEHI_CELL_AND_PORT)] {
  lassign $tie cell port
  set library [get_name [get_property [lindex [get_lib_cells $cell] 0] library]]
  repair_tie_fanout -separation $::env(TIE_SEPARATION) $library/$cell/$port
}

# NETLIST AREA
# Every flop is counted at the area of its scan twin, which replaces it after this step.
set cell_area 0.0
set macro_area 0.0
set flop_count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] eq "BLOCK"} {
    set macro_area [expr {$macro_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    continue
  }
  set twin [$db findMaster [regsub {^sg13g2_df} [$master getName] sg13g2_sdf]]
  if {$twin ne "NULL" && $twin ne $master} {
    set master $twin
    incr flop_count
  }
  set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
}

# OUTLINE
# The die and core are fixed at RTL freeze; the utilization at the start follows from the netlist.
lassign $::env(DIE_AREA) die_x0 die_y0 die_width die_height
lassign $::env(CORE_AREA) core_x0 core_y0 core_x1 core_y1
set core_width [expr {$core_x1 - $core_x0}]
set core_height [expr {$core_y1 - $core_y0}]
if {abs($core_x0 - $margin_x) > 1e-3 || abs($core_y0 - $margin_y) > 1e-3 ||
    abs(fmod($core_width / $site_width + 0.5, 1.0) - 0.5) > 1e-3 ||
    abs(fmod($core_height / $row_height + 0.5, 1.0) - 0.5) > 1e-3} {
  utl::error FLW 904 "The core $::env(CORE_AREA) is not a whole number of sites and rows inside the margins."
}

# MACROS BY QUERY
proc find_macros_of {block master_name} {
  set found {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend found [list [$inst getName] $inst]
    }
  }
  return [lmap pair [lsort -index 0 $found] {lindex $pair 1}]
}

set banks [find_macros_of $block RM_IHPSG13_1P_512x64_c2_bm_bist]
set steering [find_macros_of $block RM_IHPSG13_1P_64x64_c2_bm_bist]
if {[llength $banks] != 8 || [llength $steering] != 1} {
  utl::error FLW 901 "Expected 8 state macros and 1 steering macro, found [llength $banks] and [llength $steering]."
}
foreach inst $banks index {0 1 2 3 4 5 6 7} {
  set bank [expr {$index / 2}]
  set rank [expr {$index % 2}]
  if {![regexp "u_bank${bank}\\W+u_rank${rank}\\W" [$inst getName]]} {
    utl::error FLW 902 "State macro [$inst getName] is not bank $bank, rank $rank."
  }
}

set bank_master [[lindex $banks 0] getMaster]
set bank_width [expr {[$bank_master getWidth] / double($dbu)}]
set bank_height [expr {[$bank_master getHeight] / double($dbu)}]
set steering_master [[lindex $steering 0] getMaster]
set steering_width [expr {[$steering_master getWidth] / double($dbu)}]
set steering_height [expr {[$steering_master getHeight] / double($dbu)}]

# BANDS
# A macro's pin edge lies on a row boundary, so that no row is lost in a channel.
# Pins are on the bottom edge in N and on the top edge in FS.
proc on_rows {y core_y0 row_height rounding} {
  set steps [expr {($y - $core_y0) / $row_height}]
  set steps [expr {$rounding eq "floor" ? floor($steps + 1e-6) : ceil($steps - 1e-6)}]
  return [expr {$core_y0 + $steps * $row_height}]
}

set channel [expr {round($macro_channel / $row_height) * $row_height}]

set top_rank0_y [on_rows [expr {$core_y1 - $bank_height}] $core_y0 $row_height floor]
set top_rank1_y [expr {$top_rank0_y - $channel - $bank_height}]
set bottom_rank0_y [expr {[on_rows [expr {$core_y0 + $bank_height}] $core_y0 $row_height ceil] - $bank_height}]
set bottom_rank1_y [expr {$bottom_rank0_y + $bank_height + $channel}]

set band_y0 [expr {$bottom_rank1_y + $bank_height}]
set band_y1 $top_rank1_y
set steering_top [on_rows [expr {$band_y0 + $steering_gap + $steering_height}] $core_y0 $row_height ceil]
set steering_y [expr {$steering_top - $steering_height}]

set west_x $core_x0
set east_x [expr {$core_x1 - $bank_width}]
set spine [expr {$east_x - $west_x - $bank_width}]
if {$spine < 200.0 || $band_y1 - $band_y0 < 2 * $steering_height} {
  utl::error FLW 903 "The core of [format %.1f $core_width] x [format %.1f $core_height] um leaves a spine of [format %.1f $spine] um and a middle band of [format %.1f [expr {$band_y1 - $band_y0}]] um."
}

# PLACEMENT
# In name order: u_bank0/u_rank0, u_bank0/u_rank1, u_bank1/u_rank0 and so on.
# Each entry is x, y, orientation and pin edge.
set bank_places [list \
  [list $west_x $top_rank0_y    R0 bottom] [list $west_x $top_rank1_y    MX top] \
  [list $east_x $top_rank0_y    R0 bottom] [list $east_x $top_rank1_y    MX top] \
  [list $west_x $bottom_rank0_y MX top]    [list $west_x $bottom_rank1_y R0 bottom] \
  [list $east_x $bottom_rank0_y MX top]    [list $east_x $bottom_rank1_y R0 bottom]]
set steering_x [expr {$core_x1 - $steering_width}]

proc to_dbu {block microns} {
  return [expr {round($microns * [$block getDbUnitsPerMicron])}]
}

proc keepout {block x0 y0 x1 y1} {
  odb::dbBlockage_create $block [to_dbu $block $x0] [to_dbu $block $y0] [to_dbu $block $x1] [to_dbu $block $y1]
}

set placed {}
foreach inst [concat $banks $steering] place [concat $bank_places [list [list $steering_x $steering_y MX top]]] {
  lassign $place x y orient pin_edge
  set master [$inst getMaster]
  set width [expr {[$master getWidth] / double($dbu)}]
  set height [expr {[$master getHeight] / double($dbu)}]
  $inst setOrient $orient
  $inst setLocation [to_dbu $block $x] [to_dbu $block $y]
  $inst setPlacementStatus FIRM

  set below [expr {$pin_edge eq "bottom" ? $pin_keepout : $macro_halo}]
  set above [expr {$pin_edge eq "top" ? $pin_keepout : $macro_halo}]
  keepout $block [expr {max($core_x0, $x - $macro_halo)}] [expr {$y - $below}] \
    [expr {min($core_x1, $x + $width + $macro_halo)}] [expr {$y + $height + $above}]
  lappend placed [list [$inst getName] $x $y [expr {$orient eq "R0" ? "N" : "FS"}]]
}

# The strip under the 64x64 is too low for useful rows
keepout $block $steering_x $band_y0 $core_x1 $steering_y

# BANK LOGIC IN THE CHANNELS
# The read register must sit beside DOUT, since the read path leaves about 0.65 ns
# for wires and skew. Each bank's own cells are therefore held in its channel and
# the steering store's in a strip above its macro. Other cells may share these areas.
# Synthesis keeps the unit's name only on its registers and macros. The gates
# that a macro drives or that drive a macro (the rank mux, the macro enables) join
# them, and then, up to three levels deep, every gate whose inputs all come from the unit.
proc net_driver {net} {
  if {$net ne "NULL"} {
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        return [$iterm getInst]
      }
    }
  }
  return NULL
}

proc is_gate {inst} {
  set master [$inst getMaster]
  return [expr {[$master getType] ne "BLOCK" && ![$master isSequential] && ![string match sg13g2_tie* [$master getName]]}]
}

proc unit_cells {block unit} {
  set members [dict create]
  foreach inst [$block getInsts] {
    if {[string match "${unit}\[./\]*" [$inst getName]]} {
      dict set members $inst 1
    }
  }
  foreach macro [dict keys $members] {
    if {[[$macro getMaster] getType] ne "BLOCK"} {
      continue
    }
    foreach iterm [$macro getITerms] {
      if {[$iterm getNet] eq "NULL"} {
        continue
      }
      if {[$iterm isOutputSignal]} {
        foreach load [[$iterm getNet] getITerms] {
          if {[is_gate [$load getInst]]} {
            dict set members [$load getInst] 1
          }
        }
      } elseif {[$iterm isInputSignal]} {
        set driver [net_driver [$iterm getNet]]
        if {$driver ne "NULL" && [is_gate $driver]} {
          dict set members $driver 1
        }
      }
    }
  }
  for {set level 0} {$level < 3} {incr level} {
    set added {}
    dict for {member unused} $members {
      foreach output [$member getITerms] {
        if {![$output isOutputSignal] || [$output getNet] eq "NULL"} {
          continue
        }
        foreach load [[$output getNet] getITerms] {
          set inst [$load getInst]
          if {[dict exists $members $inst] || ![is_gate $inst]} {
            continue
          }
          set inside 1
          foreach input [$inst getITerms] {
            if {[$input isInputSignal]} {
              set driver [net_driver [$input getNet]]
              if {$driver eq "NULL" || !([dict exists $members $driver] || [string match sg13g2_tie* [[$driver getMaster] getName]])} {
                set inside 0
                break
              }
            }
          }
          if {$inside} {
            lappend added $inst
          }
        }
      }
    }
    foreach inst $added {
      dict set members $inst 1
    }
  }
  return [lmap inst [dict keys $members] {expr {[[$inst getMaster] getType] eq "BLOCK" ? [continue] : $inst}}]
}

# The input FIFO is held by the input stream's pins on the west edge. Left free,
# placement once split its entries between the west edge and the foot of the
# spine, which doubled the clk_in tree's wire (run 45).
set fifo_width 420.0
set fifo_height 460.0

# The parser, the configuration registers and the output stream are held where
# release 2.1 placed them (run 43): the foot of the spine, and the east edge by
# the output pins. A later change in metal is most likely in them, and the
# denser spare groups stand in these areas (spare_cells.tcl).
# The exponent store's 1,280 registers sit two clock gates deep, the deepest
# branch of the tree, so the store is held at the foot of the spine beside the
# clk_core pin. Left free, placement once put it at the top of the spine, and
# its branch ran 1,600 um from the root to 13 levels (run 47).
set exponent_area [list [expr {$core_x0 + 980.0}] $core_y0 [expr {$core_x0 + 1380.0}] [expr {$core_y0 + 260.0}]]
set control_area [list [expr {$core_x0 + 1090.0}] [expr {$core_y0 + 265.0}] [expr {$core_x0 + 1640.0}] [expr {$core_y0 + 545.0}]]
set output_area [list [expr {$core_x1 - 200.0}] [expr {$core_y0 + 750.0}] $core_x1 [expr {$core_y0 + 1130.0}]]

set top_channel [list [expr {$top_rank1_y + $bank_height + $pin_keepout}] [expr {$top_rank0_y - $pin_keepout}]]
set bottom_channel [list [expr {$bottom_rank0_y + $bank_height + $pin_keepout}] [expr {$bottom_rank1_y - $pin_keepout}]]
set areas [dict create \
  u_bank0 [list $west_x [lindex $top_channel 0] [expr {$west_x + $bank_width}] [lindex $top_channel 1]] \
  u_bank1 [list $east_x [lindex $top_channel 0] [expr {$east_x + $bank_width}] [lindex $top_channel 1]] \
  u_bank2 [list $west_x [lindex $bottom_channel 0] [expr {$west_x + $bank_width}] [lindex $bottom_channel 1]] \
  u_bank3 [list $east_x [lindex $bottom_channel 0] [expr {$east_x + $bank_width}] [lindex $bottom_channel 1]] \
  u_steering [list $steering_x [expr {$steering_top + $pin_keepout}] $core_x1 [expr {$steering_top + $pin_keepout + 40.0}]] \
  u_fifo [list $west_x [expr {$band_y0 + $macro_halo}] [expr {$west_x + $fifo_width}] [expr {$band_y0 + $fifo_height}]] \
  u_exponent $exponent_area \
  u_parser $control_area \
  u_config $control_area \
  u_output $output_area]

set region_cells {}
dict for {unit area} $areas {
  lassign $area x0 y0 x1 y1
  set region [odb::dbRegion_create $block $unit]
  $region setRegionType INCLUSIVE
  odb::dbBox_create $region [to_dbu $block $x0] [to_dbu $block $y0] [to_dbu $block $x1] [to_dbu $block $y1]
  set cells [unit_cells $block $unit]
  foreach inst $cells {
    $region addInst $inst
  }
  lappend region_cells [format "%-12s %6d cells in %8.2f %8.2f %8.2f %8.2f" $unit [llength $cells] $x0 $y0 $x1 $y1]
}

# FIFO READ SIDE
# The FIFO's clk_core registers (read pointer, write-pointer synchronisers and
# link state) are held at the east side of the FIFO, facing the parser, where
# the drive-2 spare groups of the read side stand.
set read_side [list [expr {$west_x + $fifo_width - 160.0}] [expr {$band_y0 + 150.0}] [expr {$west_x + $fifo_width}] [expr {$band_y0 + 310.0}]]
lassign $read_side x0 y0 x1 y1
set region [odb::dbRegion_create $block u_fifo_read]
$region setRegionType INCLUSIVE
odb::dbBox_create $region [to_dbu $block $x0] [to_dbu $block $y0] [to_dbu $block $x1] [to_dbu $block $y1]
set core_clock [[$block findBTerm clk_core] getNet]
set cells 0
foreach inst [$block getInsts] {
  set clock [$inst findITerm CLK]
  if {[string match u_fifo.* [$inst getName]] && $clock ne "NULL" && [$clock getNet] eq $core_clock} {
    $region addInst $inst
    incr cells
  }
}
lappend region_cells [format "%-12s %6d cells in %8.2f %8.2f %8.2f %8.2f" u_fifo_read $cells $x0 $y0 $x1 $y1]

source $::env(FLOW_DIR)/engine_regions.tcl

# REPORT
set achieved [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]
set report [open $::env(REPORTS_DIR)/floorplan_outline.txt w]
puts $report [format "cell area after scan swap   %12.1f um2 (%d flops at their scan twin)" $cell_area $flop_count]
puts $report [format "macro area                  %12.1f um2" $macro_area]
puts $report [format "planned utilization         %12.1f %%" $::env(FLOORPLAN_UTILIZATION)]
puts $report [format "utilization of the core     %12.2f %%" $achieved]
puts $report [format "die                         %8.2f x %8.2f um, ratio %.4f" $die_width $die_height [expr {$die_width / $die_height}]]
puts $report [format "core                        %8.2f x %8.2f um at (%.2f, %.2f)" $core_width $core_height $core_x0 $core_y0]
puts $report [format "spine                       %8.2f um" $spine]
puts $report [format "middle band                 %8.2f to %8.2f um" $band_y0 $band_y1]
puts $report [format "bank channel                %8.2f um" $channel]
foreach entry $placed {
  lassign $entry name x y orient
  puts $report [format "%-32s %9.2f %9.2f %s" $name $x $y $orient]
}
foreach line $region_cells {
  puts $report $line
}
close $report
