# WORKLOAD ACTIVITY ON THE ROUTED NETLIST
# The locked bench runs its workload on the final netlist in poppy verilate, with
# the cells modelled from the typical Liberty and no delays, and the wrapper
# tests/power/power_bench.sv writes every pin's activity as SAIF.
POWER_SIM_DIR = $(POWER_DIR)/sim
POWER_SIM_THREADS ?= 4
POWER_WORKLOAD ?= test=workload
POWER_SEED ?= 1
POWER_PERIOD_NS ?= 8.51
POWER_SIM_LOG = $(POWER_DIR)/workload.log
POWER_KIT_REF ?= $(PDK_ROOT)/ihp-sg13g2/libs.ref
POWER_MACRO_MODELS = $(POWER_KIT_REF)/sg13g2_sram/verilog/RM_IHPSG13_1P_512x64_c2_bm_bist.v \
	$(POWER_KIT_REF)/sg13g2_sram/verilog/RM_IHPSG13_1P_64x64_c2_bm_bist.v \
	$(POWER_KIT_REF)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v
POWER_SIM_FILES = $(POWER_CELLS) $(POWER_MACRO_MODELS) $(POWER_NETLIST) tb/capon_bf_tb.sv tests/power/power_bench.sv

# Names that start with an underscore (most of the synthesized cells) are traced only
# with --trace-underscore.
POWER_VERILATE = poppy verilate --binary --timing --timescale 1ns/1ps --trace-saif --trace-underscore \
	-Wno-fatal -Wno-lint -Wno-style -Wno-TIMESCALEMOD -Wno-MODDUP \
	-j $(POWER_SIM_THREADS) --top-module power_bench --Mdir $(POWER_SIM_DIR) -o bench

.PHONY: power-activity

power-activity: power-cells
	$(call flow_stage,power_activity,$(POWER_SIM_FILES) tools/power.mk,$(POWER_ACTIVITY),\
	  rm -rf $(POWER_SIM_DIR) $(POWER_ACTIVITY); \
	  start=$$(date +%s); \
	  $(POWER_VERILATE) $(POWER_SIM_FILES) > $(POWER_DIR)/verilate.log 2>&1 \
	    || { tail -20 $(POWER_DIR)/verilate.log; echo "FAIL power-activity: the netlist did not build"; exit 1; }; \
	  built=$$(date +%s); \
	  $(POWER_SIM_DIR)/bench +$(POWER_WORKLOAD) +period_ns=$(POWER_PERIOD_NS) +activity=$(POWER_ACTIVITY) \
	    +verilator+rand+reset+2 +verilator+seed+$(POWER_SEED) > $(POWER_SIM_LOG) 2>&1; status=$$?; \
	  echo "power-activity: built in $$(( built - start )) s and ran in $$(( $$(date +%s) - built )) s"; \
	  grep '^FIGURE ' $(POWER_SIM_LOG); \
	  if [ $$status -ne 0 ] || ! grep -q '^BENCH PASS' $(POWER_SIM_LOG) || grep -q 'BENCH FAIL\|%Error\|%Fatal' $(POWER_SIM_LOG); then \
	    grep -m 1 'BENCH FAIL\|%Error\|%Fatal' $(POWER_SIM_LOG); rm -f $(POWER_ACTIVITY); \
	    echo "FAIL power-activity: the workload did not pass on $(POWER_NETLIST)"; exit 1; \
	  fi; \
	  test -s $(POWER_ACTIVITY))
