# SETTINGS
PYTHON ?= python3
GATESYN ?= gatesyn
OPENROAD_EXE ?= /usr/local/bin/laypnr
export OPENROAD_EXE

# laypnr's tree builder spends skew on timing unless -max_skew bounds it, which left the
# routed block 1.11 ns short. CTS_ARGS replaces the flow's cluster settings, so they are
# read from flow/config.mk and passed on, the buffer distance too.
flow_setting = $(shell sed -n 's/^export $(1) = //p' flow/config.mk)
# The tree's cells (CTS_BUF_LIST, flow/config.mk) are passed as its list; the first
# drives the sink clusters and the last the root, and inverters are left out.
cts_buffers = $(call flow_setting,CTS_BUF_LIST)
# The builder aims at the clock slew bar of the constraints by its placed estimates,
# and the routed tree of a release 2.2 trial came out at up to 0.211 ns on a 0.2 ns
# aim, so it aims at 85 % of the bar.
cts_slew_aim = $(shell sed -n 's/^set_max_transition \([0-9.]*\) -clock_path.*/\1/p' constraints/flow.sdc | awk '{print $$1 * 0.85}')
# The flow builds one tree for each buffer distance (CTS_BUF_DISTANCES) and passes
# each its own arguments: $(1) is the distance in um.
cts_args = -sink_clustering_size $(call flow_setting,CTS_CLUSTER_SIZE) \
           -sink_clustering_max_diameter $(call flow_setting,CTS_CLUSTER_DIAMETER) -max_skew 0.15 \
           -max_slew $(cts_slew_aim) -distance_between_buffers $(1) \
           -buf_list {$(cts_buffers)} -sink_clustering_buffer $(firstword $(cts_buffers)) \
           -root_buf $(lastword $(cts_buffers)) -no_inverters
export CTS_ARGS = $(call cts_args,$(firstword $(call flow_setting,CTS_BUF_DISTANCES)))

# laypnr's own settings, which flow/floorplan.tcl sources
export LAYOUT_TOOL_SETTINGS = $(CURDIR)/tools/layout_settings.tcl

LANES ?= 4
SYNTH_THREADS ?= $(or $(THREADS),8)
DESIGN_JSON ?= design.json
KIT_DIR ?= build/kit
KIT_PLATFORM = $(KIT_DIR)/ihp-sg13g2
KIT_STAMP = $(KIT_DIR)/stamp
SYNTH_DIR ?= build/synth
SYNTH_SDC ?= constraints/flow.sdc

design_field = $(shell $(PYTHON) -c 'import json; value = json.load(open("$(DESIGN_JSON)")).get("$(1)") or []; print(" ".join(value) if isinstance(value, list) else value)' 2>/dev/null)
ifeq ($(origin SYNTH_TOP),undefined)
SYNTH_TOP := $(call design_field,top)
endif
ifeq ($(origin SYNTH_FILES),undefined)
SYNTH_FILES := $(call design_field,files)
endif
ifeq ($(origin SYNTH_INCLUDES),undefined)
SYNTH_INCLUDES := $(call design_field,inc)
endif
SYNTH_NETLIST = $(SYNTH_DIR)/$(SYNTH_TOP).v

# Every synthesis records how it built its operators. SYNTH_ALIKE names the folder of an
# earlier synthesis whose record a later one follows (release 2.3's copy follows release 2.2).
synth_record = $(1)/choices.txt
SYNTH_ALIKE ?=
SYNTH_ALIKE_RECORD = $(if $(SYNTH_ALIKE),$(call synth_record,$(SYNTH_ALIKE)))
SYNTH_SETTINGS = top=$(SYNTH_TOP) LANES=$(LANES) sdc=$(SYNTH_SDC) files=$(SYNTH_FILES) inc=$(SYNTH_INCLUDES) alike=$(SYNTH_ALIKE_RECORD)

.PHONY: kit check-kit synth synth-report tools-force

# KIT
# kit.py rebuilds only when its inputs changed, and leaves the stamp alone otherwise.
kit: $(KIT_STAMP)

$(KIT_STAMP): tools-force
	$(PYTHON) scripts/kit.py --out $(KIT_DIR)

# The check must pass on the kit and refuse the netlist fragment with the withdrawn shape.
check-kit: $(KIT_STAMP)
	$(PYTHON) scripts/check_kit.py --kit $(KIT_PLATFORM)
	@mkdir -p $(SYNTH_DIR)
	@$(PYTHON) scripts/check_kit.py --kit $(KIT_PLATFORM) tests/cases/withdrawn_macro.v > $(SYNTH_DIR)/withdrawn_macro.log 2>&1; \
	status=$$?; cat $(SYNTH_DIR)/withdrawn_macro.log; \
	if [ $$status -ne 1 ] || ! grep -q "u_macro is a RM_IHPSG13_1P_1024x64_c2_bm_bist" $(SYNTH_DIR)/withdrawn_macro.log; then \
	    echo "check-kit: the kit check did not refuse tests/cases/withdrawn_macro.v (exit $$status)"; exit 1; fi
	@echo "check-kit: the kit check refused tests/cases/withdrawn_macro.v, as it must"

# SYNTHESIS
synth: $(SYNTH_NETLIST)

$(SYNTH_DIR)/settings: tools-force
	@mkdir -p $(@D)
	@echo '$(SYNTH_SETTINGS)' | cmp -s - $@ || echo '$(SYNTH_SETTINGS)' > $@

$(SYNTH_NETLIST): $(KIT_STAMP) $(SYNTH_DIR)/settings tools/synth.tcl $(SYNTH_SDC) $(SYNTH_FILES) $(SYNTH_ALIKE_RECORD)
	@test -n "$(SYNTH_TOP)" -a -n "$(SYNTH_FILES)" || { echo "synth: no top or files (read from $(DESIGN_JSON))"; exit 1; }
	rm -f $@
	KIT_PLATFORM=$(KIT_PLATFORM) SYNTH_DIR=$(SYNTH_DIR) SYNTH_TOP=$(SYNTH_TOP) SYNTH_THREADS=$(SYNTH_THREADS) \
	SYNTH_FILES='$(SYNTH_FILES)' SYNTH_INCLUDES='$(SYNTH_INCLUDES)' SYNTH_PARAMETERS='LANES=$(LANES)' SYNTH_SDC=$(SYNTH_SDC) \
	SYNTH_ALIKE_RECORD='$(SYNTH_ALIKE_RECORD)' \
	$(GATESYN) tools/synth.tcl > $(SYNTH_DIR)/synth.log 2>&1 || { tail -20 $(SYNTH_DIR)/synth.log; rm -f $@; exit 1; }
	grep -E '^(ERROR|Warning)' $(SYNTH_DIR)/synth.log || true
	@if [ -n "$(SYNTH_ALIKE_RECORD)" ]; then grep -o '\[FLOW-063\].*' $(SYNTH_DIR)/synth.log \
		|| { echo "synth: the log does not count the operators built as $(SYNTH_ALIKE_RECORD)"; rm -f $@; exit 1; }; fi
	$(PYTHON) scripts/check_kit.py --kit $(KIT_PLATFORM) $@ || { rm -f $@; exit 1; }

synth-report: $(SYNTH_NETLIST)
	@echo "synthesis of $(SYNTH_TOP) at LANES = $(LANES), slow corner"
	@cat $(SYNTH_DIR)/summary.rpt
	@grep -o '\[FLOW-040\].*' $(SYNTH_DIR)/synth.log | sed 's/^.FLOW-040. /estimate: /'

tools-force:
