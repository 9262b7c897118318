set platform $::env(PLATFORM_DIR)

# DESIGN AT BOTH CORNERS
define_corners slow fast
read_liberty -corner slow $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty -corner fast $platform/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
foreach lib [glob $platform/lib/RM_IHPSG13_*_slow_1p08V_125C.lib] {
  read_liberty -corner slow $lib
}
foreach lib [glob $platform/lib/RM_IHPSG13_*_fast_1p32V_m55C.lib] {
  read_liberty -corner fast $lib
}
read_db $::env(FLOW_DB)
set block [ord::get_db_block]

set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
source $platform/setRC.tcl
source $::env(FLOW_DIR)/corner_rc.tcl
foreach corner {slow fast} {
  read_spef -corner $corner $::env(FLOW_SPEF_DIR)/$corner.spef
}

# RESTART LOGIC ON SPARE GATES
# restart = write_valid & (write_address == 8'h08) & write_value[0], built from nets
# of release 2.2's decode. Each entry is a spare gate and its pins, in order, with
# the net that each pin takes; a pin not named keeps its tie.
#   net278027  address bit 3          _011193_  ~(write_valid & ~address bit 0)
#   net277291  value bit 0            _011184_  address bits 7:4 all zero
#   net277664  address bit 1          net276945 ~address bit 2
#   _023048_   ~pulse_start, whose inverter drove the pulse gate's enable
# The D inputs of pulses_left[5:0] become their release 2.2 function AND NOT restart.
# Where the old function ends in an inverter (bit 5) its input is used directly.
set decode_group spare_g046
set count_groups {spare_g034 spare_g016}
set spare_gates [list \
  spare_g046_nand2_0 {A net278027 B net277291 Y u_config.restart_address_value_n} \
  spare_g046_nor2_0  {A _011193_ B u_config.restart_address_value_n Y u_config.restart_write} \
  spare_g046_nand2_1 {A u_config.restart_write B _011184_ Y u_config.restart_upper_n} \
  spare_g046_inv_0   {A net277664 Y u_config.restart_address_1_n} \
  spare_g046_oai21_0 {A1 net276945 B1 u_config.restart_address_1_n Y u_config.restart_lower_n} \
  spare_g034_nor2_0  {A u_config.restart_upper_n B u_config.restart_lower_n Y u_config.restart} \
  spare_g034_oai21_0 {A1 u_config.restart_upper_n A2 u_config.restart_lower_n B1 _023048_ Y u_config.pulse_gate_enable} \
  spare_g034_mux2_0  {A0 _020468_ S u_config.restart X u_config.pulses_left_next_0} \
  spare_g034_inv_0   {A _016105_ Y u_config.pulses_left_next_n_1} \
  spare_g034_aoi21_0 {A1 u_config.pulses_left_next_n_1 A2 spare_g034_tiehi B1 u_config.restart Y u_config.pulses_left_next_1} \
  spare_g016_mux2_0  {A0 _020469_ S u_config.restart X u_config.pulses_left_next_2} \
  spare_g016_inv_0   {A _020470_ Y u_config.pulses_left_next_n_3} \
  spare_g016_nor2_0  {A u_config.pulses_left_next_n_3 B u_config.restart Y u_config.pulses_left_next_3} \
  spare_g016_inv_1   {A _020471_ Y u_config.pulses_left_next_n_4} \
  spare_g016_nor2_1  {A u_config.pulses_left_next_n_4 B u_config.restart Y u_config.pulses_left_next_4} \
  spare_g034_nor2_1  {A _020290_ B u_config.restart Y u_config.pulses_left_next_5} \
]

# Base pins that move to the new nets
set base_pins [list \
  {u_config.u_pulse_gate.u_cell} GATE u_config.pulse_gate_enable \
  {u_config.pulses_left\[0\]$_DFF_PP0_} D u_config.pulses_left_next_0 \
  {u_config.pulses_left\[1\]$_DFF_PP0_} D u_config.pulses_left_next_1 \
  {u_config.pulses_left\[2\]$_DFF_PP0_} D u_config.pulses_left_next_2 \
  {u_config.pulses_left\[3\]$_DFF_PP0_} D u_config.pulses_left_next_3 \
  {u_config.pulses_left\[4\]$_DFF_PP0_} D u_config.pulses_left_next_4 \
  {u_config.pulses_left\[5\]$_DFF_PP0_} D u_config.pulses_left_next_5 \
]

proc find_instance {block name} {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    utl::error FLW 980 "Instance $name is not in the database."
  }
  return $inst
}

proc net_of {block name} {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
  }
  return $net
}

# Every base net that the change reads must exist before it starts
foreach {name pins} $spare_gates {
  foreach {pin net} $pins {
    if {![string match u_config.* $net] && [$block findNet $net] eq "NULL"} {
      utl::error FLW 981 "$name/$pin: net $net is not in the database."
    }
  }
}

# CONNECTIONS
source $::env(FASTROUTE_TCL)
global_route -start_incremental
set touched [dict create]
proc reconnect {block inst pin name} {
  upvar touched touched
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    utl::error FLW 982 "[$inst getName] has no pin $pin."
  }
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    dict set touched [$old getName] 1
    set held [$old isDoNotTouch]
    $old setDoNotTouch 0
    $iterm disconnect
    $old setDoNotTouch $held
  }
  set net [net_of $block $name]
  set held [$net isDoNotTouch]
  $net setDoNotTouch 0
  $iterm connect $net
  $net setDoNotTouch $held
  dict set touched $name 1
}

set used {}
foreach {name pins} $spare_gates {
  set inst [find_instance $block $name]
  if {![string match spare_g* $name]} {
    utl::error FLW 983 "$name is not a spare cell."
  }
  $inst setDoNotTouch 0
  foreach {pin net} $pins {
    reconnect $block $inst $pin $net
  }
  $inst setDoNotTouch 1
  lappend used $name
}
foreach {name pin net} $base_pins {
  set inst [find_instance $block $name]
  reconnect $block $inst $pin $net
}

# Old drivers left without a load keep their place and master
foreach name [dict keys $touched] {
  set net [$block findNet $name]
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental
utl::info FLW 984 "[llength $used] spare gates used, [dict size $touched] nets routed again."

# TIMING ON THE NEW NETS
# The new nets are estimated from their global routes, the others read from the
# extraction. make eco-timing-report reads the routed result as sign-off does.
estimate_parasitics -global_routing
foreach corner {slow fast} {
  read_spef -corner $corner $::env(FLOW_SPEF_DIR)/$corner.spef
}
report_checks -path_delay max -through [get_nets u_config.restart] -fields {slew cap fanout}
report_checks -path_delay max -to [get_pins u_config.u_pulse_gate.u_cell/GATE] -fields {slew cap fanout}
report_checks -path_delay min -through [get_nets u_config.restart] -fields {slew cap fanout}

# ROUTE
# Antenna faults on the new nets are left to the router's layer choice: a diode
# would be a new cell, which a metal-only change can't add.
detailed_route -output_drc $::env(REPORTS_DIR)/6_0_restart_drc.rpt
global_connect
check_placement

# RECORD OF THE CHANGE
set report [open $::env(REPORTS_DIR)/restart_eco.txt w]
puts $report [format "%-22s %-16s %10s %10s  %s" spare master x_um y_um output]
foreach name $used {
  set inst [$block findInst $name]
  lassign [$inst getLocation] x y
  set outputs {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      set net [$iterm getNet]
      set loads [lmap load [$net getITerms] {expr {$load eq $iterm ? [continue] : "[[$load getInst] getName]/[[$load getMTerm] getName]"}}]
      lappend outputs "[$net getName] -> [join $loads {, }]"
    }
  }
  puts $report [format "%-22s %-16s %10.2f %10.2f  %s" $name [[$inst getMaster] getName] \
    [expr {$x / 1000.0}] [expr {$y / 1000.0}] [join $outputs {; }]]
}
puts $report "\nnets routed again: [lsort [dict keys $touched]]"
close $report

write_db $::env(RESULTS_DIR)/6_1_fill.odb
