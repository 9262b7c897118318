set platform $env(KIT_PLATFORM)
set out $env(SYNTH_DIR)
set top $env(SYNTH_TOP)
set_thread_count $env(SYNTH_THREADS)

# TECHNOLOGY
set macros {RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_64x64_c2_bm_bist}
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
foreach macro $macros {
    read_lef $platform/lef/$macro.lef
}

# The first library sets the units, so the cells go ahead of the macros.
read_liberty $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
foreach macro $macros {
    read_liberty $platform/lib/${macro}_slow_1p08V_125C.lib
}
flow_source $platform/setRC.tcl

# CELLS
# The platform's list, but for sg13g2_slgcp_1: it is the clock gate with the
# scan test enable that the design uses.
set_dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_dfrbp_2}
set_tie_cells -high {sg13g2_tiehi L_HI} -low {sg13g2_tielo L_LO}
set_port_buffer sg13g2_buf_1

# REGISTERS
# Every register of the RTL keeps its flip-flop, its name and its polarity, so
# that sign-off can pair the netlist with the RTL register by register. Kept
# registers also keep their enables, so no clock gate is inferred: the RTL's
# clock_gate instances place every sg13g2_slgcp_1, with its test enable on scan_en.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity -no_loops
set_reset_inputs {rst_core_n rst_in_n}

# DESIGN
set options [list -top $top]
foreach folder $env(SYNTH_INCLUDES) {
    lappend options -include $folder
}
foreach parameter $env(SYNTH_PARAMETERS) {
    lappend options -parameter $parameter
}
read_rtl {*}$options {*}$env(SYNTH_FILES)
link_design $top
read_sdc -read_dir /opt/signoff $env(SYNTH_SDC)

# SYNTHESIS
# The routed block came out about 0.5 ns behind gatesyn's own estimate of the
# layout, so synthesis aims at 93 % of the period, at high effort.
set_layout_estimate -figures {aim 0.93}
set build_options [list -effort high -stages $out/stages]

# A netlist that is to be proved against an earlier one, or against its layout, builds its
# operators as the earlier run did. Without that, the patched copy of release 2.3 rebuilt
# the pulse scalar's multiplier in another form, and sign-off's register proof stalled on it.
if {[info exists env(SYNTH_ALIKE_RECORD)] && $env(SYNTH_ALIKE_RECORD) ne ""} {
    lappend build_options -like $env(SYNTH_ALIKE_RECORD)
}
synthesize {*}$build_options
write_netlist $out/$top.v
report_choices > $out/choices.txt

# REPORTS
report_results > $out/results.rpt
report_cell_usage -flat > $out/cells.rpt
report_checks -path_count 20 > $out/paths.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out/electrical.rpt
report_memories > $out/memories.rpt
write_register_record -flat $out/registers.tsv

# SUMMARY
set registers {}
foreach cell [all_registers -cells] {
    dict set registers [get_full_name $cell] 1
}
array set count {flops 0 clock_gates 0 buffers 0 ties 0 logic 0 macros 0}
array set area {flops 0 clock_gates 0 buffers 0 ties 0 logic 0 macros 0}
foreach cell [get_cells *] {
    set master [get_property $cell ref_name]
    if {[get_property $cell is_macro]} {
        set kind macros
    } elseif {[dict exists $registers [get_full_name $cell]]} {
        set kind flops
    } elseif {[string match *lgcp* $master]} {
        set kind clock_gates
    } elseif {[string match sg13g2_tie* $master]} {
        set kind ties
    } elseif {[get_property $cell is_buffer]} {
        set kind buffers
    } else {
        set kind logic
    }
    incr count($kind)
    set area($kind) [expr {$area($kind) + [get_property $cell area]}]
}
set summary [open $out/summary.rpt w]
puts $summary [format "%-12s %8s %14s" kind cells "area (um2)"]
set cells 0
set cell_area 0
foreach kind {flops logic clock_gates buffers ties macros} {
    puts $summary [format "%-12s %8d %14.1f" $kind $count($kind) $area($kind)]
    if {$kind ne "macros"} {
        incr cells $count($kind)
        set cell_area [expr {$cell_area + $area($kind)}]
    }
}
puts $summary [format "%-12s %8d %14.1f" "cells" $cells $cell_area]
puts $summary [format "worst setup slack %.3f ns, total negative %.3f ns (ideal clocks, wires by fanout)" [worst_slack -max] [total_negative_slack -max]]
close $summary
