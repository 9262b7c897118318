include = ["signoff/capon_bf.limits.toml", "signoff/power_sources.toml"]

# The patched copy's design file, which make eco-design writes with paths from the root
design = "build/eco/design.json"

[vars]
flow = "build/flow"

[files]
synth = "build/eco/synth/capon_bf.v"
def = "$flow/capon_bf.restart.def"
gds = "$flow/capon_bf.restart.gds"

# METAL-ONLY CHANGE
# Release 2.2's routed DEF, as make rebuilds it from the frozen sources, is the start. The
# spare gates that the restart uses keep their master and place, so no exception is listed.
# The power grid's top layers carry no signal and must stay as they are.
[frozen]
start = "$flow/capon_bf.final.def"
keep = ["placement", "base_layers", "pins", "pin_order", "outline", "clock_tree"]
layers = ["TopVia1", "TopMetal1", "TopVia2", "TopMetal2"]

# No cell is added or moved, antenna repair included, since a diode would be a new cell.
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

# MODES
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/capture.sdc"]

# MACROS
# The kit's own Liberty, as the set-up script copies it: the flow platform's copy gives
# A_DOUT a capacitance limit a thousand times too small.
[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"
lib = { slow = "build/kit/ihp-sg13g2/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C.lib", typical = "build/kit/ihp-sg13g2/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_typ_1p20V_25C.lib", fast = "build/kit/ihp-sg13g2/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_fast_1p32V_m55C.lib" }

[[macro]]
name = "RM_IHPSG13_1P_64x64_c2_bm_bist"
lib = { slow = "build/kit/ihp-sg13g2/lib/RM_IHPSG13_1P_64x64_c2_bm_bist_slow_1p08V_125C.lib", typical = "build/kit/ihp-sg13g2/lib/RM_IHPSG13_1P_64x64_c2_bm_bist_typ_1p20V_25C.lib", fast = "build/kit/ihp-sg13g2/lib/RM_IHPSG13_1P_64x64_c2_bm_bist_fast_1p32V_m55C.lib" }

# POWER
# The feed points of release 2.2 (signoff/power_sources.toml), rebuilt from the changed DEF by
# make eco-power-sources: the grid is not touched.
[[rebuilt]]
committed = "signoff/power_sources.toml"
built = "$flow/restart_power_sources.toml"

# SCAN
[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped and stitched after the floorplan; the RTL declares the ports and ties scan_out low"

# CLOCK-DOMAIN CROSSINGS
[[crossing]]
scheme = "synchroniser"
from = ["u_fifo.core_hold", "u_fifo.in_alive", "u_fifo.read_gray", "u_fifo.write_gray"]
reason = "the input FIFO's Gray pointers and its two link flags, each through a two-flop sync_cell"

[[crossing]]
scheme = "reset"
from = ["rst_in_n"]
to = ["u_rst_in.stage1", "u_rst_in.stage2"]
modes = ["func"]
reason = "the input reset pin, asserted asynchronously and released through its own synchroniser"

[[crossing]]
scheme = "reset"
from = ["rst_core_n"]
to = ["u_rst_core.stage1", "u_rst_core.stage2"]
modes = ["func"]
reason = "the core reset pin, asserted asynchronously and released through its own synchroniser"

[[crossing]]
scheme = "other"
from = ["rst_in_n", "rst_core_n"]
modes = ["shift", "capture"]
reason = "in scan shift and capture the reset pins bypass the synchronisers; the tester holds them inactive in shift and drives them as timed inputs of their own domain in capture"

[[crossing]]
scheme = "qualified"
from = ["u_fifo.g_entry[*].entry"]
reason = "FIFO words, read only after the synchronised write pointer shows them written"

# REGISTERS THAT SYNTHESIS RESTRUCTURED
# The register-by-register comparison with the RTL cannot pair these after synthesis.
# The equivalence proof of the netlist against the RTL covers them.
[[retimed]]
registers = ["u_engine.u_recip.*", "u_engine.recip_out_tag", "u_engine.recip_out_valid", "u_engine.chain_time", "u_engine.chain_active", "u_engine.ctx_word", "u_engine.ctx_k_ready", "u_engine.ctx_chained", "u_engine.ctx_busy", "u_engine.exp_capture", "u_scan.product", "u_scan.product_exponent", "u_scan.product_gate_last", "u_scan.product_valid", "u_scan.product_vector", "u_scan.recip_wait", "u_scan.fifo_push", "scan_recip_value", "scan_recip_valid"]
reason = "synthesis merged or re-encoded these registers; the netlist is proved equal to the RTL by the project's equivalence check"

# HAND-OFF VIEWS
# make eco-handoff builds them from the changed layout; make eco-handoff-update copies them here.
[[rebuilt]]
committed = "handoff/restart/capon_bf.lef"
built = "build/handoff_restart/capon_bf.lef"

[[rebuilt]]
committed = "handoff/restart/capon_bf_slow.lib"
built = "build/handoff_restart/capon_bf_slow.lib"

[[rebuilt]]
committed = "handoff/restart/capon_bf_typ.lib"
built = "build/handoff_restart/capon_bf_typ.lib"

[[rebuilt]]
committed = "handoff/restart/capon_bf_fast.lib"
built = "build/handoff_restart/capon_bf_fast.lib"

[[rebuilt]]
committed = "handoff/restart/capon_bf_pins.csv"
built = "build/handoff_restart/capon_bf_pins.csv"
