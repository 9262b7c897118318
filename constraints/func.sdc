# CLOCKS
set core_period 8.51
set in_period 12.5
create_clock -name clk_core -period $core_period [get_ports clk_core]
create_clock -name clk_in -period $in_period [get_ports clk_in]
set_clock_uncertainty -setup 0.256 [get_clocks clk_core]
set_clock_uncertainty -setup 0.375 [get_clocks clk_in]
set_clock_uncertainty -hold 0.05 [get_clocks {clk_core clk_in}]

# MODE
# Functional mode: scan shift off and the reset synchronisers in the reset path.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports scan_mode]

# DERATES
set_timing_derate -early 0.95 -cell_delay -net_delay
set_timing_derate -late 1.05 -cell_delay -net_delay

# PORT ENVIRONMENT
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]
set_load 0.020 [all_inputs]

# DESIGN RULES
# Data: 0.85 ns, a tenth of the clk_core period. The library is characterised to
# 2.5 ns, but at the slow corner the scan flop's setup time grows by about a third
# of the data slew (0.32 ns at 0.02 ns, 0.49 ns at 0.52 ns, 0.61 ns at 1.26 ns),
# and every cell's delay grows with the slew at its input. On the layout of
# release 1.0 the worst setup path ended in a slew of 1.51 ns.
set_max_transition 0.85 [current_design]
# Clocks: 0.2 ns at every corner. Sign-off holds the clock pins to 0.15 ns at the
# typical corner, and on the layout of release 1.0 the slow corner's clock slews
# were 1.57 times the typical ones (0.116 ns against 0.074 ns at the worst pin),
# so 0.2 ns at the slow corner keeps the typical ones near 0.13 ns.
set_max_transition 0.2 -clock_path [all_clocks]

# INPUT STREAM (clk_in)
source /opt/signoff/sdc.tcl
set in_clock [at_mean_arrival clk_in]
set stream_in [get_ports {s_axis_tdata[*] s_axis_tvalid s_axis_tlast}]
set_input_delay {*}$in_clock -max 5.0 $stream_in
set_input_delay {*}$in_clock -min 0.0 $stream_in
set_output_delay {*}$in_clock -max 5.0 [get_ports s_axis_tready]
set_output_delay {*}$in_clock -min 0.0 [get_ports s_axis_tready]

# OUTPUT STREAM (clk_core)
set core_clock [at_mean_arrival clk_core]
set stream_out [get_ports {m_axis_tdata[*] m_axis_tvalid m_axis_tlast}]
set_output_delay {*}$core_clock -max 4.0 $stream_out
set_output_delay {*}$core_clock -min 0.0 $stream_out
set_input_delay {*}$core_clock -max 4.0 [get_ports m_axis_tready]
set_input_delay {*}$core_clock -min 0.0 [get_ports m_axis_tready]

# SCAN PORTS
# Chains 0 to 10 hold clk_core registers and chain 11 the clk_in registers.
set core_chains [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10]}]
set core_chain_ends [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10]}]
set_input_delay {*}$core_clock -max [expr {0.4 * $core_period}] $core_chains
set_input_delay {*}$core_clock -min 0.0 $core_chains
set_output_delay {*}$core_clock -max [expr {0.4 * $core_period}] $core_chain_ends
set_output_delay {*}$core_clock -min 0.0 $core_chain_ends
set_input_delay {*}$in_clock -max [expr {0.4 * $in_period}] [get_ports {scan_in[11]}]
set_input_delay {*}$in_clock -min 0.0 [get_ports {scan_in[11]}]
set_output_delay {*}$in_clock -max [expr {0.4 * $in_period}] [get_ports {scan_out[11]}]
set_output_delay {*}$in_clock -min 0.0 [get_ports {scan_out[11]}]

# RESETS
# Both resets are asynchronous and, in functional mode, reach only the reset
# synchroniser of their own domain. A bound of one clk_core period keeps their
# assertion and release within one cycle of either clock. Removal is not checked
# on an asynchronous input.
set resets [get_ports {rst_core_n rst_in_n}]
set_max_delay -ignore_clock_latency $core_period -from $resets
set_false_path -hold -from $resets

# INPUT FIFO CROSSING
# Every path between the two clocks belongs to the input FIFO: Gray pointers and
# the two link flags into sync_cell first stages, and FIFO words read under the
# synchronised write pointer. A bound of one clk_core period keeps the bits of a
# pointer within one capture of each other and lets a word settle before the
# pointer that exposes it has passed the synchroniser. Hold is meaningless
# between unrelated clocks.
set_max_delay -ignore_clock_latency $core_period -from [get_clocks clk_in] -to [get_clocks clk_core]
set_max_delay -ignore_clock_latency $core_period -from [get_clocks clk_core] -to [get_clocks clk_in]
set_false_path -hold -from [get_clocks clk_in] -to [get_clocks clk_core]
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_in]
