# CASE CONDITIONS
# The release 2.1 cases run in Poppy with tests/conditions/case_conditions.sv bound into the
# locked bench, which reads inside the block whether each case reached the state that it is
# timed for. The bench's own verdict must pass as well.
CONDITIONS_DIR ?= build/conditions
CONDITIONS_FILES := tests/conditions/case_conditions.sv
CONDITIONS_RUNS ?= test=held_boundary,conditions=held,held_headers=9 \
	test=idle_resets,seed=1,conditions=idle,idle_resets=12 \
	test=pending_configuration,conditions=pending

# Runs without the state that each check looks for, which it must refuse
CONDITIONS_FAULT_RUNS ?= test=back_to_back,conditions=held,held_headers=9 \
	test=reset_core,seed=1,conditions=idle,idle_resets=12 \
	test=workload,conditions=pending

CONDITIONS_SIM = poppy sim --top $(BENCH_TOP) --timescale 1ns/1ps -DFUNCTIONAL --threads 2 --build-threads 2 \
	$(BENCH_RTL) $(BENCH_MODELS) $(BENCH_FILES) $(CONDITIONS_FILES)

.PHONY: case-conditions case-conditions-fault

case-conditions: $(BENCH_RTL) $(BENCH_FILES) $(CONDITIONS_FILES)
	@mkdir -p $(CONDITIONS_DIR); failed=0; \
	for run in $(CONDITIONS_RUNS); do \
		log=$(CONDITIONS_DIR)/$$run.log; \
		$(CONDITIONS_SIM) +$$(echo $$run | sed 's/,/ +/g') +period_ns=$(BENCH_PERIOD_NS) > $$log 2>&1; code=$$?; \
		if [ $$code -eq 0 ] && grep -q '^BENCH PASS' $$log && grep -q '^CONDITIONS PASS' $$log; then \
			echo "PASS $$run: $$(grep -m 1 '^CONDITIONS [a-z]' $$log)"; \
		else \
			echo "FAIL $$run (exit $$code): $$(grep -m 1 'CONDITIONS MISS\|BENCH FAIL\|rror' $$log || tail -n 1 $$log)"; failed=1; \
		fi; \
	done; \
	exit $$failed

case-conditions-fault: $(BENCH_RTL) $(BENCH_FILES) $(CONDITIONS_FILES)
	@mkdir -p $(CONDITIONS_DIR)/fault; failed=0; \
	for run in $(CONDITIONS_FAULT_RUNS); do \
		log=$(CONDITIONS_DIR)/fault/$$run.log; \
		$(CONDITIONS_SIM) +$$(echo $$run | sed 's/,/ +/g') +period_ns=$(BENCH_PERIOD_NS) > $$log 2>&1; \
		if grep -q '^CONDITIONS FAIL' $$log && grep -q '^CONDITIONS MISS' $$log; then \
			echo "refused as it must be, $$run: $$(grep -m 1 'CONDITIONS MISS' $$log)"; \
		else \
			echo "FAIL $$run was not refused: $$(tail -n 1 $$log)"; failed=1; \
		fi; \
	done; \
	exit $$failed
