include = ["signoff/capon_bf.limits.toml", "signoff/power_sources.toml"]
design = "design.json"

[vars]
flow = "build/flow"

[files]
synth = "build/synth/capon_bf.v"
def = "$flow/capon_bf.final.def"
gds = "$flow/capon_bf.gds"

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
# The feed points (signoff/power_sources.toml) are where the receiver top's TopMetal2
# straps cross the block's TopMetal1 straps, rebuilt from the final DEF by make power-sources.
[[rebuilt]]
committed = "signoff/power_sources.toml"
built = "$flow/power_sources.toml"

# The sustained workload run without its appended case, over the whole run, as release
# 2.2's power figure was counted
[power]
workload = "+test=workload"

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

# The SRAM macros' enables (u_steering.enable and write, u_bank*.rank_enable and rank_write)
# take the synchronised core reset at a clk_core edge, and the macros' address and data
# registers have no reset, so no macro pin moves between edges. They form no crossing of
# their own, and their reason stands in the core reset's entry.
[[crossing]]
scheme = "reset"
from = ["rst_core_n"]
to = ["u_rst_core.stage1", "u_rst_core.stage2"]
modes = ["func"]
reason = "the core reset pin, asserted asynchronously and released through its own synchroniser; it reaches the SRAM macros' pins only through enables cleared at a clk_core edge, so a write registered before the reset completes with its own address and data"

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
# The equivalence proof of the netlist against the RTL (make equiv) covers them.
[[retimed]]
registers = ["u_engine.u_recip.*", "u_engine.recip_out_tag", "u_engine.recip_out_valid", "u_engine.chain_time", "u_engine.chain_active", "u_engine.ctx_word", "u_engine.ctx_k_ready", "u_engine.ctx_chained", "u_engine.ctx_busy", "u_engine.exp_capture", "u_scan.product", "u_scan.product_exponent", "u_scan.product_gate_last", "u_scan.product_valid", "u_scan.product_vector", "u_scan.recip_wait", "u_scan.fifo_push", "scan_recip_value", "scan_recip_valid"]
reason = "synthesis merged or re-encoded these registers; the netlist is proved equal to the RTL by the project's equivalence check"

# HAND-OFF VIEWS
# make handoff builds them from the routed layout; make handoff-update copies them here.
[[rebuilt]]
committed = "handoff/capon_bf.lef"
built = "build/handoff/capon_bf.lef"

[[rebuilt]]
committed = "handoff/capon_bf_slow.lib"
built = "build/handoff/capon_bf_slow.lib"

[[rebuilt]]
committed = "handoff/capon_bf_typ.lib"
built = "build/handoff/capon_bf_typ.lib"

[[rebuilt]]
committed = "handoff/capon_bf_fast.lib"
built = "build/handoff/capon_bf_fast.lib"

[[rebuilt]]
committed = "handoff/capon_bf_pins.csv"
built = "build/handoff/capon_bf_pins.csv"
