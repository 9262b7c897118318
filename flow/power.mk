# POWER OF THE ROUTED BLOCK
# The sustained workload's activity on the final netlist, with the typical corner's
# Liberty and parasitics, instance by instance, then summed by class, unit and
# clock gate (runs/power.rst).
POWER_DIR ?= build/power
POWER_NETLIST ?= $(FINAL_NETLIST)
POWER_CELLS = $(POWER_DIR)/cells.v
POWER_ACTIVITY = $(POWER_DIR)/activity.saif
POWER_CELL_LIBERTY = $(FLOW_PLATFORM)/lib/sg13g2_stdcell_typ_1p20V_25C.lib

.PHONY: power-cells power-report power-report-fault

power-cells: final-netlist
	@mkdir -p $(POWER_DIR)
	$(PYTHON) scripts/liberty_models.py --liberty $(POWER_CELL_LIBERTY) --netlist $(POWER_NETLIST) --out $(POWER_CELLS)

# POWER BY INSTANCE
POWER_EXE ?= openroad
POWER_THREADS ?= 4
POWER_SDC ?= constraints/func.sdc
POWER_SPEF = $(FLOW_WORK)/parasitics/typ.spef
POWER_SCOPE = power_bench/bench/dut
POWER_REPORT = $(POWER_DIR)/power_report.txt
POWER_LIBERTY = --liberty $(POWER_CELL_LIBERTY) $(addprefix --macro-liberty $(FLOW_PLATFORM)/lib/,\
	RM_IHPSG13_1P_512x64_c2_bm_bist_typ_1p20V_25C.lib RM_IHPSG13_1P_64x64_c2_bm_bist_typ_1p20V_25C.lib)

# The total is held to sign-off's power figure of the same layout, from runs/signoff.csv
# or from a sign-off report.json given as POWER_SIGNOFF_REPORT.
POWER_SIGNOFF_REPORT ?=
POWER_SIGNOFF = $(if $(POWER_SIGNOFF_REPORT),--signoff-report $(POWER_SIGNOFF_REPORT),--signoff-csv runs/signoff.csv)

#   $(1) activity, $(2) folder
define power_run
	rm -f $(2)/instances.tsv $(2)/pins.tsv; \
	FLOW_PLATFORM=$(FLOW_PLATFORM) FLOW_DEF=$(FINAL_DEF) POWER_SDC=$(POWER_SDC) POWER_SPEF=$(POWER_SPEF) \
	POWER_SCOPE=$(POWER_SCOPE) POWER_ACTIVITY=$(1) POWER_INSTANCES=$(2)/instances.tsv POWER_PINS=$(2)/pins.tsv \
	  $(POWER_EXE) -no_init -exit -threads $(POWER_THREADS) flow/power.tcl > $(2)/power.log 2>&1 \
	  && ! grep -qE '^(\[ERROR|Error)' $(2)/power.log
endef

#   $(1) folder of the power run, $(2) instances, $(3) report, $(4) sign-off figures if not the usual
define power_table
	$(PYTHON) scripts/power_report.py --instances $(2) --pins $(1)/pins.tsv --log $(1)/power.log \
	  --netlist $(POWER_NETLIST) $(POWER_LIBERTY) $(or $(4),$(POWER_SIGNOFF)) --out $(3)
endef

power-report: power-activity parasitics
	@start=$$(date +%s); \
	$(call power_run,$(POWER_ACTIVITY),$(POWER_DIR)) \
	  || { tail -5 $(POWER_DIR)/power.log; echo "FAIL power-report: the power run did not finish"; exit 1; }; \
	grep -E '^(Annotated|saif|clock|constant|unannotated|input|propagated)' $(POWER_DIR)/power.log; \
	echo "power-report: power of every instance in $$(( $$(date +%s) - start )) s"; \
	$(call power_table,$(POWER_DIR),$(POWER_DIR)/instances.tsv,$(POWER_REPORT)) || exit 1; \
	sed -n '/^BY CLASS/,/^FREE-RUNNING/p' $(POWER_REPORT) | sed '$$d'; \
	echo "power-report: $(POWER_REPORT) in $$(( $$(date +%s) - start )) s"

# FAULTS
# The report must refuse an activity file without the scopes of the flops, a power
# table in which one instance's parts do not add up to its total, and a sign-off
# figure 2 % above its total.
POWER_FAULT_DIR = $(POWER_DIR)/fault

power-report-fault: power-report
	@rm -rf $(POWER_FAULT_DIR) && mkdir -p $(POWER_FAULT_DIR)
	awk '/^ *\(INSTANCE .*\$$_DFF/ { skip = 1; depth = 0 } \
	  skip { depth += gsub(/\(/, "(") - gsub(/\)/, ")"); if (depth <= 0) skip = 0; next } { print }' \
	  $(POWER_ACTIVITY) > $(POWER_FAULT_DIR)/no_flops.saif
	@$(call power_run,$(POWER_FAULT_DIR)/no_flops.saif,$(POWER_FAULT_DIR)) \
	  || { tail -5 $(POWER_FAULT_DIR)/power.log; echo "FAIL power-report-fault: the power run did not finish"; exit 1; }
	@$(call power_table,$(POWER_FAULT_DIR),$(POWER_FAULT_DIR)/instances.tsv,$(POWER_FAULT_DIR)/no_flops.txt) > $(POWER_FAULT_DIR)/no_flops.log 2>&1; \
	status=$$?; cat $(POWER_FAULT_DIR)/no_flops.log; \
	if [ $$status -ne 1 ] || ! grep -q '^FAIL power_report: the activity file misses' $(POWER_FAULT_DIR)/no_flops.log; then \
	  echo "FAIL power-report-fault: the report passed an activity file without the flops"; exit 1; fi
	awk -F '\t' 'BEGIN { OFS = "\t" } $$1 ~ /u_exponent/ && !done { $$6 = $$6 * 2; done = 1 } { print }' \
	  $(POWER_DIR)/instances.tsv > $(POWER_FAULT_DIR)/tampered.tsv
	@$(call power_table,$(POWER_DIR),$(POWER_FAULT_DIR)/tampered.tsv,$(POWER_FAULT_DIR)/tampered.txt) > $(POWER_FAULT_DIR)/tampered.log 2>&1; \
	status=$$?; cat $(POWER_FAULT_DIR)/tampered.log; \
	if [ $$status -ne 1 ] || ! grep -q '^FAIL power_report: .* add up to' $(POWER_FAULT_DIR)/tampered.log; then \
	  echo "FAIL power-report-fault: the report passed a power table that does not add up"; exit 1; fi
	awk -F , 'BEGIN { OFS = "," } $$2 == "power_mw" { $$3 = $$3 * 1.02 } { print }' runs/signoff.csv > $(POWER_FAULT_DIR)/signoff.csv
	@$(call power_table,$(POWER_DIR),$(POWER_DIR)/instances.tsv,$(POWER_FAULT_DIR)/far.txt,--signoff-csv $(POWER_FAULT_DIR)/signoff.csv) \
	  > $(POWER_FAULT_DIR)/far.log 2>&1; \
	status=$$?; grep '^FAIL' $(POWER_FAULT_DIR)/far.log; \
	if [ $$status -ne 1 ] || ! grep -q '^FAIL power_report: the total, .* from sign-off' $(POWER_FAULT_DIR)/far.log; then \
	  echo "FAIL power-report-fault: the report passed a total 2 % off sign-off's"; exit 1; fi
	@echo "power-report-fault: the report refused all three bad inputs"
