# Slew against the design's transition bars on an extracted layout, at one
# corner in one mode. Every pin of every cell, macros included, is read once.
# A pin on a clock net of the database is held to the clock bar and any other
# to the data bar. Sign-off's timer holds the pins of a propagated clock tree to
# the data bar (runs/clock_slew.rst), so the class is taken from the database.
set platform $::env(FLOW_PLATFORM)
set corner $::env(FLOW_CORNER)
set mode [expr {[info exists ::env(FLOW_MODE)] ? $::env(FLOW_MODE) : [file rootname [file tail $::env(FLOW_CHECK_SDC)]]}]
set data_bar $::env(SLEW_DATA_BAR)
set clock_bar $::env(SLEW_CLOCK_BAR)
set listed [expr {[info exists ::env(SLEW_LIST)] ? $::env(SLEW_LIST) : 10}]

# DESIGN AND CORNER
set corner_files [dict create \
  slow {sg13g2_stdcell_slow_1p08V_125C.lib *_slow_1p08V_125C.lib} \
  typ {sg13g2_stdcell_typ_1p20V_25C.lib *_typ_1p20V_25C.lib} \
  fast {sg13g2_stdcell_fast_1p32V_m40C.lib *_fast_1p32V_m55C.lib}]
if {![dict exists $corner_files $corner]} {
  puts "FAIL corner: no corner $corner"
  exit 1
}
lassign [dict get $corner_files $corner] cells macros
read_liberty $platform/lib/$cells
foreach lib [glob $platform/lib/RM_IHPSG13_$macros] {
  read_liberty $lib
}
read_db $::env(FLOW_DB)
read_sdc $::env(FLOW_CHECK_SDC)
if {![info exists ::env(FLOW_SPEF)] || ![file exists $::env(FLOW_SPEF)]} {
  puts "FAIL parasitics: no SPEF"
  exit 1
}
read_spef $::env(FLOW_SPEF)
set_propagated_clock [all_clocks]

# A deliberate edit of the design, for the test that this check fails
if {[info exists ::env(FLOW_SLEW_EDIT)]} {
  source $::env(FLOW_SLEW_EDIT)
}

# Clock nets are those of the clock network in the database: the tree's own
# nets, the gated clocks and the macro clock leaves.
set clock_nets [dict create]
foreach net [[ord::get_db_block] getNets] {
  if {[$net getSigType] eq "CLOCK"} {
    dict set clock_nets [$net getName] 1
  }
}

# PINS AGAINST THEIR BARS
set counts [dict create data 0 clock 0]
set over [dict create data {} clock {}]
set worst [dict create data {0.0 {}} clock {0.0 {}}]
set nets [dict create data [dict create] clock [dict create]]
set read 0
# An open pin, such as a spare gate's output, has no slew to read, and the
# timer gives it a net that names nothing, so open pins are taken from the
# database and passed over.
set open_pins [dict create]
foreach inst [[ord::get_db_block] getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] eq "NULL" && [[$iterm getMTerm] getSigType] eq "SIGNAL"} {
      dict set open_pins "[$inst getName]/[[$iterm getMTerm] getName]" 1
    }
  }
}
foreach pin [get_pins -of_objects [get_cells -hierarchical *]] {
  if {[dict exists $open_pins [get_full_name $pin]]} {
    continue
  }
  set net_name [get_full_name [get_net -of_objects $pin]]
  set slew [get_property $pin slew_max]
  if {$slew eq "" || $slew eq "INF"} {
    continue
  }
  incr read
  set kind [expr {[dict exists $clock_nets $net_name] ? "clock" : "data"}]
  set bar [expr {$kind eq "clock" ? $clock_bar : $data_bar}]
  dict incr counts $kind
  if {$slew > [lindex [dict get $worst $kind] 0]} {
    dict set worst $kind [list $slew [get_full_name $pin]]
  }
  if {$slew > $bar} {
    dict lappend over $kind [list $slew [get_full_name $pin]]
    dict set nets $kind $net_name 1
  }
}
if {$read == 0 || [dict get $counts clock] == 0} {
  puts "FAIL pins: [dict get $counts data] data and [dict get $counts clock] clock pins read"
  exit 1
}

# REPORT
foreach kind {data clock} {
  set bar [expr {$kind eq "clock" ? $clock_bar : $data_bar}]
  lassign [dict get $worst $kind] slew pin
  puts [format "SLEW %-8s %-6s %-6s %8d %8.3f %8d %8d  %.3f %s" $mode $corner $kind [dict get $counts $kind] $bar \
    [llength [dict get $over $kind]] [dict size [dict get $nets $kind]] $slew $pin]
}
set missed 0
foreach kind {data clock} {
  set list [lsort -real -decreasing -index 0 [dict get $over $kind]]
  if {[llength $list] == 0} {
    continue
  }
  incr missed [llength $list]
  puts ""
  puts "$kind pins over the bar in $mode at $corner, the worst [expr {min($listed, [llength $list])}]:"
  foreach item [lrange $list 0 [expr {$listed - 1}]] {
    puts [format "  %.3f %s" {*}$item]
  }
}
if {$missed > 0} {
  puts "FAIL slew: $missed pins over their bar in $mode at $corner"
  exit 1
}
exit 0
