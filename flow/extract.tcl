set platform $::env(FLOW_PLATFORM)
set spef_dir $::env(FLOW_SPEF_DIR)

foreach lef {sg13g2_tech.lef sg13g2_stdcell.lef RM_IHPSG13_1P_512x64_c2_bm_bist.lef RM_IHPSG13_1P_64x64_c2_bm_bist.lef} {
  read_lef $platform/lef/$lef
}
read_def $::env(FLOW_DEF)

# CUT RESISTANCES
# The LEF's own, which the platform's RC settings would lower tenfold
set channel [open $platform/lef/sg13g2_tech.lef]
set tech_lef [regsub -all -line {#.*$} [read $channel] {}]
close $channel
foreach {unused name body} [regexp -all -inline {LAYER (\S+?)\s+?TYPE\s+CUT\s*;(.*?)END \1} $tech_lef] {
  if {[regexp {RESISTANCE\s+([\d.]+)\s*;} $body unused ohms]} {
    [[ord::get_db_tech] findLayer $name] setResistance $ohms
  }
}

# EXTRACTION
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
file mkdir $spef_dir
write_spef $spef_dir/nominal.spef

# CORNERS
# Sign-off scales the extracted capacitance by corner through the SPEF's unit,
# so each corner gets its own copy with that unit.
source $::env(FLOW_DIR)/corner_scale.tcl
dict for {corner scale} $corner_capacitance_scale {
  set input [open $spef_dir/nominal.spef]
  set output [open $spef_dir/$corner.spef w]
  set scaled 0
  while {!$scaled && [gets $input line] >= 0} {
    if {[regexp {^\*C_UNIT\s+1\s+PF} $line]} {
      set line "*C_UNIT $scale PF"
      set scaled 1
    }
    puts $output $line
  }
  fcopy $input $output
  close $input
  close $output
  if {!$scaled} {
    utl::error FLW 980 "$spef_dir/nominal.spef has no *C_UNIT 1 PF line to scale."
  }
}
