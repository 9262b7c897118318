# CLOCKS
# Stuck-at capture of full scan: both clocks come from the tester at 25 MHz, as
# in shift.
set core_period 40.0
set in_period 40.0
create_clock -name clk_core -period $core_period [get_ports clk_core]
create_clock -name clk_in -period $in_period [get_ports clk_in]
set_clock_uncertainty -setup 1.2 [get_clocks clk_core]
set_clock_uncertainty -setup 1.2 [get_clocks clk_in]
set_clock_uncertainty -hold 0.05 [get_clocks {clk_core clk_in}]

# MODE
# Scan capture: every register takes its functional input and the clock gates
# follow their functional enables, while the reset pins reach the registers past
# the synchronisers as in shift. scan_en is timed as an input (below), since the
# tester changes it between the last shift edge and the capture edge.
set_case_analysis 1 [get_ports scan_mode]

# DERATES
set_timing_derate -early 0.95 -cell_delay -net_delay
set_timing_derate -late 1.05 -cell_delay -net_delay

# PORT ENVIRONMENT
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]
set_load 0.020 [all_inputs]

# DESIGN RULES
# The bars of the functional mode, on the same layout: 0.85 ns on data, a tenth of
# the clk_core period, and 0.2 ns on clocks (reasons in the func constraints).
set_max_transition 0.85 [current_design]
set_max_transition 0.2 -clock_path [all_clocks]

# INPUT STREAM (clk_in)
source /opt/signoff/sdc.tcl
set in_clock [at_mean_arrival clk_in]
set stream_in [get_ports {s_axis_tdata[*] s_axis_tvalid s_axis_tlast}]
set_input_delay {*}$in_clock -max [expr {0.4 * $in_period}] $stream_in
set_input_delay {*}$in_clock -min 0.0 $stream_in
set_output_delay {*}$in_clock -max [expr {0.4 * $in_period}] [get_ports s_axis_tready]
set_output_delay {*}$in_clock -min 0.0 [get_ports s_axis_tready]

# OUTPUT STREAM (clk_core)
set core_clock [at_mean_arrival clk_core]
set stream_out [get_ports {m_axis_tdata[*] m_axis_tvalid m_axis_tlast}]
set_output_delay {*}$core_clock -max [expr {0.4 * $core_period}] $stream_out
set_output_delay {*}$core_clock -min 0.0 $stream_out
set_input_delay {*}$core_clock -max [expr {0.4 * $core_period}] [get_ports m_axis_tready]
set_input_delay {*}$core_clock -min 0.0 [get_ports m_axis_tready]

# SCAN PORTS
# Chains 0 to 10 hold clk_core registers and chain 11 the clk_in registers. In
# capture the scan inputs reach no register, and the scan outputs show the last
# flop of each chain.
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

# SCAN ENABLE
# scan_en reaches the scan flops and clock gates of both domains, so it has a
# delay against each clock, and its paths into clk_in registers are timed at
# clk_in rather than under the crossing bound below.
set_input_delay {*}$core_clock -max [expr {0.4 * $core_period}] [get_ports scan_en]
set_input_delay {*}$core_clock -min 0.0 [get_ports scan_en]
set_input_delay {*}$in_clock -max [expr {0.4 * $in_period}] -add_delay [get_ports scan_en]
set_input_delay {*}$in_clock -min 0.0 -add_delay [get_ports scan_en]

# RESETS
# In capture the tester drives each reset pin as a data input of its own domain:
# rst_core_n reaches the clk_core registers and rst_in_n the clk_in registers,
# through the synchroniser bypass and into the synchronisers themselves. Both
# are timed like the other ports, so recovery and removal are checked at every
# register that they reach.
set_input_delay {*}$core_clock -max [expr {0.4 * $core_period}] [get_ports rst_core_n]
set_input_delay {*}$core_clock -min 0.0 [get_ports rst_core_n]
set_input_delay {*}$in_clock -max [expr {0.4 * $in_period}] [get_ports rst_in_n]
set_input_delay {*}$in_clock -min 0.0 [get_ports rst_in_n]

# INPUT FIFO CROSSING
# Apart from scan_en (below), every path between the two clocks belongs to the
# input FIFO, and no scan chain crosses. The tester pulses one of the two clocks in each capture cycle, as for
# any two unrelated clocks: a crossing path is then launched at the last shift
# edge and captured by the other clock while its launching register holds, so it
# has no hold race. The paths keep their functional bound of one clk_core period
# (8.51 ns), and no hold check.
set_max_delay -ignore_clock_latency 8.51 -from [get_clocks clk_in] -to [get_clocks clk_core]
set_max_delay -ignore_clock_latency 8.51 -from [get_clocks clk_core] -to [get_clocks clk_in]
set_false_path -hold -from [get_clocks clk_in] -to [get_clocks clk_core]
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_in]

# scan_en reaches the scan flops and clock gates of both domains, and its delay
# against either clock reaches the registers of the other too. Its paths are
# bounded by one capture period, input delay included, at the registers of each
# clock, and not by the FIFO's bound above, which its 16 ns input delay alone
# would exceed. Hold into each domain is checked against that domain's delay.
set_max_delay -ignore_clock_latency $in_period -from [get_ports scan_en] -to [get_clocks clk_in]
set_max_delay -ignore_clock_latency $core_period -from [get_ports scan_en] -to [get_clocks clk_core]
