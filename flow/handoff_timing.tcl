# DESIGN OR MODEL
# The block is timed on its routed database. The model is timed as the top sees it,
# as one cell in a wrapper, under the block's clocks and port loads.
set side $::env(HANDOFF_SIDE)
set figures [open $::env(HANDOFF_FIGURES) w]
if {$side eq "block"} {
  source [file join [file dirname [info script]] handoff_design.tcl]
  set boundary [open $::env(HANDOFF_BOUNDARY) w]
  foreach clock [all_clocks] {
    set sources [lmap pin [get_property $clock sources] {get_full_name $pin}]
    puts $boundary "create_clock -name [get_name $clock] -period [get_property $clock period] -waveform {[lmap edge [$clock waveform] {sta::time_sta_ui $edge}]} \[get_ports {$sources}\]"
  }
  foreach port [all_outputs] {
    foreach kind {pin wire} {
      set load [sta::port_ext_${kind}_cap $port max]
      if {$load > 0} {
        puts $boundary "set_load -${kind}_load [sta::capacitance_sta_ui $load] \[get_ports {[get_full_name $port]}\]"
      }
    }
  }
  close $boundary
} elseif {$side eq "model"} {
  read_liberty $::env(HANDOFF_MODEL)
  read_verilog $::env(HANDOFF_WRAPPER)
  link_design $::env(HANDOFF_WRAPPER_TOP)
  read_sdc $::env(HANDOFF_BOUNDARY)
  set_propagated_clock [all_clocks]
} else {
  error "HANDOFF_SIDE must be block or model"
}

proc record {port kind clock edge seconds} {
  puts $::figures [join [list FIGURE $port $kind $clock $edge [format %.5f [expr {$seconds * 1e9}]]] \t]
}

proc launch_clock {end} {
  set clock [get_property $end startpoint_clock]
  return [expr {$clock eq "" || $clock eq "NULL" ? "" : [get_name $clock]}]
}

# PORT FIGURES
# Each port is timed against one clock at a time, from a delay of zero at the
# port, as the model's arcs are. Setup and hold hold the capture clock's latency
# and the library check; clock to output holds the launch clock's latency. A path
# from a port shares no clock path with its capture, so it has no pessimism removal.
foreach name $::env(HANDOFF_PORTS) {
  set port [get_ports $name]
  if {[llength $port] != 1} {
    puts $figures "MISSING\t$name"
    continue
  }
  set direction [get_property $port direction]
  foreach clock [all_clocks] {
    set clock_name [get_name $clock]
    if {$direction eq "input"} {
      set_input_delay 0 -clock $clock $port
      foreach edge {rise fall} {
        foreach {delay kind} {max setup min hold} {
          set worst ""
          foreach end [sta::find_timing_paths -${edge}_from $port -path_delay $delay \
                         -group_path_count 100000 -endpoint_path_count 1] {
            if {![$end is_check] || [launch_clock $end] ne $clock_name || [$end target_clk] eq "NULL" ||
                [get_name [$end target_clk]] ne $clock_name} {
              continue
            }
            set arrival [$end data_arrival_time]
            set latency [$end target_clk_delay]
            if {$kind eq "setup"} {
              set value [expr {$arrival + [$end margin] - $latency}]
            } else {
              set value [expr {$latency + [$end margin] - $arrival}]
            }
            if {$worst eq "" || $value > $worst} {
              set worst $value
            }
          }
          if {$worst ne ""} {
            record $name $kind $clock_name $edge $worst
          }
        }
      }
    } else {
      set_output_delay 0 -clock $clock $port
      foreach edge {rise fall} {
        foreach {delay kind} {max clock_to_output_max min clock_to_output_min} {
          set worst ""
          foreach end [sta::find_timing_paths -${edge}_to $port -path_delay $delay \
                         -group_path_count 1000 -endpoint_path_count 1000 -unique_paths_to_endpoint] {
            if {![$end is_output_delay] || [launch_clock $end] ne $clock_name} {
              continue
            }
            set value [$end data_arrival_time]
            if {$worst eq "" || ($delay eq "max" && $value > $worst) || ($delay eq "min" && $value < $worst)} {
              set worst $value
            }
          }
          if {$worst ne ""} {
            record $name $kind $clock_name $edge $worst
          }
        }
      }
    }
  }
}
close $figures
