# PROOFS OF THE COARSE CLOCK GATES
FORMAL_DIR ?= build/formal
FORMAL_SECONDS ?= 600
FORMAL_JOBS := scan_gate:scan scan_gate:engine exponent_gate bank_gate

.PHONY: formal-gates formal-gates-fault

# A job passes only on DONE (PASS); a failure, an error, a time-out or an undecided
# proof fails the target.
formal-gates:
	@mkdir -p $(FORMAL_DIR); failed=0; \
	for job in $(FORMAL_JOBS); do \
		file=$${job%%:*}; task=$$(echo $$job | sed -n 's/.*://p'); \
		name=$$(echo $$job | tr ':' '_'); \
		start=$$(date +%s.%N); \
		(cd tests/formal && timeout $(FORMAL_SECONDS) sby -f -d $(CURDIR)/$(FORMAL_DIR)/$$name $$file.sby $$task) \
			> $(FORMAL_DIR)/$$name.log 2>&1; code=$$?; \
		seconds=$$(awk "BEGIN { printf \"%.1f\", $$(date +%s.%N) - $$start }"); \
		if [ $$code -eq 0 ] && grep -q 'DONE (PASS, rc=0)' $(FORMAL_DIR)/$$name.log; then \
			echo "PASS $$name ($$seconds s)"; \
		else \
			echo "FAIL $$name (exit $$code, $$seconds s): $$(grep -v 'undriven' $(FORMAL_DIR)/$$name.log | tail -n 1)"; failed=1; \
		fi; \
	done; \
	exit $$failed

# Each fault drops one term of a coarse enable in a copy of the RTL, and its proof must
# end in a counterexample, not in a pass or an error. A term that is also a load enable
# (scan_recip_done) leaves both lists, so that only the hold check can see it.
FORMAL_FAULT_DIR := $(FORMAL_DIR)/fault
FORMAL_FAULTS := scan_gate:scan:steering_scan.sv:final_valid \
	scan_gate:scan:steering_scan.sv:scan_recip_done \
	exponent_gate::exponent_store.sv:write_valid \
	bank_gate::state_bank.sv:rank_enable

formal-gates-fault:
	@rm -rf $(FORMAL_FAULT_DIR); failed=0; \
	for fault in $(FORMAL_FAULTS); do \
		file=$$(echo $$fault | cut -d : -f 1); task=$$(echo $$fault | cut -d : -f 2); \
		source=$$(echo $$fault | cut -d : -f 3); term=$$(echo $$fault | cut -d : -f 4); \
		tree=$(FORMAL_FAULT_DIR)/$$file$${task:+_$$task}_$$term; \
		mkdir -p $$tree/tests/formal $$tree/rtl; \
		cp tests/formal/*.sv tests/formal/*.sby $$tree/tests/formal; cp rtl/*.sv $$tree/rtl; \
		sed -i -e "/^ *|| $$term\$$/d" \
			-e "s/ || $$term\( ||\|;\)/\1/" \
			-e "s/ || ($$term != 2'd0);/;/" $$tree/rtl/$$source; \
		if cmp -s rtl/$$source $$tree/rtl/$$source; then \
			echo "FAIL $$file $$task: the term $$term was not found in rtl/$$source"; failed=1; continue; \
		fi; \
		(cd $$tree/tests/formal && timeout $(FORMAL_SECONDS) sby -f -d $(CURDIR)/$$tree/proof $$file.sby $$task) \
			> $$tree.log 2>&1; \
		if grep -q 'DONE (FAIL' $$tree.log; then \
			echo "PASS $$file$${task:+ $$task} without $$term: counterexample, as it must ($$(grep -o 'Assert failed in [^ ]* [^ ]*\|failed assertion [^ ]*' $$tree.log | head -n 1))"; \
		else \
			echo "FAIL $$file$${task:+ $$task} without $$term: $$(grep -v 'undriven' $$tree.log | tail -n 1)"; failed=1; \
		fi; \
	done; \
	exit $$failed

# DUTY OF THE COARSE GATES
# The locked bench with a counter of each coarse enable around it, in the simulator
DUTY_DIR ?= build/duty
DUTY_RUNS ?= test=workload test=back_to_back test=backpressure,seed=4 test=small_gates,append=same_gate
DUTY_SEED ?= 2

.PHONY: gate-duty

$(DUTY_DIR)/verilator/duty: $(BENCH_RTL) $(BENCH_FILES) tests/power/gate_duty.sv
	mkdir -p $(DUTY_DIR)
	verilator --binary --timing --timescale 1ns/1ps -DFUNCTIONAL \
		--x-initial unique --x-assign unique \
		-Wno-fatal -Wno-lint -Wno-style -Wno-TIMESCALEMOD -Wno-MODDUP \
		-j 2 --top-module gate_duty --Mdir $(DUTY_DIR)/verilator -o duty \
		$(BENCH_RTL) $(BENCH_MODELS) $(BENCH_FILES) tests/power/gate_duty.sv > $(DUTY_DIR)/verilator.log 2>&1 \
		|| (tail -n 20 $(DUTY_DIR)/verilator.log; exit 1)

gate-duty: $(DUTY_DIR)/verilator/duty
	@failed=0; \
	for run in $(DUTY_RUNS); do \
		log=$(DUTY_DIR)/$$run.log; \
		$(DUTY_DIR)/verilator/duty +$$(echo $$run | sed 's/,/ +/g') +period_ns=$(BENCH_PERIOD_NS) \
			+verilator+rand+reset+2 +verilator+seed+$(DUTY_SEED) > $$log 2>&1; \
		if grep -q '^BENCH PASS' $$log && ! grep -q 'BENCH FAIL\|%Error' $$log; then \
			echo "$$run: $$(grep '^DUTY' $$log | sed 's/^DUTY //' | tr '\n' ' ')"; \
		else \
			echo "FAIL $$run: $$(grep -m 1 'BENCH FAIL\|%Error' $$log)"; failed=1; \
		fi; \
	done; \
	exit $$failed
