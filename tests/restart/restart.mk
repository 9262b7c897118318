# RESTART STATES OF THE RESTART CASES
# The bench with tests/restart/restart_monitor.sv bound into capon_bf, run on every bench run
# of design.json that appends a restart case. scripts/restart_states.py reads the monitor's
# lines and counts the restarts that reach each aimed state.
RESTART_STATES_DIR ?= build/restart_states
RESTART_STATES_BENCH = $(RESTART_STATES_DIR)/verilator/bench
RESTART_STATES_JOBS ?= 4
RESTART_MONITOR := tests/restart/restart_monitor.sv

# A run cut off by the time limit exits 124 and fails
RESTART_RUN_SECONDS ?= 300

# Runs of design.json whose plusargs name append=restart_*, as key test=A,seed=B,append=C
restart_state_runs = $$($(PYTHON) -c "import json; print(' '.join(a.replace(' +', ',').lstrip('+') \
	for a in json.load(open('design.json'))['bench']['plusargs'] if 'append=restart_' in a))")
restart_files = $(shell $(PYTHON) -c "import json; print(' '.join(json.load(open('design.json'))['files']))" 2>/dev/null)

# The kit models and clock period come from the bench rules, and the runs fail without them
restart_bench_rules = $(if $(BENCH_MODELS),,$(error $@: the bench rules of tools/bench.mk are not loaded))

.PHONY: restart-runs restart-states restart-states-fault

# The bench is built again only when a source, the monitor or these rules change
restart-runs:
	$(restart_bench_rules)
	@mkdir -p $(RESTART_STATES_DIR)
	@rtl="$(restart_files)"; test -n "$$rtl" || { echo "restart-runs: no RTL listed in design.json"; exit 1; }; \
	inputs="$$rtl tb/capon_bf_tb.sv $(RESTART_MONITOR) $(BENCH_MODELS) tests/restart/restart.mk"; \
	digest=$$(cat $$inputs | sha256sum | cut -d ' ' -f 1); \
	if [ -x $(RESTART_STATES_BENCH) ] && [ "$$digest" = "$$(cat $(RESTART_STATES_DIR)/inputs.sha256 2>/dev/null)" ]; then \
		echo "restart-runs: $(RESTART_STATES_BENCH) is up to date"; \
	else \
		rm -f $(RESTART_STATES_DIR)/inputs.sha256; start=$$(date +%s); \
		verilator --binary --timing --timescale 1ns/1ps -DFUNCTIONAL \
			--x-initial unique --x-assign unique \
			-Wno-fatal -Wno-lint -Wno-style -Wno-TIMESCALEMOD -Wno-MODDUP \
			-j $(RESTART_STATES_JOBS) --top-module capon_bf_tb --Mdir $(RESTART_STATES_DIR)/verilator -o bench \
			$$rtl $(BENCH_MODELS) tb/capon_bf_tb.sv $(RESTART_MONITOR) \
			> $(RESTART_STATES_DIR)/verilator.log 2>&1 || { tail -n 20 $(RESTART_STATES_DIR)/verilator.log; exit 1; }; \
		echo "$$digest" > $(RESTART_STATES_DIR)/inputs.sha256; \
		echo "restart-runs: bench built in $$(( $$(date +%s) - start )) s"; \
	fi
	@runs="$(restart_state_runs)"; test -n "$$runs" || { echo "restart-runs: no restart runs in design.json"; exit 1; }; \
	out=$(abspath $(RESTART_STATES_DIR)); rm -f $$out/*=*.log $$out/*=*.code; \
	start=$$(date +%s.%N); \
	for run in $$runs; do \
		( run_start=$$(date +%s.%N); \
		  timeout $(RESTART_RUN_SECONDS) $(abspath $(RESTART_STATES_BENCH)) +$$(echo $$run | sed 's/,/ +/g') +period_ns=$(BENCH_PERIOD_NS) \
			+verilator+rand+reset+2 +verilator+seed+1 > $$out/$$run.log 2>&1; \
		  echo $$? > $$out/$$run.code; \
		  echo "restart-runs: $$run exit $$(cat $$out/$$run.code) in $$(awk "BEGIN { printf \"%.1f\", $$(date +%s.%N) - $$run_start }") s" ) & \
	done; \
	wait; \
	echo "restart-runs: $$(echo $$runs | wc -w) runs side by side in $$(awk "BEGIN { printf \"%.1f\", $$(date +%s.%N) - $$start }") s"

restart-states: restart-runs
	@$(PYTHON) scripts/restart_states.py --logs $(RESTART_STATES_DIR) $(restart_state_runs) \
		> $(RESTART_STATES_DIR)/report.txt 2>&1; status=$$?; \
	cat $(RESTART_STATES_DIR)/report.txt; exit $$status

# Each bad input must add exactly one failure to those of the good logs, and the expected one:
# the 48-gate run left out must leave state j-48 unreached, a line cut short must be named as
# unparsed, and a pulse 0 header edited to pulse 1 must fail the restart before it.
RESTART_FAULT_DIR = $(RESTART_STATES_DIR)/fault
comma := ,

# restart_fault_case,name,logs folder,run keys,pattern of the one new failure
restart_fault_case = $(PYTHON) scripts/restart_states.py --logs $(2) $(3) > $(RESTART_FAULT_DIR)/$(1).txt 2>&1; \
	status=$$?; grep '^FAIL' $(RESTART_FAULT_DIR)/$(1).txt | sort > $(RESTART_FAULT_DIR)/$(1).fail; \
	comm -13 $(RESTART_FAULT_DIR)/good.fail $(RESTART_FAULT_DIR)/$(1).fail > $(RESTART_FAULT_DIR)/$(1).new; \
	cat $(RESTART_FAULT_DIR)/$(1).new; \
	if [ $$status -ne 1 ] || [ $$(wc -l < $(RESTART_FAULT_DIR)/$(1).new) -ne 1 ] || ! grep -q -- "$(4)" $(RESTART_FAULT_DIR)/$(1).new; then \
		echo "restart-states-fault: $(1) did not fail with exactly: $(4)"; failed=1; \
	fi

restart-states-fault: restart-runs
	@rm -rf $(RESTART_FAULT_DIR) && mkdir -p $(RESTART_FAULT_DIR)/logs
	@runs="$(restart_state_runs)"; failed=0; \
	large=$$(echo $$runs | tr ' ' '\n' | grep 'append=restart_large'); \
	small=$$(echo $$runs | tr ' ' '\n' | grep 'append=restart_small'); \
	if [ -z "$$large" ] || [ -z "$$small" ]; then echo "restart-states-fault: no restart_large or restart_small run"; exit 1; fi; \
	$(PYTHON) scripts/restart_states.py --logs $(RESTART_STATES_DIR) $$runs > $(RESTART_FAULT_DIR)/good.txt 2>&1; \
	grep '^FAIL' $(RESTART_FAULT_DIR)/good.txt | sort > $(RESTART_FAULT_DIR)/good.fail; \
	grep -q '^RESTART STATES \(PASS\|FAIL\)' $(RESTART_FAULT_DIR)/good.txt || { cat $(RESTART_FAULT_DIR)/good.txt; exit 1; }; \
	echo "--- without the 48-gate run"; \
	$(call restart_fault_case,no_large,$(RESTART_STATES_DIR),$$(echo $$runs | tr ' ' '\n' | grep -v 'append=restart_large'),FAIL state j-48 not reached); \
	echo "--- a line cut short"; \
	cp $(RESTART_STATES_DIR)/*=*.log $(RESTART_STATES_DIR)/*=*.code $(RESTART_FAULT_DIR)/logs/; \
	log=$(RESTART_FAULT_DIR)/logs/$$large.log; \
	line=$$(grep -n '^RSTATE ENTRY .* words=0 ' $$log | head -n 1 | cut -d : -f 1); \
	test -n "$$line" || { echo "restart-states-fault: no ENTRY line to cut in $$log"; exit 1; }; \
	sed -i "$${line}s/ words=0 .*//" $$log; \
	$(call restart_fault_case,cut_line,$(RESTART_FAULT_DIR)/logs,$$runs,FAIL $$large.log:$$line: line can.t be parsed); \
	echo "--- a pulse 0 after a restart edited to pulse 1"; \
	cp $(RESTART_STATES_DIR)/$$large.log $$log; \
	log=$(RESTART_FAULT_DIR)/logs/$$small.log; \
	line=$$(grep -n '^RSTATE HEADER .* dwell_start=1 pulse=0 cause=restart ' $$log | head -n 1 | cut -d : -f 1); \
	test -n "$$line" || { echo "restart-states-fault: no pulse 0 after a restart in $$log"; exit 1; }; \
	sed -i "$${line}s/dwell_start=1 pulse=0 cause=restart/dwell_start=0 pulse=1 cause=none/; $${line}s/ first=1 / first=0 /" $$log; \
	$(call restart_fault_case,not_pulse0,$(RESTART_FAULT_DIR)/logs,$$runs,after the restart is pulse 1$(comma) not pulse 0); \
	test $$failed -eq 0 || exit 1
	@echo "restart-states-fault: each bad input failed the check with the one expected failure, as it must"
