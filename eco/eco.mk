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

# METAL CHANGE ON THE ROUTED LAYOUT
# The restart is made on release 2.2's routed database with its spare gates, in a
# flow variant of its own. The final report and GDS are then made from it as for
# the base.
RESTART_RESULTS = $(FLOW_WORK)/results/ihp-sg13g2/capon_bf/restart
RESTART_LOGS = $(FLOW_WORK)/logs/ihp-sg13g2/capon_bf/restart
RESTART_REPORTS = $(FLOW_WORK)/reports/ihp-sg13g2/capon_bf/restart
RESTART_DEF = $(FLOW_WORK)/capon_bf.restart.def
RESTART_GDS = $(FLOW_WORK)/capon_bf.restart.gds

.PHONY: eco-layout
eco-layout: parasitics
	$(call flow_stage,restart,$(FLOW_STAMPS)/layout.key $(FLOW_STAMPS)/final_parasitics.key eco/restart_layout.tcl flow/fastroute.tcl $(RC_SCRIPTS) $(FLOW_CONSTRAINTS) scripts/gds_pins.py,$(RESTART_GDS),\
	  mkdir -p $(RESTART_RESULTS) $(RESTART_LOGS); \
	  rm -f $(RESTART_RESULTS)/6_1_fill.odb $(RESTART_GDS); \
	  cp $(ECO_RESULTS)/6_1_fill.sdc $(RESTART_RESULTS)/6_1_fill.sdc; \
	  FLOW_DB=$(abspath $(ECO_RESULTS)/6_final.odb) FLOW_SPEF_DIR=$(abspath $(FLOW_WORK)/parasitics) \
	    $(ORFS) FLOW_VARIANT=restart run RUN_SCRIPT=$(CURDIR)/eco/restart_layout.tcl RUN_LOG_NAME_STEM=6_0_restart > /dev/null; \
	  grep -E 'FLW-098|ERROR|^Error' $(RESTART_LOGS)/6_0_restart.log; \
	  if grep -qE 'ERROR|^Error' $(RESTART_LOGS)/6_0_restart.log; then exit 1; fi; \
	  test -f $(RESTART_RESULTS)/6_1_fill.odb; \
	  $(ORFS) FLOW_VARIANT=restart do-6_report; \
	  $(ORFS) FLOW_VARIANT=restart do-gds; \
	  cp $(RESTART_RESULTS)/6_final.def $(RESTART_DEF); \
	  $(LAYOUT_PYTHON) scripts/gds_pins.py --def $(RESTART_DEF) --gds $(RESTART_RESULTS)/6_final.gds \
	    --map $(FLOW_PLATFORM)/sg13g2.map --out $(RESTART_GDS))

# CHECKS OF THE CHANGED LAYOUT
# The same scripts as for release 2.2's layout, on the result of the metal change,
# extracted as sign-off extracts it.
RESTART_DB = $(RESTART_RESULTS)/6_final.odb
RESTART_SPEF_DIR = $(FLOW_WORK)/restart_parasitics
RESTART_TIMING = $(FLOW_WORK)/restart_timing
RESTART_SLEW = $(FLOW_WORK)/restart_slew

.PHONY: eco-net-report eco-net-report-fault eco-parasitics eco-timing-report eco-slew-report eco-clock-report eco-clock-leaf-check eco-worst-paths eco-net-changes

eco-parasitics: eco-layout
	$(call flow_stage,restart_parasitics,$(FLOW_STAMPS)/restart.key flow/extract.tcl flow/corner_scale.tcl,$(RESTART_SPEF_DIR)/slow.spef,\
	  FLOW_DIR=flow FLOW_PLATFORM=$(FLOW_PLATFORM) FLOW_DEF=$(RESTART_DEF) FLOW_SPEF_DIR=$(RESTART_SPEF_DIR) \
	    $(EXTRACT) flow/extract.tcl > $(FLOW_WORK)/restart_parasitics.log 2>&1)

eco-timing-report: eco-parasitics
	@mkdir -p $(RESTART_TIMING)
	@for mode in $(TIMING_MODES); do \
	  for corner in slow fast; do \
	    FLOW_PLATFORM=$(FLOW_PLATFORM) FLOW_DB=$(RESTART_DB) FLOW_SPEF=$(RESTART_SPEF_DIR)/$$corner.spef \
	    FLOW_CORNER=$$corner FLOW_MODE=$$mode FLOW_CHECK_SDC=constraints/$$mode.sdc \
	      $(FLOW_BATCH) flow/timing_report.tcl > $(RESTART_TIMING)/$$mode.$$corner.log 2>&1 & \
	  done; \
	done; \
	wait; failed=0; \
	for mode in $(TIMING_MODES); do for corner in slow fast; do \
	  grep -q '^TIMING' $(RESTART_TIMING)/$$mode.$$corner.log || { echo "eco-timing-report: no figures in $(RESTART_TIMING)/$$mode.$$corner.log"; failed=1; }; \
	  grep -h '^TIMING' $(RESTART_TIMING)/$$mode.$$corner.log; \
	done; done; \
	test $$failed -eq 0

eco-slew-report: eco-parasitics
	@mkdir -p $(RESTART_SLEW); rm -f $(RESTART_SLEW)/*.log; failed=0; \
	printf 'SLEW %-8s %-6s %-6s %8s %8s %8s %8s  %s\n' mode corner kind pins "bar (ns)" over nets "worst (ns) at"; \
	for mode in $(SLEW_MODES); do \
	  data_bar=$(call slew_bar,\[current_design\],$(SLEW_DATA_BAR)); \
	  clock_bar=$(call slew_bar,-clock_path,$(SLEW_CLOCK_BAR)); \
	  if [ -z "$$data_bar" ] || [ -z "$$clock_bar" ]; then echo "eco-slew-report: no transition bars in constraints/$$mode.sdc"; failed=1; continue; fi; \
	  for corner in $(SLEW_CORNERS); do \
	    log=$(RESTART_SLEW)/$$mode.$$corner.log; \
	    FLOW_PLATFORM=$(FLOW_PLATFORM) FLOW_DB=$(RESTART_DB) FLOW_SPEF=$(RESTART_SPEF_DIR)/$$corner.spef \
	    FLOW_CORNER=$$corner FLOW_MODE=$$mode FLOW_CHECK_SDC=constraints/$$mode.sdc SLEW_DATA_BAR=$$data_bar SLEW_CLOCK_BAR=$$clock_bar \
	      $(FLOW_BATCH) flow/slew_report.tcl > $$log 2>&1 || failed=1; \
	    grep -q '^SLEW' $$log || { echo "eco-slew-report: no figures in $$log"; failed=1; }; \
	    grep -h '^SLEW' $$log; \
	  done; \
	done; \
	for log in $(RESTART_SLEW)/*.log; do sed -n '/pins over the bar/,/^FAIL/p' $$log; grep -h '^FAIL [a-z]*:' $$log | grep -v '^FAIL slew'; done; \
	test $$failed -eq 0 || { echo "eco-slew-report: failed"; exit 1; }

eco-clock-report: eco-layout
	@for corner in slow fast; do \
	  FLOW_DB=$(RESTART_DB) FLOW_SPEF=$(RESTART_RESULTS)/6_final.spef FLOW_CHECK_SDC=constraints/func.sdc \
	  FLOW_PLATFORM=$(FLOW_PLATFORM) FLOW_CORNER=$$corner \
	    $(FLOW_BATCH) flow/clock_report.tcl > $(FLOW_WORK)/restart_clock_report.$$corner.log 2>&1; \
	  status=$$?; \
	  grep -vE '^(\[|read |generated-by)' $(FLOW_WORK)/restart_clock_report.$$corner.log; \
	  if [ $$status -ne 0 ]; then echo "eco-clock-report: failed at the $$corner corner (exit $$status)"; exit 1; fi; \
	done

# Every register clock pin of the changed layout against release 2.2's signed-off
# layout, both extracted as sign-off extracts them
eco-clock-leaf-check: eco-parasitics
	@$(MAKE) --no-print-directory clock-leaf-check FINAL_DB=$(RESTART_DB) FINAL_SPEF_DIR=$(RESTART_SPEF_DIR) \
	  LEAF_REFERENCE_DB=$(ECO_RESULTS)/6_final.odb LEAF_REFERENCE_SPEF=$(FLOW_WORK)/parasitics/slow.spef \
	  LEAF_WORK=$(FLOW_WORK)/restart_clock_leaves

eco-worst-paths: eco-parasitics
	@$(MAKE) --no-print-directory worst-paths FINAL_DB=$(RESTART_DB) FINAL_SPEF_DIR=$(RESTART_SPEF_DIR) \
	  WORST_PATHS=$(FLOW_WORK)/restart_worst_paths

# Slew and slack on each net that the change added, at both corners
eco-net-report: eco-parasitics
	@failed=0; for corner in slow fast; do \
	  FLOW_PLATFORM=$(FLOW_PLATFORM) FLOW_DB=$(RESTART_DB) FLOW_SPEF=$(RESTART_SPEF_DIR)/$$corner.spef \
	  FLOW_CORNER=$$corner FLOW_CHECK_SDC=constraints/func.sdc \
	    $(FLOW_BATCH) eco/restart_nets.tcl > $(FLOW_WORK)/restart_nets.$$corner.log 2>&1 || failed=1; \
	  grep -hE '^(NET|FAIL)' $(FLOW_WORK)/restart_nets.$$corner.log; \
	  grep -q '^NET' $(FLOW_WORK)/restart_nets.$$corner.log || failed=1; \
	done; test $$failed -eq 0

# At a slew bar of 0.4 ns the report must refuse the decode net that the drive-1
# OAI21 of group 46 carries to group 34
eco-net-report-fault: eco-parasitics
	@FLOW_PLATFORM=$(FLOW_PLATFORM) FLOW_DB=$(RESTART_DB) FLOW_SPEF=$(RESTART_SPEF_DIR)/slow.spef FLOW_SLEW_BAR=0.4 \
	  FLOW_CORNER=slow FLOW_CHECK_SDC=constraints/func.sdc \
	    $(FLOW_BATCH) eco/restart_nets.tcl > $(FLOW_WORK)/restart_nets.fault.log 2>&1; \
	status=$$?; grep -h '^FAIL' $(FLOW_WORK)/restart_nets.fault.log; \
	if [ $$status -eq 0 ] || ! grep -q '^FAIL net u_config.restart_lower_n:' $(FLOW_WORK)/restart_nets.fault.log; then \
	  echo "eco-net-report-fault: the report passed a net over the bar"; exit 1; fi
	@echo "eco-net-report-fault: the report refused the net over the bar"

# HAND-OFF VIEWS OF THE CHANGED LAYOUT
# Release 2.2's hand-off rules, pointed at the changed layout and its extraction.
# The layout and its parasitics are made first by this rule's prerequisites, so the
# inner make takes both as done.
RESTART_HANDOFF_DIR = build/handoff_restart
RESTART_HANDOFF = HANDOFF_DIR=$(RESTART_HANDOFF_DIR) HANDOFF_WORK=build/handoff_restart_work HANDOFF_DB=$(RESTART_DB) \
	FINAL_DEF=$(RESTART_DEF) FINAL_GDS=$(RESTART_GDS) ECO_RESULTS=$(RESTART_RESULTS)

.PHONY: eco-handoff eco-handoff-update
eco-handoff: eco-parasitics
	@mkdir -p $(RESTART_HANDOFF_DIR)
	@for corner in $(HANDOFF_CORNERS); do \
	  cp $(RESTART_SPEF_DIR)/$$corner.spef $(RESTART_HANDOFF_DIR)/capon_bf_$$corner.spef; \
	done
	@$(MAKE) --no-print-directory -o layout -o parasitics -o handoff-parasitics handoff $(RESTART_HANDOFF)

eco-handoff-update: eco-handoff
	@mkdir -p handoff/restart
	cp $(addprefix $(RESTART_HANDOFF_DIR)/,$(HANDOFF_COMMITTED)) handoff/restart/

# The feed points rebuilt from the changed layout, which must equal release 2.2's
.PHONY: eco-power-sources
eco-power-sources: eco-layout
	$(PYTHON) scripts/power_sources.py --def $(RESTART_DEF) $(TOP_STRAPS) > $(FLOW_WORK)/restart_power_sources.toml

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

eco-synth: eco-design kit $(SYNTH_NETLIST)
	@mkdir -p $(ECO_SYNTH_DIR)
	@digest="$$(cat $(eco_design_files) tools/synth.tcl tools/tools.mk $(SYNTH_SDC) $(KIT_STAMP) $(call synth_record,$(SYNTH_DIR)) | sha256sum | cut -d ' ' -f 1) LANES=$(LANES)"; \
	if [ -s $(ECO_NETLIST) ] && [ "$$digest" = "$$(cat $(ECO_SYNTH_DIR)/inputs.sha256 2>/dev/null)" ]; then \
		echo "eco-synth: $(ECO_NETLIST) is up to date"; \
	else \
		rm -f $(ECO_SYNTH_DIR)/inputs.sha256; \
		$(MAKE) --no-print-directory synth DESIGN_JSON=$(ECO_DESIGN) SYNTH_DIR=$(ECO_SYNTH_DIR) SYNTH_ALIKE=$(SYNTH_DIR) || exit 1; \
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
