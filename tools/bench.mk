# TESTBENCH RUNS
BENCH_DIR ?= build/bench
BENCH_TOP := capon_bf_tb
BENCH_FILES := tb/capon_bf_tb.sv
BENCH_PERIOD_NS ?= 8.51
BENCH_SECONDS ?= 40
# The runs of design.json, named as sign-off names them; the bench fails without them
BENCH_RUNS ?= $(shell python3 -c "import json; print(' '.join(a.replace(' +', ',').lstrip('+') for a in json.load(open('design.json'))['bench']['plusargs']))" 2>/dev/null)

# RTL in the order of design.json, else every file in rtl/
BENCH_RTL ?= $(shell python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))" 2>/dev/null)
ifeq ($(strip $(BENCH_RTL)),)
BENCH_RTL := $(sort $(wildcard rtl/*.sv))
endif

# Models of the two memory shapes and of the kit cells that the RTL instantiates
KIT_REF ?= $(PDK_ROOT)/ihp-sg13g2/libs.ref
BENCH_MODELS := $(KIT_REF)/sg13g2_sram/verilog/RM_IHPSG13_1P_512x64_c2_bm_bist.v \
	$(KIT_REF)/sg13g2_sram/verilog/RM_IHPSG13_1P_64x64_c2_bm_bist.v \
	$(KIT_REF)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
	$(KIT_REF)/sg13g2_stdcell/verilog/sg13g2_udp.v \
	$(KIT_REF)/sg13g2_stdcell/verilog/sg13g2_stdcell.v

BENCH_VERILATOR := $(BENCH_DIR)/verilator/bench

.PHONY: bench bench-four-state

$(BENCH_VERILATOR): $(BENCH_RTL) $(BENCH_FILES)
	mkdir -p $(BENCH_DIR)
	verilator --binary --timing --timescale 1ns/1ps -DFUNCTIONAL \
		--x-initial unique --x-assign unique \
		-Wno-fatal -Wno-lint -Wno-style -Wno-TIMESCALEMOD -Wno-MODDUP \
		-j 2 --top-module $(BENCH_TOP) --Mdir $(BENCH_DIR)/verilator -o bench \
		$(BENCH_RTL) $(BENCH_MODELS) $(BENCH_FILES) > $(BENCH_DIR)/verilator.log 2>&1 \
		|| (tail -n 20 $(BENCH_DIR)/verilator.log; exit 1)

# A run passes on BENCH PASS with no BENCH FAIL and no simulator error. Verilator's own report
# follows $finish, so the verdict is read from the lines before it.
bench: $(BENCH_VERILATOR)
	@test -n "$(strip $(BENCH_RUNS))" || { echo "bench: no runs read from design.json"; exit 1; }
	@failed=0; total=0; \
	for run in $(BENCH_RUNS); do \
		log=$(BENCH_DIR)/$$run.log; \
		plusargs="+$$(echo $$run | sed 's/,/ +/g')"; \
		start=$$(date +%s.%N); \
		$(BENCH_VERILATOR) $$plusargs +period_ns=$(BENCH_PERIOD_NS) +verilator+rand+reset+2 +verilator+seed+1 \
			> $$log 2>&1; code=$$?; \
		seconds=$$(awk "BEGIN { printf \"%.1f\", $$(date +%s.%N) - $$start }"); \
		total=$$(awk "BEGIN { print $$total + $$seconds }"); \
		verdict=$$(sed '/^- .*Verilog \$$finish/,$$d; /^- S i m u l a t i o n/,$$d' $$log \
			| grep -v '^FIGURE \|^ *$$' | tail -n 1); \
		if [ $$code -eq 0 ] && [ "$$verdict" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL\|%Error\|%Fatal' $$log; then \
			echo "PASS $$run ($$seconds s)"; \
		else \
			echo "FAIL $$run: $$(grep -m 1 'BENCH FAIL\|%Error\|%Fatal' $$log || echo "$$verdict")"; failed=1; \
		fi; \
		grep '^FIGURE ' $$log | sed 's/^/    /'; \
	done; \
	echo "all runs: $$total s of $(BENCH_SECONDS) s"; \
	if awk "BEGIN { exit !($$total > $(BENCH_SECONDS)) }"; then echo "FAIL the runs take over $(BENCH_SECONDS) s"; failed=1; fi; \
	exit $$failed

bench-four-state: $(BENCH_RTL) $(BENCH_FILES)
	@mkdir -p $(BENCH_DIR)/four_state; failed=0; \
	for run in $(BENCH_RUNS); do \
		log=$(BENCH_DIR)/four_state/$$run.log; \
		plusargs="+$$(echo $$run | sed 's/,/ +/g')"; \
		poppy sim --top $(BENCH_TOP) --timescale 1ns/1ps -DFUNCTIONAL --threads 2 --build-threads 2 \
			$(BENCH_RTL) $(BENCH_MODELS) $(BENCH_FILES) $$plusargs +period_ns=$(BENCH_PERIOD_NS) \
			> $$log 2>&1; code=$$?; \
		if [ $$code -eq 0 ] && grep -q '^BENCH PASS' $$log && ! grep -qi 'bench fail\|error' $$log; then \
			echo "PASS $$run"; \
		else \
			echo "FAIL $$run (exit $$code): $$(grep -i -m 1 -A 1 'bench fail\|error' $$log | tr -s ' \n' ' ' || tail -n 1 $$log)"; failed=1; \
		fi; \
	done; \
	exit $$failed
