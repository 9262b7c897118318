set block [ord::get_db_block]
set db [ord::get_db]

set scan_enable [[$block findBTerm scan_en] getNet]
set swapped 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![string match sg13g2_df* [$master getName]]} {
    continue
  }
  set twin_name [regsub {^sg13g2_df} [$master getName] sg13g2_sdf]
  set twin [$db findMaster $twin_name]
  if {$twin eq "NULL"} {
    utl::error FLW 921 "[$inst getName] is a [$master getName], which has no scan twin."
  }

  # The scan twin (sg13g2_dfrbpq_1 to sg13g2_sdfrbpq_1) has two more pins, so it
  # replaces the flop as a new instance under the same name.
  set name [$inst getName]
  $inst rename "${name}_unswapped"
  set scan_flop [odb::dbInst_create $block $twin $name]
  set region [$inst getRegion]
  if {$region ne "NULL"} {
    $region addInst $scan_flop
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL"} {
      [$scan_flop findITerm [[$iterm getMTerm] getName]] connect $net
    }
  }
  odb::dbInst_destroy $inst
  # SCD takes the flop's own Q until the chains are stitched after global
  # placement, so that no input floats and the placer sees no extra nets.
  [$scan_flop findITerm SCE] connect $scan_enable
  [$scan_flop findITerm SCD] connect [[$scan_flop findITerm Q] getNet]
  incr swapped
}

set left 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isSequential] && [$master getType] ne "BLOCK" && [$inst findITerm SCE] eq "NULL"} {
    utl::warn FLW 925 "[$inst getName] ([$master getName]) has no scan input."
    incr left
  }
}
if {$left > 0} {
  utl::error FLW 923 "$left sequential cells are left without a scan input."
}
utl::info FLW 924 "Swapped $swapped flops to their scan twins."
source $::env(FLOW_DIR)/spare_cells.tcl
