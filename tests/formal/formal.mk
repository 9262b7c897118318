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
