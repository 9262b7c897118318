kind = "block"
kit = "ihp-sg13g2"
cells = 64000                  # ceiling: twice the estimate of 32,000 cells

[limits]
ir_drop_pct = 3.0              # static drop per rail

[routing]
top_layer = "Metal5"           # signals on Metal1 to Metal5
top_supply_layer = "TopMetal1" # grid on Metal5 and TopMetal1; TopMetal2 belongs to the chip

# Clocks: 117.5 MHz core and 80 MHz input in functional mode, 25 MHz from the tester in
# scan shift and in stuck-at scan capture. Setup uncertainty 3% of each period, hold
# uncertainty 50 ps.
[[timing.clock]]
name = ["clk_core"]
modes = ["func"]
period_ns = 8.51
uncertainty_ns = [0.05, 0.256]

[[timing.clock]]
name = ["clk_in"]
modes = ["func"]
period_ns = 12.5
uncertainty_ns = [0.05, 0.375]

[[timing.clock]]
name = ["*"]
modes = ["shift", "capture"]
period_ns = 40.0
uncertainty_ns = [0.05, 1.2]

# Input stream on clk_in: 5.0 ns outside the block, both directions.
[[timing.port]]
name = ["s_axis_*"]
modes = ["func"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

# Output stream on clk_core: 4.0 ns outside the block, both directions.
[[timing.port]]
name = ["m_axis_*"]
modes = ["func"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

# Scan ports in every mode, and every port in scan shift and capture: 40% of the period
# outside the block.
[[timing.port]]
name = ["scan_*"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]

[[timing.port]]
name = ["*"]
modes = ["shift", "capture"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]

# Every port, every mode: driven and loaded as inside the receiver top.
[[timing.port]]
name = ["*"]
driver = "sg13g2_buf_4"
load_ff = 20.0

# Throughput from the sustained workload run of the bench.
[[goal]]
figure = "bench_update_cycles"  # FIGURE update_cycles: core cycles per gate update, sustained
max = 32

[[goal]]
figure = "bench_dwell_cycles"   # FIGURE dwell_cycles: 16-pulse dwell of 48 gates, scan and output included
max = 40000

# Outline of release 2.0, fixed at its RTL freeze: die 2,540.16 x 1,814.40 um (1.4:1) from 56%
# starting utilization.
[[goal]]
figure = "die_area_um2"
max = 4608867
