# WIRE ESTIMATES BY CORNER
# The platform's layer values are the extraction rules' nominal figures. At each
# corner they take the capacitance scale that sign-off gives extracted wires
# there, and cuts take the technology LEF's resistance, as in extraction. The
# estimates before routing then aim at the same parasitics as sign-off.
source $::env(FLOW_DIR)/corner_scale.tcl

set channel [open $::env(PLATFORM_DIR)/setRC.tcl]
set platform_rc [read $channel]
close $channel
set channel [open $::env(PLATFORM_DIR)/lef/sg13g2_tech.lef]
set tech_lef [regsub -all -line {#.*$} [read $channel] {}]
close $channel

set layer_values [regexp -all -inline -line \
  {^\s*set_layer_rc\s+-layer\s+(\S+)\s+-resistance\s+(\S+)\s+-capacitance\s+(\S+)} $platform_rc]
set wire_values [regexp -all -inline -line \
  {^\s*set_wire_rc\s+-(signal|clock)\s+-resistance\s+(\S+)\s+-capacitance\s+(\S+)} $platform_rc]
set cut_values [regexp -all -inline {LAYER (\S+?)\s+?TYPE\s+CUT\s*;(.*?)END \1} $tech_lef]
if {[llength $layer_values] < 5 * 4 || [llength $wire_values] != 2 * 4} {
  utl::error FLW 981 "$::env(PLATFORM_DIR)/setRC.tcl has not the layer and wire values that corner_rc.tcl reads."
}

foreach corner [sta::corners] {
  set name [$corner name]
  if {![dict exists $corner_capacitance_scale $name]} {
    utl::error FLW 982 "No capacitance scale for corner $name."
  }
  set scale [dict get $corner_capacitance_scale $name]
  foreach {unused layer resistance capacitance} $layer_values {
    set_layer_rc -corner $name -layer $layer -resistance $resistance -capacitance [expr {$capacitance * $scale}]
  }
  foreach {unused kind resistance capacitance} $wire_values {
    set_wire_rc -corner $name -$kind -resistance $resistance -capacitance [expr {$capacitance * $scale}]
  }
  foreach {unused layer body} $cut_values {
    if {[regexp {RESISTANCE\s+([\d.]+)\s*;} $body unused ohms]} {
      set_layer_rc -corner $name -via $layer -resistance [expr {$ohms / 1000.0}]
    }
  }
}
