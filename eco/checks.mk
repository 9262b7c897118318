# RELEASE 2.3 CHECKS OF THE CHANGED LAYOUT
ECO_CHECKS_DIR ?= $(ECO_DIR)/checks
RESTART_NETLIST = $(RESTART_RESULTS)/6_final.v
RESTART_RECORD = $(RESTART_REPORTS)/restart_eco.txt

.PHONY: eco-equiv eco-equiv-fault eco-equiv-steps eco-equiv-steps-fault eco-scan-shift eco-scan-shift-fault eco-spare-report eco-spare-report-fault

# Sources of the patched copy, read from its own design file after eco-source
eco_files = $(addprefix $(ECO_SOURCE)/,$(shell $(PYTHON) -c "import json; print(' '.join(json.load(open('$(ECO_SOURCE)/design.json'))['files']))" 2>/dev/null))

# The equivalence and scan rules come from an optional include, and a check without them fails
eco_verify_rules = $(if $(value equiv_direct),,$(error $@: the equivalence and scan rules of tools/verify.mk are not loaded))

# EQUIVALENCE
# The netlist of the changed layout is proved against the patched RTL in one step. The
# spare gates that the change took are logic now, so only the unused spares are dropped.
ECO_EQUIV = $(ECO_CHECKS_DIR)/equiv

eco-equiv: eco-source eco-layout
	$(eco_verify_rules)
	$(call equiv_direct,$(ECO_EQUIV),$(RESTART_NETLIST),$(eco_files))
	$(call equiv_expect,$(ECO_EQUIV),0,EQUIVALENT,changed layout against the patched RTL)
	@echo "PASS eco-equiv: the netlist of the changed layout equals the patched RTL"

# The same netlist in two steps, register by register, as release 2.2's layout is proved:
# the copy's synthesis against the patched RTL, then the changed layout against that
# synthesis. The copy's synthesis follows release 2.2's operator record, so the layout's
# multiplier meets one built alike.
ECO_EQUIV_STEPS = $(ECO_CHECKS_DIR)/equiv_steps

eco-equiv-steps: private SYNTH_DIR = $(ECO_SYNTH_DIR)
eco-equiv-steps: private SYNTH_FILES = $(eco_files)
eco-equiv-steps: eco-synth eco-layout
	$(eco_verify_rules)
	$(call equiv_rtl,$(ECO_EQUIV_STEPS)/synthesis,$(ECO_NETLIST))
	$(call equiv_expect,$(ECO_EQUIV_STEPS)/synthesis,0,EQUIVALENT,patched synthesis against the patched RTL)
	$(call equiv_layout,$(ECO_EQUIV_STEPS)/layout,$(ECO_NETLIST),$(RESTART_NETLIST),used)
	$(call equiv_expect,$(ECO_EQUIV_STEPS)/layout,0,EQUIVALENT,changed layout against the patched synthesis)
	@echo "PASS eco-equiv-steps: the changed layout equals the patched synthesis, which equals the patched RTL"

# With the registers paired, both changed copies of eco-equiv-fault must be found different
eco-equiv-steps-fault: eco-synth eco-layout
	$(eco_verify_rules)
	@rm -rf $(ECO_EQUIV_STEPS)_fault && mkdir -p $(ECO_EQUIV_STEPS)_fault
	$(PYTHON) scripts/fault_netlist.py --reconnect u_config.u_pulse_gate.u_cell GATE _023050_ $(RESTART_NETLIST) $(ECO_EQUIV_STEPS)_fault/enable.v
	$(PYTHON) scripts/fault_netlist.py --reconnect spare_g046_inv_0 A net278027 $(RESTART_NETLIST) $(ECO_EQUIV_STEPS)_fault/decode.v
	$(call equiv_layout,$(ECO_EQUIV_STEPS)_fault/enable,$(ECO_NETLIST),$(ECO_EQUIV_STEPS)_fault/enable.v,used)
	$(call equiv_expect,$(ECO_EQUIV_STEPS)_fault/enable,1,NOT-EQUIVALENT,pulse gate on its old enable)
	$(call equiv_differs_at,$(ECO_EQUIV_STEPS)_fault/enable,u_config.u_pulse_gate.u_cell:)
	$(call equiv_layout,$(ECO_EQUIV_STEPS)_fault/decode,$(ECO_NETLIST),$(ECO_EQUIV_STEPS)_fault/decode.v,used)
	$(call equiv_expect,$(ECO_EQUIV_STEPS)_fault/decode,1,NOT-EQUIVALENT,decode on address bit 3)
	$(call equiv_differs_at,$(ECO_EQUIV_STEPS)_fault/decode,u_config.pulses_left)
	@echo "PASS eco-equiv-steps-fault: both changed copies were found different from the patched synthesis"

# In one copy of the changed netlist the pulse gate takes its release 2.2 enable again, and
# in another the decode reads address bit 3 in place of bit 1. Neither may pass, and the
# checker must name the changed gate. Each proof of the good netlist took under half a
# minute, so the copies get two minutes.
ECO_EQUIV_FAULT = $(ECO_CHECKS_DIR)/equiv_fault
ECO_EQUIV_FAULT_BUDGET_S ?= 120

eco-equiv-fault: private EQUIV_BUDGET_S = $(ECO_EQUIV_FAULT_BUDGET_S)
eco-equiv-fault: eco-source eco-layout
	$(eco_verify_rules)
	@rm -rf $(ECO_EQUIV_FAULT) && mkdir -p $(ECO_EQUIV_FAULT)
	$(PYTHON) scripts/fault_netlist.py --reconnect u_config.u_pulse_gate.u_cell GATE _023050_ $(RESTART_NETLIST) $(ECO_EQUIV_FAULT)/enable.v
	$(PYTHON) scripts/fault_netlist.py --reconnect spare_g046_inv_0 A net278027 $(RESTART_NETLIST) $(ECO_EQUIV_FAULT)/decode.v
	$(call equiv_direct,$(ECO_EQUIV_FAULT)/enable,$(ECO_EQUIV_FAULT)/enable.v,$(eco_files))
	$(call equiv_refused,$(ECO_EQUIV_FAULT)/enable,u_config.u_pulse_gate.u_cell,pulse gate on its old enable)
	$(call equiv_direct,$(ECO_EQUIV_FAULT)/decode,$(ECO_EQUIV_FAULT)/decode.v,$(eco_files))
	$(call equiv_refused,$(ECO_EQUIV_FAULT)/decode,spare_g046_inv_0,decode on address bit 3)
	@echo "PASS eco-equiv-fault: neither changed copy was proved, and the checker named the changed gate in both"

# SCAN SHIFT
eco-scan-shift: eco-layout
	$(eco_verify_rules)
	@$(MAKE) --no-print-directory scan-shift SCAN_NETLIST=$(RESTART_NETLIST) VERIFY_DIR=$(ECO_CHECKS_DIR) SCAN_RUN=scan_shift

eco-scan-shift-fault: eco-layout
	$(eco_verify_rules)
	@$(MAKE) --no-print-directory scan-shift-fault SCAN_NETLIST=$(RESTART_NETLIST) VERIFY_DIR=$(ECO_CHECKS_DIR) SCAN_RUN=scan_shift

# SPARE CELLS AFTER THE CHANGE
# The gates named in the record of the change are checked as used logic, every other
# spare as in release 2.2.
ECO_SPARE_REPORT = $(ECO_CHECKS_DIR)/spare_report.log

eco-spare-report: eco-layout
	@mkdir -p $(ECO_CHECKS_DIR)
	@$(PYTHON) scripts/spare_report.py --def $(RESTART_DEF) $(LAYOUT_LEFS) --used $(RESTART_RECORD) > $(ECO_SPARE_REPORT) 2>&1; \
	status=$$?; cat $(ECO_SPARE_REPORT); \
	test $$status -eq 0 || { echo "eco-spare-report: failed (exit $$status)"; exit 1; }

# The bad list leaves out the gate on the pulse gate's enable and names a spare flop, an
# untouched gate and a spare that the layout lacks. The bad DEF leaves an input of a used
# gate open, and the bad record names a spare wrongly.
ECO_SPARE_FAULT = $(ECO_CHECKS_DIR)/spare_fault
ECO_SPARE_PLANTED = 'spare_g034_oai21_0/Y is connected to u_config.u_pulse_gate.u_cell/GATE; spare outputs stay open' \
	'spare_g034_oai21_0/A1 is on u_config.restart_upper_n' \
	'spare_g046_flop_0 is named as used but is a flop, not a gate' \
	'spare_g046_xor2_0/X drives no load' \
	'spare_g046_xor2_0 is named as used, but every input is still on a tie' \
	'spare_g999_inv_0 is named as used but is no spare of'

#   $(1) case, $(2) DEF, $(3) used list, $(4) lines that the output must hold
define eco_spare_fault
	@$(PYTHON) scripts/spare_report.py --def $(2) $(LAYOUT_LEFS) --used $(3) > $(ECO_SPARE_FAULT)/$(1).log 2>&1; \
	status=$$?; grep '^FAIL' $(ECO_SPARE_FAULT)/$(1).log; missed=0; \
	for line in $(4); do \
	  grep '^FAIL spares: ' $(ECO_SPARE_FAULT)/$(1).log | grep -qF "$$line" || { echo "eco-spare-report-fault: no FAIL line for '$$line'"; missed=1; }; \
	done; \
	if [ $$status -ne 1 ] || [ $$missed -ne 0 ]; then \
	  echo "eco-spare-report-fault: spare_report.py did not refuse the $(1) case as planted (exit $$status)"; exit 1; fi
endef

eco-spare-report-fault: eco-layout
	@rm -rf $(ECO_SPARE_FAULT) && mkdir -p $(ECO_SPARE_FAULT)
	@{ grep -v '^spare_g034_oai21_0 ' $(RESTART_RECORD); printf 'spare_g046_flop_0\nspare_g046_xor2_0\nspare_g999_inv_0\n'; } \
	  > $(ECO_SPARE_FAULT)/used_bad.txt
	$(call eco_spare_fault,used_bad,$(RESTART_DEF),$(ECO_SPARE_FAULT)/used_bad.txt,$(ECO_SPARE_PLANTED))
	@sed 's/ ( spare_g046_nand2_0 A )//' $(RESTART_DEF) > $(ECO_SPARE_FAULT)/open_input.def
	$(call eco_spare_fault,open_input,$(ECO_SPARE_FAULT)/open_input.def,$(RESTART_RECORD),'spare_g046_nand2_0/A is on no net')
	@sed 's/^spare_g046_inv_0 /spare_g46_inv_0 /' $(RESTART_RECORD) > $(ECO_SPARE_FAULT)/record_bad.txt
	$(call eco_spare_fault,record_bad,$(RESTART_DEF),$(ECO_SPARE_FAULT)/record_bad.txt,'spare_g46_inv_0 is not named spare_gNNN_KIND_K')
	@echo "eco-spare-report-fault: the report refused the bad list, the open input and the bad record"
