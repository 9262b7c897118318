# SYNTHESIS OF THE COPY AGAINST RELEASE 2.2
# eqcheck compares the two synthesized netlists register by register, with the registers
# paired by name, so every point outside the restart's own logic must be proved equal.
# The run must end in a difference that lies in config_regs alone.
ECO_COMPARE_DIR ?= $(ECO_DIR)/synth_compare
ECO_UNIT ?= u_config.

.PHONY: eco-synth-compare eco-synth-compare-fault

#   $(1) folder, $(2) release 2.2 netlist, $(3) netlist to compare
define eco_compare
	@rm -rf $(1) && mkdir -p $(1)/inputs
	@test -s $(2) -a -s $(3) || { echo "FAIL eco-synth-compare: no netlist $(2) or $(3)"; exit 1; }
	@cp $(2) $(1)/inputs/release.v
	@cp $(3) $(1)/inputs/restart.v
	@{ echo "input_paths: ['inputs/release.v', 'inputs/restart.v']"; \
	$(equiv_keys) } > $(1)/job.yaml
	$(call equiv_run,$(1))
	@grep -m 1 'Verdict:' $(1)/run.log || tail -1 $(1)/run.log
endef

eco-synth-compare: $(SYNTH_NETLIST) eco-synth
	$(call eco_compare,$(ECO_COMPARE_DIR),$(SYNTH_NETLIST),$(ECO_NETLIST))
	@$(PYTHON) tools/equiv_points.py $(ECO_COMPARE_DIR)/report.json --status $$(cat $(ECO_COMPARE_DIR)/status) --inside $(ECO_UNIT)
	@echo "cells of release 2.2 and of the copy, by kind:"
	@paste $(SYNTH_DIR)/summary.rpt $(ECO_SYNTH_DIR)/summary.rpt | awk 'NF == 6 && $$2 ~ /^[0-9]+$$/ { printf "  %-12s %8d %8d %+6d\n", $$1, $$2, $$5, $$5 - $$2 }'

# Two bad inputs: a copy of the patched netlist with the gate before m_axis_tvalid's D pin
# inverted, which lies outside config_regs, and release 2.2's netlist against itself, in
# which the restart is missing.
eco-synth-compare-fault: $(SYNTH_NETLIST) eco-synth
	@mkdir -p $(ECO_COMPARE_DIR)_fault
	@$(PYTHON) scripts/fault_netlist.py --invert-gate '^\\u_output\.m_axis_tvalid' $(ECO_NETLIST) $(ECO_COMPARE_DIR)_fault/restart.v
	$(call eco_compare,$(ECO_COMPARE_DIR)_fault/outside,$(SYNTH_NETLIST),$(ECO_COMPARE_DIR)_fault/restart.v)
	@if $(PYTHON) tools/equiv_points.py $(ECO_COMPARE_DIR)_fault/outside/report.json \
			--status $$(cat $(ECO_COMPARE_DIR)_fault/outside/status) --inside $(ECO_UNIT) > $(ECO_COMPARE_DIR)_fault/outside.log \
			|| ! grep -q 'outside $(ECO_UNIT): u_output.m_axis_tvalid' $(ECO_COMPARE_DIR)_fault/outside.log; then \
		cat $(ECO_COMPARE_DIR)_fault/outside.log; echo "FAIL eco-synth-compare-fault: the inverted gate outside config_regs was not refused"; exit 1; \
	fi
	@grep '^FAIL' $(ECO_COMPARE_DIR)_fault/outside.log
	$(call eco_compare,$(ECO_COMPARE_DIR)_fault/same,$(SYNTH_NETLIST),$(SYNTH_NETLIST))
	@if $(PYTHON) tools/equiv_points.py $(ECO_COMPARE_DIR)_fault/same/report.json \
			--status $$(cat $(ECO_COMPARE_DIR)_fault/same/status) --inside $(ECO_UNIT) > $(ECO_COMPARE_DIR)_fault/same.log \
			|| ! grep -q 'no point differs' $(ECO_COMPARE_DIR)_fault/same.log; then \
		cat $(ECO_COMPARE_DIR)_fault/same.log; echo "FAIL eco-synth-compare-fault: a netlist without the restart was not refused"; exit 1; \
	fi
	@grep '^FAIL' $(ECO_COMPARE_DIR)_fault/same.log
	@echo "PASS eco-synth-compare-fault: both bad netlists were refused"
