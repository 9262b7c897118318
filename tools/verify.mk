# SETTINGS
EQCHECK ?= eqcheck
POPPY ?= poppy
VERIFY_DIR ?= build/verify
VERIFY_THREADS ?= 4
EQUIV_BUDGET_S ?= 600
LATENCY_BOUND ?= 56

# Netlists written from the last database of the CI flow and from the routed one after
# the ECO, both with stitched chains
PLACED_NETLIST = $(VERIFY_DIR)/capon_bf.global_place.v
FINAL_NETLIST = $(VERIFY_DIR)/capon_bf.final.v
SCAN_NETLIST ?= $(PLACED_NETLIST)
SCAN_RUN ?= scan_shift

VERIFY_KIT_REF ?= $(PDK_ROOT)/ihp-sg13g2/libs.ref
VERIFY_MODELS = $(VERIFY_KIT_REF)/sg13g2_sram/verilog/RM_IHPSG13_1P_512x64_c2_bm_bist.v \
	$(VERIFY_KIT_REF)/sg13g2_sram/verilog/RM_IHPSG13_1P_64x64_c2_bm_bist.v \
	$(VERIFY_KIT_REF)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
	$(VERIFY_KIT_REF)/sg13g2_stdcell/verilog/sg13g2_udp.v \
	$(VERIFY_KIT_REF)/sg13g2_stdcell/verilog/sg13g2_stdcell.v
VERIFY_SIM = $(POPPY) sim --timescale 1ns/1ps --threads $(VERIFY_THREADS) --build-threads $(VERIFY_THREADS)

VERIFY_LIBS = sg13g2_stdcell_slow_1p08V_125C.lib \
	RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C.lib \
	RM_IHPSG13_1P_64x64_c2_bm_bist_slow_1p08V_125C.lib

.PHONY: placed-netlist final-netlist equiv equiv-final equiv-fault scan-shift scan-shift-final \
	scan-shift-fault four-state four-state-fault latency latency-fault verify verify-faults

verify: equiv scan-shift four-state latency
verify-faults: equiv-fault scan-shift-fault four-state-fault latency-fault

# NETLISTS FROM THE LAYOUT
#   $(1) database, $(2) netlist
define write_netlist
	@mkdir -p $(VERIFY_DIR)
	@test -s $(1) || { echo "FAIL: no database $(1)"; exit 1; }
	NETLIST_DB=$(1) NETLIST_FILE=$(2) $(OPENROAD_EXE) -no_init -exit -threads $(VERIFY_THREADS) \
	  scripts/write_netlist.tcl > $(2).log 2>&1 || { tail -5 $(2).log; exit 1; }
endef

placed-netlist: global-place
	$(call write_netlist,$(FLOW_RESULTS)/3_3_place_gp.odb,$(PLACED_NETLIST))

final-netlist: eco
	$(call write_netlist,$(ECO_RESULTS)/6_final.odb,$(FINAL_NETLIST))

$(PLACED_NETLIST): placed-netlist

# EQUIVALENCE
# A netlist of the layout is proved equal to the RTL in two steps: the synthesized
# netlist against the RTL, guided by the synthesis stages, and then the layout's
# netlist against the synthesized one, register by register. A direct proof of the
# placed netlist against the RTL ran out of time on one revision of the engine, where
# both steps together took under half a minute.
#
# eqcheck refuses paths through the build link and inputs in its own folder, so each
# step runs in the real folder with its inputs one level below. The scan outputs are
# taken off both sides, and scan_en and scan_mode are held at 0.

# Job keys of both steps
define equiv_keys
	  echo "verilog_design1_top: '$(SYNTH_TOP)'"; \
	  echo "verilog_design2_top: '$(SYNTH_TOP)'"; \
	  echo "liberty_files: [$$(for lib in $(VERIFY_LIBS); do printf "'%s', " "$$(realpath $(KIT_PLATFORM)/lib/$$lib)"; done | sed 's/, $$//')]"; \
	  echo "clock: ['clk_core', 'clk_in']"; \
	  echo "control_rule: off"; \
	  echo "constants: {scan_en: 0, scan_mode: 0}"; \
	  echo "threads: $(VERIFY_THREADS)"; \
	  echo "budget_wall_s: $(EQUIV_BUDGET_S)"; \
	  echo "report_json: 'report.json'"; \
	  echo "log_file: 'eqcheck.log'";
endef

#   $(1) folder
define equiv_run
	@start=$$(date +%s); folder=$$(realpath $(1)) || exit 1; cd $$folder || exit 1; \
	$(EQCHECK) --config job.yaml > run.log 2>&1; \
	echo $$? > status; echo $$(( $$(date +%s) - start )) > seconds
endef

# Synthesized netlist against the RTL
#   $(1) folder, $(2) synthesized netlist
define equiv_rtl
	@rm -rf $(1) && mkdir -p $(1)/inputs
	@test -s $(2) || { echo "FAIL equivalence: no netlist $(2)"; exit 1; }
	@test -f $(SYNTH_DIR)/stages/hints.lec || { echo "FAIL equivalence: no synthesis stages in $(SYNTH_DIR)/stages"; exit 1; }
	$(GATESYN) ref --top $(SYNTH_TOP) $(foreach lib,$(VERIFY_LIBS),--lib $(KIT_PLATFORM)/lib/$(lib)) \
	  $(foreach folder,$(SYNTH_INCLUDES),-I $(folder)) -G LANES=$(LANES) --remove-port scan_out \
	  --findings $(1)/inputs/ref.findings -o $(1)/inputs/ref.v $(SYNTH_FILES) > $(1)/ref.log 2>&1 \
	  || { tail -5 $(1)/ref.log; echo "FAIL equivalence: the reference was not written"; exit 1; }
	$(PYTHON) scripts/strip_ports.py --top $(SYNTH_TOP) --port scan_out $(2) $(1)/inputs/net.v
	@cp -al $(SYNTH_DIR)/stages $(1)/inputs/stages 2>/dev/null || cp -a $(SYNTH_DIR)/stages $(1)/inputs/stages
	@{ echo "input_paths:"; \
	  echo "  - ['inputs/ref.v', 'inputs/ref.v.boxes']"; \
	  echo "  - ['inputs/net.v', 'inputs/ref.v.boxes']"; \
	  echo "mode: replace"; \
	  echo "golden_x: free"; \
	  echo "coarse_cells: true"; \
	  echo "hints: ['inputs/stages']"; \
	$(equiv_keys) } > $(1)/job.yaml
	$(call equiv_run,$(1))
endef

# Netlist of the layout against the synthesized netlist, register by register
#   $(1) folder, $(2) synthesized netlist, $(3) netlist of the layout, $(4) any word
#   where a change after routing took spares
# The layout's spare cells have no partner in the synthesized netlist. They are
# dropped from the layout's copy, and the scan data pins behind a spare flop take
# 0, which scan_en at 0 leaves unread. The chains are shifted by scan-shift. Spares
# that a change took are logic, and stay.
define equiv_layout
	@rm -rf $(1) && mkdir -p $(1)/inputs
	@test -s $(2) -a -s $(3) || { echo "FAIL equivalence: no netlist $(2) or $(3)"; exit 1; }
	$(PYTHON) scripts/strip_ports.py --top $(SYNTH_TOP) --port scan_out $(2) $(1)/inputs/synthesized.v
	$(PYTHON) scripts/strip_ports.py --top $(SYNTH_TOP) --port scan_out $(3) $(1)/inputs/with_spares.v
	$(PYTHON) scripts/drop_spares.py $(if $(4),--used $(1)/used_spares.txt) $(1)/inputs/with_spares.v $(1)/inputs/net.v
	@{ echo "input_paths: ['inputs/synthesized.v', 'inputs/net.v']"; \
	$(equiv_keys) } > $(1)/job.yaml
	$(call equiv_run,$(1))
endef

# Netlist of a layout changed after synthesis against the RTL, in one step
#   $(1) folder, $(2) netlist of the layout, $(3) RTL files
# No synthesis stages lead from this RTL to the layout, so the registers are free
# (mode replace). Spares that the change took are logic and stay, the others are dropped.
define equiv_direct
	@rm -rf $(1) && mkdir -p $(1)/inputs
	@test -s $(2) || { echo "FAIL equivalence: no netlist $(2)"; exit 1; }
	@test -n "$(strip $(3))" || { echo "FAIL equivalence: no RTL files"; exit 1; }
	$(GATESYN) ref --top $(SYNTH_TOP) $(foreach lib,$(VERIFY_LIBS),--lib $(KIT_PLATFORM)/lib/$(lib)) \
	  $(foreach folder,$(SYNTH_INCLUDES),-I $(folder)) -G LANES=$(LANES) --remove-port scan_out \
	  --findings $(1)/inputs/ref.findings -o $(1)/inputs/ref.v $(3) > $(1)/ref.log 2>&1 \
	  || { tail -5 $(1)/ref.log; echo "FAIL equivalence: the reference was not written"; exit 1; }
	$(PYTHON) scripts/strip_ports.py --top $(SYNTH_TOP) --port scan_out $(2) $(1)/inputs/with_spares.v
	$(PYTHON) scripts/drop_spares.py --used $(1)/used_spares.txt $(1)/inputs/with_spares.v $(1)/inputs/net.v
	@{ echo "input_paths:"; \
	  echo "  - ['inputs/ref.v', 'inputs/ref.v.boxes']"; \
	  echo "  - ['inputs/net.v', 'inputs/ref.v.boxes']"; \
	  echo "mode: replace"; \
	  echo "golden_x: free"; \
	  echo "coarse_cells: true"; \
	$(equiv_keys) } > $(1)/job.yaml
	$(call equiv_run,$(1))
endef

# Prints the verdict, and fails unless eqcheck ended with the expected exit and verdict
#   $(1) folder, $(2) exit, $(3) verdict, $(4) step
define equiv_expect
	@status=$$(cat $(1)/status); seconds=$$(cat $(1)/seconds); \
	verdict=$$(grep -m 1 'Verdict:' $(1)/run.log | sed 's/^.*Verdict: //'); \
	echo "$(4): $${verdict:-$$(tail -1 $(1)/run.log)} ($$seconds s)"; \
	if [ "$$status" != $(2) ] || ! grep -q 'Verdict: $(3) ' $(1)/run.log; then \
	  echo "FAIL $@: eqcheck exit $$status in $(1), expected $(2) (1 different, 2 no answer, 3 to 5 refused or could not run)"; exit 1; \
	fi
endef

# Fails unless a difference that eqcheck found lies at the named point
#   $(1) folder, $(2) start of the point's name
define equiv_differs_at
	@grep -q 'Found difference for PO: $(2)' $(1)/run.log \
		|| { echo "FAIL $@: eqcheck found no difference at $(2) in $(1)"; exit 1; }
endef

# Fails unless eqcheck saw the planted change: a difference, or no answer whose diagnosis
# names the changed place as a point that differs or a suspect. A change that only a
# long run of packets shows at the ports ends without an answer in mode replace.
#   $(1) folder, $(2) name that the diagnosis must hold, $(3) step
define equiv_refused
	@status=$$(cat $(1)/status); seconds=$$(cat $(1)/seconds); \
	verdict=$$(grep -m 1 'Verdict:' $(1)/run.log | sed 's/^.*Verdict: //'); \
	echo "$(3): $${verdict:-$$(tail -1 $(1)/run.log)} ($$seconds s)" | cut -c1-240; \
	named=$$(grep -E 'diagnosis: (points that differ|suspect)' $(1)/run.log | grep -F '$(2)' | head -1 | sed 's/^.*diagnosis: //'); \
	if [ "$$status" = 1 ] && grep -q 'Verdict: NOT-EQUIVALENT ' $(1)/run.log; then \
	  echo "  refused as different"; \
	elif [ "$$status" = 2 ] && [ -n "$$named" ]; then \
	  echo "  no answer, and the diagnosis names it: $$named" | cut -c1-240; \
	else \
	  echo "FAIL $@: eqcheck exit $$status in $(1), and no diagnosis names $(2)"; exit 1; \
	fi
endef

equiv: placed-netlist
	$(call equiv_rtl,$(VERIFY_DIR)/equiv/synthesis,$(FLOW_NETLIST))
	$(call equiv_expect,$(VERIFY_DIR)/equiv/synthesis,0,EQUIVALENT,synthesized netlist against the RTL)
	$(call equiv_layout,$(VERIFY_DIR)/equiv/layout,$(FLOW_NETLIST),$(PLACED_NETLIST))
	$(call equiv_expect,$(VERIFY_DIR)/equiv/layout,0,EQUIVALENT,placed netlist against the synthesized one)
	@echo "PASS equiv: the netlist after global placement equals the RTL ($$(( $$(cat $(VERIFY_DIR)/equiv/synthesis/seconds) + $$(cat $(VERIFY_DIR)/equiv/layout/seconds) )) s)"

equiv-final: final-netlist
	$(call equiv_rtl,$(VERIFY_DIR)/equiv_final/synthesis,$(FLOW_NETLIST))
	$(call equiv_expect,$(VERIFY_DIR)/equiv_final/synthesis,0,EQUIVALENT,synthesized netlist against the RTL)
	$(call equiv_layout,$(VERIFY_DIR)/equiv_final/layout,$(FLOW_NETLIST),$(FINAL_NETLIST))
	$(call equiv_expect,$(VERIFY_DIR)/equiv_final/layout,0,EQUIVALENT,routed netlist against the synthesized one)
	@echo "PASS equiv-final: the routed netlist equals the RTL"

# In copies of both netlists the gate before the D pin of the m_axis_tvalid register
# gets the complementary function, and each step must find it.
equiv-fault: placed-netlist
	@mkdir -p $(VERIFY_DIR)/equiv_fault
	$(PYTHON) scripts/fault_netlist.py --invert-gate '^\\u_output\.m_axis_tvalid' $(FLOW_NETLIST) $(VERIFY_DIR)/equiv_fault/synthesized.v
	$(PYTHON) scripts/fault_netlist.py --invert-gate '^\\u_output\.m_axis_tvalid' $(PLACED_NETLIST) $(VERIFY_DIR)/equiv_fault/placed.v
	$(call equiv_rtl,$(VERIFY_DIR)/equiv_fault/synthesis,$(VERIFY_DIR)/equiv_fault/synthesized.v)
	$(call equiv_expect,$(VERIFY_DIR)/equiv_fault/synthesis,1,NOT-EQUIVALENT,changed synthesized netlist against the RTL)
	$(call equiv_layout,$(VERIFY_DIR)/equiv_fault/layout,$(FLOW_NETLIST),$(VERIFY_DIR)/equiv_fault/placed.v)
	$(call equiv_expect,$(VERIFY_DIR)/equiv_fault/layout,1,NOT-EQUIVALENT,changed placed netlist against the synthesized one)
	@echo "PASS equiv-fault: both steps found the changed gate"

# SCAN SHIFT
# The chains are traced in the netlist, and their lengths go to the bench as plusargs.
#   $(1) folder, $(2) netlist, $(3) chain plusargs
define scan_shift_run
	$(VERIFY_SIM) --top scan_shift_tb -nospecify tests/scan_shift/scan_shift_tb.sv \
	  $(2) $(VERIFY_MODELS) -f $(3) > $(1)/shift.log 2>&1; echo $$? > $(1)/status
endef

scan-shift: $(SCAN_NETLIST)
	@rm -rf $(VERIFY_DIR)/$(SCAN_RUN) && mkdir -p $(VERIFY_DIR)/$(SCAN_RUN)
	@$(PYTHON) scripts/scan_chains.py --netlist $(SCAN_NETLIST) --plusargs $(VERIFY_DIR)/$(SCAN_RUN)/chains.args \
	  --listing $(VERIFY_DIR)/$(SCAN_RUN)/chains.txt || { echo "FAIL scan-shift: the chains of $(SCAN_NETLIST) are broken"; exit 1; }
	@start=$$(date +%s); \
	$(call scan_shift_run,$(VERIFY_DIR)/$(SCAN_RUN),$(SCAN_NETLIST),$(VERIFY_DIR)/$(SCAN_RUN)/chains.args); \
	seconds=$$(( $$(date +%s) - start )); log=$(VERIFY_DIR)/$(SCAN_RUN)/shift.log; \
	grep -E '^chain [0-9]+:' $$log; \
	if [ "$$(cat $(VERIFY_DIR)/$(SCAN_RUN)/status)" = 0 ] && grep -q '^SCAN SHIFT PASS' $$log && ! grep -q 'SCAN SHIFT FAIL' $$log; then \
	  echo "PASS scan-shift: $(SCAN_NETLIST), $$(grep -m 1 '^SCAN SHIFT PASS' $$log | sed 's/^SCAN SHIFT PASS: //') ($$seconds s)"; \
	else \
	  echo "FAIL scan-shift: $$(grep -m 1 'SCAN SHIFT FAIL\|rror' $$log || tail -1 $$log)"; exit 1; \
	fi

scan-shift-final: final-netlist
	@$(MAKE) --no-print-directory scan-shift SCAN_NETLIST=$(FINAL_NETLIST) SCAN_RUN=scan_shift_final

# The link into the middle flop of chain 9 is cut. The trace must refuse the copy,
# and the bench, given the lengths of the whole netlist, must see the chain fail.
# The bench must also refuse a netlist with a chain more than it drives.
scan-shift-fault: scan-shift
	@rm -rf $(VERIFY_DIR)/scan_shift_fault && mkdir -p $(VERIFY_DIR)/scan_shift_fault
	$(PYTHON) scripts/fault_netlist.py --cut-chain 9 $(SCAN_NETLIST) $(VERIFY_DIR)/scan_shift_fault/cut.v
	@$(PYTHON) scripts/scan_chains.py --netlist $(VERIFY_DIR)/scan_shift_fault/cut.v > $(VERIFY_DIR)/scan_shift_fault/trace.log 2>&1; \
	trace=$$?; sed -n 's/^FAIL /refused by the trace: /p' $(VERIFY_DIR)/scan_shift_fault/trace.log; \
	$(call scan_shift_run,$(VERIFY_DIR)/scan_shift_fault,$(VERIFY_DIR)/scan_shift_fault/cut.v,$(VERIFY_DIR)/$(SCAN_RUN)/chains.args); \
	log=$(VERIFY_DIR)/scan_shift_fault/shift.log; sed -n 's/^chain 9: /refused by the bench: chain 9: /p' $$log; \
	if [ $$trace -eq 1 ] && grep -q '^FAIL chain 9 ' $(VERIFY_DIR)/scan_shift_fault/trace.log \
	  && [ "$$(cat $(VERIFY_DIR)/scan_shift_fault/status)" = 1 ] && grep -q 'SCAN SHIFT FAIL: 1 of' $$log; then \
	  echo "PASS scan-shift-fault: the trace and the shift bench both refused the cut chain"; \
	else \
	  echo "FAIL scan-shift-fault: the cut chain was not refused (trace exit $$trace, bench exit $$(cat $(VERIFY_DIR)/scan_shift_fault/status))"; exit 1; \
	fi
	@mkdir -p $(VERIFY_DIR)/scan_shift_extra
	@{ cat $(VERIFY_DIR)/$(SCAN_RUN)/chains.args; echo "+chain_length_12=4 +chain_inverted_12=0"; } > $(VERIFY_DIR)/scan_shift_extra/chains.args
	@$(call scan_shift_run,$(VERIFY_DIR)/scan_shift_extra,$(SCAN_NETLIST),$(VERIFY_DIR)/scan_shift_extra/chains.args); \
	if [ "$$(cat $(VERIFY_DIR)/scan_shift_extra/status)" != 0 ] && grep -q 'SCAN SHIFT FAIL: the netlist has more than' $(VERIFY_DIR)/scan_shift_extra/shift.log; then \
	  echo "PASS scan-shift-fault: the shift bench refused a thirteenth chain"; \
	else \
	  echo "FAIL scan-shift-fault: a thirteenth chain was not refused"; exit 1; \
	fi

# FOUR-STATE RUN OF THE RTL
#   $(1) folder, $(2) RTL files
define four_state_run
	@start=$$(date +%s); \
	$(VERIFY_SIM) --top four_state_tb -DFUNCTIONAL $(2) $(VERIFY_MODELS) tests/four_state/four_state_tb.sv \
	  > $(1)/run.log 2>&1; echo $$? > $(1)/status; echo $$(( $$(date +%s) - start )) > $(1)/seconds
endef

four-state: $(SYNTH_FILES) tests/four_state/four_state_tb.sv
	@rm -rf $(VERIFY_DIR)/four_state && mkdir -p $(VERIFY_DIR)/four_state
	$(call four_state_run,$(VERIFY_DIR)/four_state,$(SYNTH_FILES))
	@log=$(VERIFY_DIR)/four_state/run.log; grep '^monitor:' $$log; \
	if [ "$$(cat $(VERIFY_DIR)/four_state/status)" = 0 ] && grep -q '^FOUR STATE PASS' $$log && ! grep -q 'FOUR STATE FAIL' $$log; then \
	  echo "PASS four-state: no stream control output unknown from each reset assertion on ($$(cat $(VERIFY_DIR)/four_state/seconds) s)"; \
	else \
	  echo "FAIL four-state: $$(grep -m 1 'FOUR STATE FAIL\|rror' $$log || tail -1 $$log)"; exit 1; \
	fi

# The register of m_axis_tvalid loses its reset in a patched copy of the RTL
four-state-fault: $(SYNTH_FILES) tests/four_state/four_state_tb.sv tests/faults/output_valid_no_reset.patch
	@rm -rf $(VERIFY_DIR)/four_state_fault && mkdir -p $(VERIFY_DIR)/four_state_fault/source
	@tar cf - $(SYNTH_FILES) | tar xf - -C $(VERIFY_DIR)/four_state_fault/source
	patch -s -p1 -d $(VERIFY_DIR)/four_state_fault/source < tests/faults/output_valid_no_reset.patch
	$(call four_state_run,$(VERIFY_DIR)/four_state_fault,$(addprefix $(VERIFY_DIR)/four_state_fault/source/,$(SYNTH_FILES)))
	@log=$(VERIFY_DIR)/four_state_fault/run.log; grep -m 1 ' ns .*: s_axis_tready' $$log | sed 's/^/first unknown sample: /'; \
	if [ "$$(cat $(VERIFY_DIR)/four_state_fault/status)" = 1 ] && grep -q 'FOUR STATE FAIL: a stream control output was unknown' $$log; then \
	  echo "PASS four-state-fault: the run saw m_axis_tvalid unknown without its reset"; \
	else \
	  echo "FAIL four-state-fault: the run passed the RTL without the reset of m_axis_tvalid"; exit 1; \
	fi

# UPDATE LATENCY
#   $(1) folder, $(2) bound
define latency_run
	@rm -rf $(1) && mkdir -p $(1)
	@start=$$(date +%s); \
	$(VERIFY_SIM) --top latency_tb -DFUNCTIONAL $(SYNTH_FILES) $(VERIFY_MODELS) tests/latency/latency_tb.sv \
	  +latency_bound=$(2) > $(1)/run.log 2>&1; echo $$? > $(1)/status; echo $$(( $$(date +%s) - start )) > $(1)/seconds
	@grep '^pulse ' $(1)/run.log || true
endef

latency: $(SYNTH_FILES) tests/latency/latency_tb.sv
	$(call latency_run,$(VERIFY_DIR)/latency,$(LATENCY_BOUND))
	@log=$(VERIFY_DIR)/latency/run.log; \
	if [ "$$(cat $(VERIFY_DIR)/latency/status)" = 0 ] && grep -q '^LATENCY PASS' $$log && ! grep -q 'LATENCY FAIL' $$log; then \
	  echo "PASS latency: $$(grep -m 1 '^LATENCY PASS' $$log | sed 's/^LATENCY PASS: //') ($$(cat $(VERIFY_DIR)/latency/seconds) s)"; \
	else \
	  echo "FAIL latency: $$(grep -m 1 'LATENCY FAIL\|rror' $$log || tail -1 $$log)"; exit 1; \
	fi

# A bound of 40 cycles must fail
latency-fault: $(SYNTH_FILES) tests/latency/latency_tb.sv
	$(call latency_run,$(VERIFY_DIR)/latency_fault,40)
	@log=$(VERIFY_DIR)/latency_fault/run.log; \
	if [ "$$(cat $(VERIFY_DIR)/latency_fault/status)" = 1 ] && grep -q 'above the bound of 40' $$log; then \
	  echo "PASS latency-fault: the probe refused a bound of 40 cycles"; \
	else \
	  echo "FAIL latency-fault: the probe passed a bound of 40 cycles"; exit 1; \
	fi
