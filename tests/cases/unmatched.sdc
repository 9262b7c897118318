create_clock -name clk_core -period 8.51 [get_ports clk_core]
create_clock -name clk_in -period 12.5 [get_ports clk_in]

# A port that the block does not have, and output ports left without a delay
set_input_delay -clock clk_core 1.0 [get_ports {m_axis_tready no_such_port}]
set_output_delay -clock clk_core 1.0 [get_ports {m_axis_tdata[*]}]
