# RELEASE 2.3 PATCH
# The frozen sources stay as release 2.2 built them. The restart's changes are applied to a
# copy, and every check of the patched design runs there.
ECO_DIR ?= build/eco
ECO_SOURCE := $(ECO_DIR)/src
ECO_PATCHES := eco/rtl.patch eco/model.patch eco/cases.patch
ECO_COPY := rtl model tb tests/cases tests/formal design.json

.PHONY: eco-source eco-source-fault eco-model-test eco-vectors-check eco-bench eco-formal-gates eco-cases-check eco-cases-check-fault \
	eco-formal-gates-fault eco-design eco-design-fault eco-synth \
	eco-four-state eco-four-state-fault eco-case-conditions eco-case-conditions-fault

# Copies the frozen sources to $(1) and applies the patches there. A patch that needs fuzz or
# an offset fails, as does one that leaves a reject.
eco_copy = rm -rf $(1); mkdir -p $(1); cp -r --parents $(ECO_COPY) $(1)
eco_apply = for file in $(ECO_PATCHES); do \
		log=$(1)/../$$(basename $$file .patch).log; \
		patch -d $(1) -p1 --batch --fuzz=0 --no-backup-if-mismatch --reject-file=- < $$file > $$log 2>&1; code=$$?; \
		if [ $$code -ne 0 ] || grep -q 'offset\|fuzz\|FAILED\|Reversed' $$log; then \
			cat $$log; echo "eco-source: $$file does not apply cleanly to the sources in $(1)"; exit 1; \
		fi; \
	done

eco-source:
	@$(call eco_copy,$(ECO_SOURCE))
	@$(call eco_apply,$(ECO_SOURCE))
	@echo "eco-source: $(ECO_PATCHES) applied to a copy in $(ECO_SOURCE)"

# A copy whose clock gate line differs from release 2.2's must be refused
eco-source-fault:
	@$(call eco_copy,$(ECO_DIR)/fault/src)
	@sed -i 's/\.enable      (pulse_start),/.enable      (pulse_start ),/' $(ECO_DIR)/fault/src/rtl/config_regs.sv
	@if ( $(call eco_apply,$(ECO_DIR)/fault/src) ) > $(ECO_DIR)/fault/apply.log 2>&1; then \
		cat $(ECO_DIR)/fault/apply.log; echo "eco-source-fault: the patches applied to a changed copy"; exit 1; \
	fi
	@grep 'does not apply cleanly' $(ECO_DIR)/fault/apply.log
	@echo "eco-source-fault: the patches were refused on a changed copy, as they must be"

eco-model-test: eco-source
	cd $(ECO_SOURCE) && $(PYTHON) -m pytest -q -p no:cacheprovider model

# Every run that the patched model writes, release 2.2's included, must equal the copy's vectors
eco-vectors-check: eco-source
	@rm -rf $(ECO_DIR)/vectors
	@cd $(ECO_SOURCE) && $(PYTHON) model/gen_vectors.py --out $(abspath $(ECO_DIR))/vectors
	@for run in $$(ls $(ECO_DIR)/vectors); do \
		diff -r -q $(ECO_DIR)/vectors/$$run $(ECO_SOURCE)/tests/cases/$$run || exit 1; \
	done
	@echo "eco-vectors-check: the patched copy's vectors match its model"

# The bench's own rules, run in the copy with the runs of its design.json
eco-bench: eco-source
	@runs=$$($(PYTHON) -c "import json; print(' '.join(a.replace(' +', ',').lstrip('+') for a in json.load(open('$(ECO_SOURCE)/design.json'))['bench']['plusargs']))"); \
	$(MAKE) --no-print-directory -C $(ECO_SOURCE) -f $(CURDIR)/tools/bench.mk bench \
		BENCH_DIR=$(abspath $(ECO_DIR))/bench BENCH_RUNS="$$runs"

eco-formal-gates: eco-source
	$(MAKE) --no-print-directory -C $(ECO_SOURCE) -f $(CURDIR)/tests/formal/formal.mk formal-gates \
		FORMAL_DIR=../formal

eco-formal-gates-fault: eco-source
	$(MAKE) --no-print-directory -C $(ECO_SOURCE) -f $(CURDIR)/tests/formal/formal.mk formal-gates-fault \
		FORMAL_DIR=../formal

# RESTART ADDRESS IN THE FROZEN CASES
# No configuration packet of release 2.2's cases may write dwell_restart, since the patched
# design would then run them differently.
eco-cases-check:
	$(PYTHON) scripts/restart_writes.py tests/cases

# The bad input hides a restart write among beats of other packets that carry 0x08 in their
# address field, and the check must name that one write.
eco-cases-check-fault:
	@mkdir -p $(ECO_DIR)
	@$(PYTHON) scripts/restart_writes.py tests/cases/restart_write_bad.hex > $(ECO_DIR)/restart_write_bad.log 2>&1; \
	status=$$?; cat $(ECO_DIR)/restart_write_bad.log; \
	if [ $$status -ne 1 ] || [ $$(grep -c 'FAIL' $(ECO_DIR)/restart_write_bad.log) -ne 1 ] \
			|| ! grep -q 'restart_write_bad.hex:9 writes' $(ECO_DIR)/restart_write_bad.log; then \
		echo "eco-cases-check-fault: the check did not refuse exactly the restart write of tests/cases/restart_write_bad.hex"; exit 1; \
	fi
	@echo "eco-cases-check-fault: the check refused tests/cases/restart_write_bad.hex, as it must"

# DESIGN FILE OF THE COPY
# Sign-off runs from the project's root, so the copy's design file is rewritten with paths from
# there. The bench reads tests/cases/NAME from the root, so a new case is named by a path up
# from tests/cases into the copy, and a case of release 2.2 must be the same in both.
ECO_DESIGN := $(ECO_DIR)/design.json

eco-design: eco-source
	@$(PYTHON) scripts/eco_design.py --source $(ECO_SOURCE) --out $(ECO_DESIGN)

# A copy in which a release 2.2 case differs must be refused
eco-design-fault: eco-source
	@rm -rf $(ECO_DIR)/design_fault && mkdir -p $(ECO_DIR)/design_fault
	@cp -r $(ECO_SOURCE) $(ECO_DIR)/design_fault/src
	@sed -i '2s/^0/1/' $(ECO_DIR)/design_fault/src/tests/cases/workload/expected.hex
	@$(PYTHON) scripts/eco_design.py --source $(ECO_DIR)/design_fault/src --out $(ECO_DIR)/design_fault/design.json \
		> $(ECO_DIR)/design_fault/run.log 2>&1; status=$$?; cat $(ECO_DIR)/design_fault/run.log; \
	if [ $$status -ne 1 ] || ! grep -q 'case workload differs' $(ECO_DIR)/design_fault/run.log; then \
		echo "eco-design-fault: a copy with a changed workload case was not refused"; exit 1; \
	fi
	@echo "eco-design-fault: the copy with a changed workload case was refused, as it must be"

# SYNTHESIS OF THE COPY
# The project's synthesis script and settings, run on the copy's sources. eco-source writes the
# copy anew each time, so the netlist is kept while a digest of its inputs stays the same.
ECO_SYNTH_DIR := $(ECO_DIR)/synth
ECO_NETLIST := $(ECO_SYNTH_DIR)/capon_bf.v
eco_design_files = $$($(PYTHON) -c "import json; print(' '.join(json.load(open('$(ECO_DESIGN)'))['files']))")

eco-synth: eco-design kit
	@mkdir -p $(ECO_SYNTH_DIR)
	@digest="$$(cat $(eco_design_files) tools/synth.tcl tools/tools.mk $(SYNTH_SDC) $(KIT_STAMP) | sha256sum | cut -d ' ' -f 1) LANES=$(LANES)"; \
	if [ -s $(ECO_NETLIST) ] && [ "$$digest" = "$$(cat $(ECO_SYNTH_DIR)/inputs.sha256 2>/dev/null)" ]; then \
		echo "eco-synth: $(ECO_NETLIST) is up to date"; \
	else \
		rm -f $(ECO_SYNTH_DIR)/inputs.sha256; \
		$(MAKE) --no-print-directory synth DESIGN_JSON=$(ECO_DESIGN) SYNTH_DIR=$(ECO_SYNTH_DIR) || exit 1; \
		echo "$$digest" > $(ECO_SYNTH_DIR)/inputs.sha256; \
	fi
	@cat $(ECO_SYNTH_DIR)/summary.rpt

# FOUR-STATE RUN AND CASE CONDITIONS OF THE COPY
# The project's own targets, given the copy's RTL and bench
ECO_VERIFY_DIR := $(ECO_DIR)/verify

eco-four-state: eco-design
	@$(MAKE) --no-print-directory four-state DESIGN_JSON=$(ECO_DESIGN) VERIFY_DIR=$(ECO_VERIFY_DIR)

# The copy without the reset of m_axis_tvalid must fail the same run
eco-four-state-fault: eco-source
	@rm -rf $(ECO_DIR)/four_state_fault && mkdir -p $(ECO_DIR)/four_state_fault
	@cp -r $(ECO_SOURCE) $(ECO_DIR)/four_state_fault/src
	@patch -s -p1 -d $(ECO_DIR)/four_state_fault/src < tests/faults/output_valid_no_reset.patch
	@$(PYTHON) scripts/eco_design.py --source $(ECO_DIR)/four_state_fault/src --out $(ECO_DIR)/four_state_fault/design.json
	@log=$(ECO_DIR)/four_state_fault/verify/four_state/run.log; \
	if $(MAKE) --no-print-directory four-state DESIGN_JSON=$(ECO_DIR)/four_state_fault/design.json \
			VERIFY_DIR=$(ECO_DIR)/four_state_fault/verify > $(ECO_DIR)/four_state_fault/make.log 2>&1 \
			|| ! grep -q 'FOUR STATE FAIL: a stream control output was unknown' $$log; then \
		cat $(ECO_DIR)/four_state_fault/make.log; \
		echo "eco-four-state-fault: the copy without the reset of m_axis_tvalid was not refused"; exit 1; \
	fi
	@grep -m 1 'FAIL four-state' $(ECO_DIR)/four_state_fault/make.log
	@echo "eco-four-state-fault: the copy without the reset of m_axis_tvalid was refused, as it must be"

eco-case-conditions: eco-design
	@$(MAKE) --no-print-directory case-conditions BENCH_RTL="$(eco_design_files)" \
		BENCH_FILES=$(ECO_SOURCE)/tb/capon_bf_tb.sv CONDITIONS_DIR=$(ECO_DIR)/conditions

eco-case-conditions-fault: eco-design
	@$(MAKE) --no-print-directory case-conditions-fault BENCH_RTL="$(eco_design_files)" \
		BENCH_FILES=$(ECO_SOURCE)/tb/capon_bf_tb.sv CONDITIONS_DIR=$(ECO_DIR)/conditions
