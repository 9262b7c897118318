# PHYSICAL FLOW SETTINGS
FLOW_THREADS ?= 8
FLOW_WORK = build/flow
FLOW_RESULTS = $(FLOW_WORK)/results/ihp-sg13g2/capon_bf/base
FLOW_REPORTS = $(FLOW_WORK)/reports/ihp-sg13g2/capon_bf/base
FLOW_LOGS = $(FLOW_WORK)/logs/ihp-sg13g2/capon_bf/base
FLOW_STAMPS = $(FLOW_WORK)/stamps
FLOW_NETLIST ?= $(SYNTH_NETLIST)
FLOW_CONSTRAINTS ?= constraints/flow.sdc
FLOW_MODE_SDCS ?= constraints/flow.sdc constraints/func.sdc constraints/shift.sdc
FLOW_PLATFORM ?= $(KIT_PLATFORM)

PLACED_DEF = $(FLOW_WORK)/capon_bf.place.def
GLOBAL_PLACED_DEF = $(FLOW_WORK)/capon_bf.global_place.def
FLOORPLAN_DEF = $(FLOW_WORK)/capon_bf.floorplan.def
LAYOUT_PICTURE = $(FLOW_WORK)/capon_bf.place.png

FLOW_SCRIPTS = flow/config.mk flow/floorplan.tcl flow/engine_regions.tcl flow/scan_swap.tcl flow/spare_cells.tcl flow/pins.tcl \
               flow/tracks.tcl flow/fastroute.tcl flow/pdn.tcl $(LAYOUT_TOOL_SETTINGS)

ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
       DESIGN_CONFIG=$(CURDIR)/flow/config.mk WORK_HOME=$(CURDIR)/$(FLOW_WORK) \
       PLATFORM_DIR=$(abspath $(FLOW_PLATFORM)) SDC_FILE=$(abspath $(FLOW_CONSTRAINTS)) \
       NUM_CORES=$(FLOW_THREADS) OPENROAD_EXE=$(OPENROAD_EXE)

# A database tool in batch mode, for the checks and the DEF
FLOW_BATCH = $(OPENROAD_EXE) -no_init -exit -threads $(FLOW_THREADS)

# CONTENT-BASED STAGES
# A stage is run again only when the content of its inputs, or the key of the
# stage before it, has changed; file dates play no part. The flow's own make
# rules are bypassed through its do- targets, which check nothing.
#   $(1) stage name, $(2) input files, $(3) product, $(4) commands
define flow_stage
	@test -n "$(OPENROAD_EXE)" -a -n "$(FLOW_HOME)" || { echo "$(1): OPENROAD_EXE or FLOW_HOME is not set"; exit 1; }
	@mkdir -p $(FLOW_STAMPS)
	@key=$$(sha256sum $(2) | sha256sum | cut -c1-64); \
	if [ -f $(3) ] && [ "$$key" = "$$(cat $(FLOW_STAMPS)/$(1).key 2>/dev/null)" ]; then \
	  echo "$(1): inputs unchanged, $(3) kept"; \
	else \
	  rm -f $(FLOW_STAMPS)/$(1).key; \
	  ( set -e; $(4) ) && echo $$key > $(FLOW_STAMPS)/$(1).key; \
	fi
endef

.PHONY: flow-netlist floorplan global-place place check-floorplan ci-place layout-picture check-flow-checks
.PHONY: cts global-route route final eco layout clock-report utilization power-sources check-layout-checks
.PHONY: route-picture parasitics timing-report check-kit-layout slew-report

flow-netlist: $(FLOW_NETLIST) $(KIT_STAMP)
	$(call flow_stage,netlist,$(FLOW_NETLIST) $(FLOW_CONSTRAINTS) $(KIT_STAMP) flow/config.mk,$(FLOW_RESULTS)/1_synth.odb,\
	  mkdir -p $(FLOW_RESULTS); \
	  cp $(FLOW_NETLIST) $(FLOW_RESULTS)/1_2_yosys.v; \
	  cp $(FLOW_CONSTRAINTS) $(FLOW_RESULTS)/1_2_yosys.sdc; \
	  $(ORFS) do-1_synth)

floorplan: flow-netlist
	$(call flow_stage,floorplan,$(FLOW_STAMPS)/netlist.key $(FLOW_SCRIPTS),$(FLOW_RESULTS)/2_floorplan.odb,\
	  $(ORFS) do-floorplan)

# PLACEMENT DRAWS
# Global placement takes the cells in the order of their names, and the wire that it
# leaves varied by up to a tenth between orders of one netlist (runs/placement_draws.rst).
# Each draw names the anonymous cells in another order (scripts/name_draw.py) and is
# floorplanned and placed in a flow variant of its own, at the flow's thread count. The
# draw with the least plain wire is copied into the main variant, netlist and floorplan
# included, and the flow goes on from it.
PLACEMENT_DRAWS = $(call flow_setting,PLACEMENT_DRAWS)
FLOW_VARIANTS = $(FLOW_WORK)/results/ihp-sg13g2/capon_bf
DRAW_TABLE = $(FLOW_WORK)/placement_draws.txt
PLACE_SCRIPTS = flow/pre_resize.tcl flow/post_resize.tcl flow/control_trees.tcl flow/bank_channels.tcl flow/corner_rc.tcl flow/corner_scale.tcl

global-place: floorplan
	$(call flow_stage,global_place,$(FLOW_STAMPS)/floorplan.key flow/config.mk flow/global_place_release.tcl flow/scan_stitch.tcl flow/tie_merge.tcl scripts/name_draw.py scripts/placement_draws.py,$(FLOW_RESULTS)/3_3_place_gp.odb,\
	  for draw in $(PLACEMENT_DRAWS); do \
	    for kind in results logs reports; do rm -rf $(FLOW_WORK)/$$kind/ihp-sg13g2/capon_bf/draw_$$draw; done; \
	    mkdir -p $(FLOW_VARIANTS)/draw_$$draw; \
	    $(PYTHON) scripts/name_draw.py --draw $$draw $(FLOW_NETLIST) $(FLOW_VARIANTS)/draw_$$draw/1_2_yosys.v; \
	    cp $(FLOW_CONSTRAINTS) $(FLOW_VARIANTS)/draw_$$draw/1_2_yosys.sdc; \
	    $(ORFS) FLOW_VARIANT=draw_$$draw do-1_synth do-floorplan do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp; \
	  done; \
	  chosen=$$($(PYTHON) scripts/placement_draws.py --results $(FLOW_VARIANTS) --draws "$(PLACEMENT_DRAWS)" --table $(DRAW_TABLE)); \
	  for kind in results logs reports; do \
	    cp -a $(FLOW_WORK)/$$kind/ihp-sg13g2/capon_bf/draw_$$chosen/. $(FLOW_WORK)/$$kind/ihp-sg13g2/capon_bf/base/; \
	  done; \
	  echo "global-place: draw $$chosen taken")

place: global-place
	$(call flow_stage,place,$(FLOW_STAMPS)/global_place.key flow/config.mk $(PLACE_SCRIPTS),$(FLOW_RESULTS)/3_place.odb,\
	  $(ORFS) do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc)
	$(call flow_stage,place_def,$(FLOW_STAMPS)/place.key flow/write_def.tcl,$(PLACED_DEF),\
	  FLOW_DB=$(FLOW_RESULTS)/3_place.odb FLOW_DEF=$(PLACED_DEF) $(FLOW_BATCH) flow/write_def.tcl)

# CLOCK TREE
CTS_SCRIPTS = tools/tools.mk flow/pre_cts.tcl flow/post_cts.tcl flow/bank_channels.tcl flow/control_mouths.tcl flow/clock_branches.tcl flow/macro_clocks.tcl flow/macro_clock_paths.tcl flow/channel_cells.tcl flow/corner_rc.tcl flow/corner_scale.tcl $(FLOW_CONSTRAINTS)

# The tree builder's result changes form with small changes of its input
# (runs/clock_tree.rst). The tree is built at each buffer distance of
# CTS_BUF_DISTANCES, each in a flow variant of its own from the same placement, and
# the tree whose clock network draws least on placed estimates (flow/post_cts.tcl)
# is copied into the main variant (scripts/tree_choice.py).
TREE_DISTANCES = $(call flow_setting,CTS_BUF_DISTANCES)
TREE_TABLE = $(FLOW_WORK)/tree_choice.txt

cts: place
	$(call flow_stage,cts,$(FLOW_STAMPS)/place.key flow/config.mk $(CTS_SCRIPTS) scripts/tree_choice.py,$(FLOW_RESULTS)/4_cts.odb,\
	  rm -f $(FLOW_RESULTS)/4_1_cts.odb $(FLOW_RESULTS)/4_cts.odb; \
	  for distance in $(TREE_DISTANCES); do \
	    for kind in results logs reports; do rm -rf $(FLOW_WORK)/$$kind/ihp-sg13g2/capon_bf/tree_$$distance; done; \
	    mkdir -p $(FLOW_VARIANTS)/tree_$$distance; \
	    cp $(FLOW_RESULTS)/3_place.odb $(FLOW_RESULTS)/3_place.sdc $(FLOW_VARIANTS)/tree_$$distance/; \
	    $(ORFS) FLOW_VARIANT=tree_$$distance CTS_ARGS="$(call cts_args,$$distance)" do-4_1_cts; \
	  done; \
	  chosen=$$($(PYTHON) scripts/tree_choice.py --results $(FLOW_VARIANTS) --distances "$(TREE_DISTANCES)" --table $(TREE_TABLE)); \
	  for kind in results logs reports; do \
	    cp -a $(FLOW_WORK)/$$kind/ihp-sg13g2/capon_bf/tree_$$chosen/. $(FLOW_WORK)/$$kind/ihp-sg13g2/capon_bf/base/; \
	  done; \
	  $(ORFS) do-4_cts; \
	  echo "cts: tree at $$chosen um taken")

# ROUTING
global-route: cts
	$(call flow_stage,global_route,$(FLOW_STAMPS)/cts.key flow/config.mk flow/fastroute.tcl flow/pre_route.tcl flow/slew_repair.tcl flow/post_global_route.tcl flow/channel_cells.tcl flow/corner_rc.tcl flow/corner_scale.tcl,$(FLOW_RESULTS)/5_1_grt.odb,\
	  $(ORFS) do-5_1_grt)

route: global-route
	$(call flow_stage,route,$(FLOW_STAMPS)/global_route.key flow/config.mk,$(FLOW_RESULTS)/5_route.odb,\
	  $(ORFS) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc)

# FINISH
final: route
	$(call flow_stage,final,$(FLOW_STAMPS)/route.key flow/config.mk,$(FLOW_RESULTS)/6_final.odb,\
	  $(ORFS) do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report)

# ECO
# The last repairs on the routed design, on extracted parasitics, in a flow
# variant of its own. The flow's final report and GDS are then made from it.
ECO_RESULTS = $(FLOW_WORK)/results/ihp-sg13g2/capon_bf/eco
ECO_LOGS = $(FLOW_WORK)/logs/ihp-sg13g2/capon_bf/eco
FINAL_DEF = $(FLOW_WORK)/capon_bf.final.def
FINAL_GDS = $(FLOW_WORK)/capon_bf.gds
# A Python with the klayout module
LAYOUT_PYTHON ?= $(or $(PYTHON_EXE),python3)

# The routed design is extracted as sign-off extracts it, by the open tools from
# the DEF, since the router's own extraction read the worst path 0.09 ns later
# than sign-off on the same layout (runs/parasitics.rst).
EXTRACT_EXE ?= openroad
EXTRACT = $(EXTRACT_EXE) -no_init -exit -threads $(FLOW_THREADS)
RC_SCRIPTS = flow/corner_rc.tcl flow/corner_scale.tcl

# The flow's run target hides the exit status, so the log and the product are checked.
#   $(1) routed database, $(2) its DEF, $(3) SPEF folder, $(4) log stem, $(5) script
define eco_pass
	  rm -f $(ECO_RESULTS)/6_1_fill.odb; \
	  FLOW_DB=$(1) FLOW_DEF=$(2) $(FLOW_BATCH) flow/write_def.tcl; \
	  FLOW_DIR=flow FLOW_PLATFORM=$(FLOW_PLATFORM) FLOW_DEF=$(2) FLOW_SPEF_DIR=$(3) \
	    $(EXTRACT) flow/extract.tcl > $(ECO_LOGS)/$(4)_extract.log 2>&1; \
	  FLOW_DB=$(abspath $(1)) FLOW_SPEF_DIR=$(abspath $(3)) \
	    $(ORFS) FLOW_VARIANT=eco run RUN_SCRIPT=$(CURDIR)/flow/$(or $(5),eco.tcl) RUN_LOG_NAME_STEM=$(4) > /dev/null; \
	  grep -E 'FLW-097|ERROR|^Error' $(ECO_LOGS)/$(4).log; \
	  if grep -qE 'ERROR|^Error' $(ECO_LOGS)/$(4).log; then exit 1; fi; \
	  test -f $(ECO_RESULTS)/6_1_fill.odb; \
	  $(ORFS) FLOW_VARIANT=eco do-6_report
endef

# Four passes balance the clock tree on the extracted wires of the routed design
# (flow/clock_balance.tcl); each sees the changes of the one before routed, and a
# tree net that one pass splits is balanced by the next. Each
# repair pass after them repairs on the extracted wires of the one before. A pass
# routes the nets that it changed afresh and judges them on estimates: in run 65 the
# first left seven pins over the data slew bar at sign-off, on nets that it had
# buffered, and in run 67 the second left a clock pin over the clock bar on a tree net
# that its router had taken up. A pass writes the database unchanged when nothing
# misses. The clock leaf check counts from the balanced design.
BALANCED_DB = $(ECO_RESULTS)/6_0_balanced.odb

eco: final
	$(call flow_stage,eco,$(FLOW_STAMPS)/final.key flow/flow.mk flow/eco.tcl flow/clock_balance.tcl flow/macro_clock_paths.tcl flow/slew_repair.tcl flow/extract.tcl flow/write_def.tcl flow/channel_cells.tcl $(RC_SCRIPTS) $(FLOW_CONSTRAINTS),$(ECO_RESULTS)/6_final.odb,\
	  mkdir -p $(ECO_RESULTS) $(ECO_LOGS); \
	  cp $(FLOW_RESULTS)/6_final.sdc $(ECO_RESULTS)/6_1_fill.sdc; \
	  $(call eco_pass,$(FLOW_RESULTS)/6_final.odb,$(ECO_RESULTS)/6_0_unbalanced.def,$(ECO_RESULTS)/parasitics_unbalanced,6_0_balance,clock_balance.tcl); \
	  cp $(ECO_RESULTS)/6_final.odb $(ECO_RESULTS)/6_0_balanced_first.odb; \
	  $(call eco_pass,$(ECO_RESULTS)/6_0_balanced_first.odb,$(ECO_RESULTS)/6_0_balanced_first.def,$(ECO_RESULTS)/parasitics_balanced_first,6_0_balance_second,clock_balance.tcl); \
	  cp $(ECO_RESULTS)/6_final.odb $(ECO_RESULTS)/6_0_balanced_second.odb; \
	  $(call eco_pass,$(ECO_RESULTS)/6_0_balanced_second.odb,$(ECO_RESULTS)/6_0_balanced_second.def,$(ECO_RESULTS)/parasitics_balanced_second,6_0_balance_third,clock_balance.tcl); \
	  cp $(ECO_RESULTS)/6_final.odb $(ECO_RESULTS)/6_0_balanced_third.odb; \
	  $(call eco_pass,$(ECO_RESULTS)/6_0_balanced_third.odb,$(ECO_RESULTS)/6_0_balanced_third.def,$(ECO_RESULTS)/parasitics_balanced_third,6_0_balance_fourth,clock_balance.tcl); \
	  cp $(ECO_RESULTS)/6_final.odb $(BALANCED_DB); \
	  $(call eco_pass,$(BALANCED_DB),$(ECO_RESULTS)/6_0_routed.def,$(ECO_RESULTS)/parasitics_routed,6_0_eco); \
	  cp $(ECO_RESULTS)/6_final.odb $(ECO_RESULTS)/6_0_first.odb; \
	  $(call eco_pass,$(ECO_RESULTS)/6_0_first.odb,$(ECO_RESULTS)/6_0_first.def,$(ECO_RESULTS)/parasitics_first,6_0_eco_second); \
	  cp $(ECO_RESULTS)/6_final.odb $(ECO_RESULTS)/6_0_second.odb; \
	  $(call eco_pass,$(ECO_RESULTS)/6_0_second.odb,$(ECO_RESULTS)/6_0_second.def,$(ECO_RESULTS)/parasitics_second,6_0_eco_third))

# DEF AND GDS FOR SIGN-OFF
layout: eco
	$(call flow_stage,layout,$(FLOW_STAMPS)/eco.key scripts/gds_pins.py,$(FINAL_GDS),\
	  $(ORFS) FLOW_VARIANT=eco do-gds; \
	  cp $(ECO_RESULTS)/6_final.def $(FINAL_DEF); \
	  $(LAYOUT_PYTHON) scripts/gds_pins.py --def $(FINAL_DEF) --gds $(ECO_RESULTS)/6_final.gds \
	    --map $(FLOW_PLATFORM)/sg13g2.map --out $(FINAL_GDS))

ROUTE_PICTURE = $(FLOW_WORK)/capon_bf.route.png

route-picture: layout
	QT_QPA_PLATFORM=offscreen FLOW_DEF=$(FINAL_DEF) FLOW_PLATFORM=$(FLOW_PLATFORM) FLOW_PICTURE=$(ROUTE_PICTURE) \
	  FLOW_PICTURE_WIDTH=600 openroad -no_init -exit flow/route_picture.tcl

# Cells by unit, without routing or fill; the colour table goes to the output
UNIT_PICTURE = $(FLOW_WORK)/capon_bf.units.png

.PHONY: unit-picture
unit-picture: layout
	$(LAYOUT_PYTHON) scripts/unit_picture.py --def $(FINAL_DEF) $(LAYOUT_LEFS) --width 600 --out $(UNIT_PICTURE)

# TIMING AS SIGN-OFF READS IT
# The final DEF extracted by the open tools, then each mode at each corner in a
# session of its own
TIMING_REPORT = $(FLOW_WORK)/timing
TIMING_MODES = func shift capture

parasitics: layout
	$(call flow_stage,final_parasitics,$(FLOW_STAMPS)/layout.key flow/extract.tcl flow/corner_scale.tcl,$(FLOW_WORK)/parasitics/slow.spef,\
	  FLOW_DIR=flow FLOW_PLATFORM=$(FLOW_PLATFORM) FLOW_DEF=$(FINAL_DEF) FLOW_SPEF_DIR=$(FLOW_WORK)/parasitics \
	    $(EXTRACT) flow/extract.tcl > $(FLOW_WORK)/parasitics.log 2>&1)

timing-report: parasitics
	@mkdir -p $(TIMING_REPORT)
	@for mode in $(TIMING_MODES); do \
	  for corner in slow fast; do \
	    FLOW_PLATFORM=$(FLOW_PLATFORM) FLOW_DB=$(ECO_RESULTS)/6_final.odb FLOW_SPEF=$(FLOW_WORK)/parasitics/$$corner.spef \
	    FLOW_CORNER=$$corner FLOW_MODE=$$mode FLOW_CHECK_SDC=constraints/$$mode.sdc \
	      $(FLOW_BATCH) flow/timing_report.tcl > $(TIMING_REPORT)/$$mode.$$corner.log 2>&1 & \
	  done; \
	done; \
	wait; failed=0; \
	for mode in $(TIMING_MODES); do for corner in slow fast; do \
	  grep -q '^TIMING' $(TIMING_REPORT)/$$mode.$$corner.log || { echo "timing-report: no figures in $(TIMING_REPORT)/$$mode.$$corner.log"; failed=1; }; \
	  grep -h '^TIMING' $(TIMING_REPORT)/$$mode.$$corner.log; \
	done; done; \
	grep -h '^CLASS' $(TIMING_REPORT)/func.slow.log | awk '{print $$(NF-1), $$0}' | sort -g | head -12 | cut -d' ' -f2-; \
	test $$failed -eq 0

# SLEW AGAINST THE DESIGN'S TRANSITION BARS
# The final layout, extracted as sign-off extracts it, in every mode at every
# corner. The bars are read from each mode's constraints, and can be given apart
# to read an older layout against other bars.
SLEW_REPORT = $(FLOW_WORK)/slew
SLEW_MODES = func shift capture
SLEW_CORNERS = slow typ fast
slew_bar = $(or $(2),$$(sed -n 's/^set_max_transition \([0-9.]*\) $(1).*/\1/p' constraints/$$mode.sdc))

slew-report: parasitics
	@mkdir -p $(SLEW_REPORT); rm -f $(SLEW_REPORT)/*.log; failed=0; \
	printf 'SLEW %-8s %-6s %-6s %8s %8s %8s %8s  %s\n' mode corner kind pins "bar (ns)" over nets "worst (ns) at"; \
	for mode in $(SLEW_MODES); do \
	  data_bar=$(call slew_bar,\[current_design\],$(SLEW_DATA_BAR)); \
	  clock_bar=$(call slew_bar,-clock_path,$(SLEW_CLOCK_BAR)); \
	  if [ -z "$$data_bar" ] || [ -z "$$clock_bar" ]; then echo "slew-report: no transition bars in constraints/$$mode.sdc"; failed=1; continue; fi; \
	  for corner in $(SLEW_CORNERS); do \
	    log=$(SLEW_REPORT)/$$mode.$$corner.log; \
	    FLOW_PLATFORM=$(FLOW_PLATFORM) FLOW_DB=$(ECO_RESULTS)/6_final.odb FLOW_SPEF=$(FLOW_WORK)/parasitics/$$corner.spef \
	    FLOW_CORNER=$$corner FLOW_MODE=$$mode FLOW_CHECK_SDC=constraints/$$mode.sdc SLEW_DATA_BAR=$$data_bar SLEW_CLOCK_BAR=$$clock_bar \
	      $(FLOW_BATCH) flow/slew_report.tcl > $$log 2>&1 || failed=1; \
	    grep -q '^SLEW' $$log || { echo "slew-report: no figures in $$log"; failed=1; }; \
	    grep -h '^SLEW' $$log; \
	  done; \
	done; \
	for log in $(SLEW_REPORT)/*.log; do sed -n '/pins over the bar/,/^FAIL/p' $$log; grep -h '^FAIL [a-z]*:' $$log | grep -v '^FAIL slew'; done; \
	test $$failed -eq 0 || { echo "slew-report: failed"; exit 1; }

# CLOCK LEAVES AFTER THE ECO
# Each register clock pin of the final layout against the routed design before the
# ECO, both extracted as sign-off extracts them, at the slow corner. Either side can
# be given apart, so that a later metal change is held to the signed-off layout.
FINAL_DB ?= $(ECO_RESULTS)/6_final.odb
FINAL_SPEF_DIR ?= $(FLOW_WORK)/parasitics
LEAF_REFERENCE_DB ?= $(BALANCED_DB)
LEAF_REFERENCE_SPEF ?= $(ECO_RESULTS)/parasitics_routed/slow.spef
LEAF_WORK = $(FLOW_WORK)/clock_leaves
LEAF_SESSION = FLOW_PLATFORM=$(FLOW_PLATFORM) FLOW_CORNER=slow FLOW_CHECK_SDC=constraints/func.sdc

.PHONY: clock-leaf-reference clock-leaf-check clock-leaf-check-fault worst-paths

clock-leaf-reference: eco
	@mkdir -p $(LEAF_WORK); rm -f $(LEAF_WORK)/reference.txt
	@$(LEAF_SESSION) FLOW_DB=$(LEAF_REFERENCE_DB) FLOW_SPEF=$(LEAF_REFERENCE_SPEF) FLOW_LEAF_ARRIVALS=$(LEAF_WORK)/reference.txt \
	  $(FLOW_BATCH) flow/clock_leaves.tcl > $(LEAF_WORK)/reference.log 2>&1; \
	status=$$?; grep -E '^(arrivals|FAIL)' $(LEAF_WORK)/reference.log; \
	test $$status -eq 0 || { echo "clock-leaf-reference: no arrivals from $(LEAF_REFERENCE_DB) (exit $$status)"; exit 1; }

clock-leaf-check: clock-leaf-reference parasitics
	@$(LEAF_SESSION) FLOW_DB=$(FINAL_DB) FLOW_SPEF=$(FINAL_SPEF_DIR)/slow.spef FLOW_LEAF_ARRIVALS=$(LEAF_WORK)/final.txt \
	  FLOW_LEAF_REFERENCE=$(LEAF_WORK)/reference.txt $(FLOW_BATCH) flow/clock_leaves.tcl > $(LEAF_WORK)/final.log 2>&1; \
	status=$$?; grep -vE '^(\[|read |generated-by)' $(LEAF_WORK)/final.log; \
	test $$status -eq 0 || { echo "clock-leaf-check: failed (exit $$status)"; exit 1; }

# One leaf buffer of the final layout becomes a delay cell, and the check must name it
clock-leaf-check-fault: clock-leaf-reference parasitics
	@$(LEAF_SESSION) FLOW_DB=$(FINAL_DB) FLOW_SPEF=$(FINAL_SPEF_DIR)/slow.spef FLOW_LEAF_ARRIVALS=$(LEAF_WORK)/fault.txt \
	  FLOW_LEAF_REFERENCE=$(LEAF_WORK)/reference.txt FLOW_CLOCK_EDIT=tests/cases/late_clock_leaf.tcl \
	  $(FLOW_BATCH) flow/clock_leaves.tcl > $(LEAF_WORK)/fault.log 2>&1; \
	status=$$?; grep -E '^(EDIT|moves|FAIL)' $(LEAF_WORK)/fault.log; \
	leaf=$$(sed -n 's/^EDIT leaf \([^ ]*\) .*/\1/p' $(LEAF_WORK)/fault.log); \
	if [ $$status -eq 0 ] || [ -z "$$leaf" ] || ! grep -q "^FAIL leaf $$leaf: " $(LEAF_WORK)/fault.log; then \
	  echo "clock-leaf-check-fault: clock_leaves.tcl passed a late leaf"; exit 1; fi
	@echo "clock-leaf-check-fault: the check refused the late leaf"

# WORST PATHS
# The worst setup path at the slow corner and the worst hold path at the fast
# corner in each mode, one session each, as short excerpts for the run record
WORST_PATHS = $(FLOW_WORK)/worst_paths

worst-paths: parasitics
	@mkdir -p $(WORST_PATHS); rm -f $(WORST_PATHS)/*
	@failed=0; \
	for mode in $(TIMING_MODES); do \
	  for check in slow.setup fast.hold; do \
	    corner=$${check%.*}; \
	    FLOW_PLATFORM=$(FLOW_PLATFORM) FLOW_DB=$(FINAL_DB) FLOW_SPEF=$(FINAL_SPEF_DIR)/$$corner.spef FLOW_CORNER=$$corner \
	    FLOW_MODE=$$mode FLOW_PATH_CHECK=$${check#*.} FLOW_CHECK_SDC=constraints/$$mode.sdc \
	    FLOW_PATHS_OUT=$(WORST_PATHS)/$$mode.$$check.txt \
	      $(FLOW_BATCH) flow/worst_paths.tcl > $(WORST_PATHS)/$$mode.$$check.log 2>&1; \
	    if [ $$? -eq 0 ] && [ -s $(WORST_PATHS)/$$mode.$$check.txt ]; then \
	      cat $(WORST_PATHS)/$$mode.$$check.txt; echo; \
	    else \
	      grep -hE '^(FAIL|Error)' $(WORST_PATHS)/$$mode.$$check.log; \
	      echo "worst-paths: no excerpt for $$mode, $${check#*.} at the $$corner corner"; failed=1; \
	    fi; \
	  done; \
	done; \
	test $$failed -eq 0

# CHECKS ON THE ROUTED DESIGN
LAYOUT_LEFS = $(addprefix --lef $(FLOW_PLATFORM)/lef/,sg13g2_tech.lef sg13g2_stdcell.lef \
              RM_IHPSG13_1P_512x64_c2_bm_bist.lef RM_IHPSG13_1P_64x64_c2_bm_bist.lef)
START_UTILIZATION = $(shell sed -n 's/^export FLOORPLAN_UTILIZATION = //p' flow/config.mk)
START_UTILIZATION_LIMIT = 56.5
CLOCK_REPORT = $(FLOW_WORK)/clock_report
POWER_SOURCES = $(FLOW_WORK)/power_sources.toml

# The top's TopMetal2 straps are taken at the platform's chip grid: 2.2 um
# wide every 75.6 um from 13.6 um, the two nets evenly apart.
TOP_STRAPS = --pitch 75.6 --offset 14.7 --spacing 37.8

clock-report: layout
	@for corner in slow fast; do \
	  FLOW_DB=$(ECO_RESULTS)/6_final.odb FLOW_SPEF=$(ECO_RESULTS)/6_final.spef FLOW_CHECK_SDC=constraints/func.sdc \
	  FLOW_PLATFORM=$(FLOW_PLATFORM) FLOW_CORNER=$$corner \
	    $(FLOW_BATCH) flow/clock_report.tcl > $(CLOCK_REPORT).$$corner.log 2>&1; \
	  status=$$?; \
	  grep -vE '^(\[|read |generated-by)' $(CLOCK_REPORT).$$corner.log; \
	  if [ $$status -ne 0 ]; then echo "clock-report: failed at the $$corner corner (exit $$status)"; exit 1; fi; \
	done

# Starting utilization is taken from the floorplan, which holds the scan-swapped
# netlist with its clock gates, ties and taps, before any placement. The
# timing-driven global placement already buffers. The spare cells, placed at the
# floorplan, are reported apart and left out of the figure that is checked.
utilization: layout
	$(call flow_stage,floorplan_def,$(FLOW_STAMPS)/floorplan.key flow/write_def.tcl,$(FLOORPLAN_DEF),\
	  FLOW_DB=$(FLOW_RESULTS)/2_floorplan.odb FLOW_DEF=$(FLOORPLAN_DEF) $(FLOW_BATCH) flow/write_def.tcl)
	@echo "starting utilization, at the floorplan"
	$(PYTHON) scripts/utilization.py --def $(FLOORPLAN_DEF) --unplaced $(LAYOUT_LEFS) --expect $(START_UTILIZATION) --tolerance 1.0 \
	  --at-most $(START_UTILIZATION_LIMIT)
	@echo "utilization of the routed design"
	$(PYTHON) scripts/utilization.py --def $(FINAL_DEF) $(LAYOUT_LEFS)

# AREA BY UNIT
# Cells, flops and area of each unit of the synthesized netlist, from the slow
# corner's Liberty that synthesis reads, with totals held to the synthesis summary
AREA_LIBERTY = --liberty $(KIT_PLATFORM)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
               $(addprefix --macro-liberty $(KIT_PLATFORM)/lib/,RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C.lib \
                 RM_IHPSG13_1P_64x64_c2_bm_bist_slow_1p08V_125C.lib)
AREA_BREAKDOWN ?=
AREA_REPORT = $(SYNTH_DIR)/area.rpt

.PHONY: area-report
area-report: synth
	$(PYTHON) scripts/area_report.py --netlist $(SYNTH_NETLIST) $(AREA_LIBERTY) --summary $(SYNTH_DIR)/summary.rpt \
	  $(AREA_BREAKDOWN) --out $(AREA_REPORT)

# CELL GROWTH BY STAGE
# Each stage database is written out as a DEF in a folder of its own, then
# every cell is put down to the step that added it (runs/cell_growth.rst).
GROWTH_WORK = build/growth
FINAL_CELL_LIMIT = 98400

.PHONY: cell-growth check-cell-growth
cell-growth: layout
	$(PYTHON) scripts/cell_growth.py --netlist $(FLOW_RESULTS)/1_2_yosys.v --flow $(FLOW_WORK) \
	  --work $(GROWTH_WORK) --batch "$(FLOW_BATCH)" --final-limit $(FINAL_CELL_LIMIT)

# The script must refuse a cell of no known cause, a log that is missing and a
# count over its limit
check-cell-growth:
	@mkdir -p $(GROWTH_WORK)
	@$(PYTHON) scripts/cell_growth.py --netlist tests/cases/cell_growth_bad.v \
	  --stage placement tests/cases/cell_growth_bad.def > $(GROWTH_WORK)/cell_growth_bad.log 2>&1; \
	status=$$?; cat $(GROWTH_WORK)/cell_growth_bad.log; \
	if [ $$status -ne 1 ] || ! grep -q '^FAIL cell_growth: mystery_1 ' $(GROWTH_WORK)/cell_growth_bad.log; then \
	  echo "check-cell-growth: cell_growth.py passed tests/cases/cell_growth_bad.def"; exit 1; fi
	@$(PYTHON) scripts/cell_growth.py --netlist tests/cases/cell_growth_bad.v \
	  --stage placement tests/cases/cell_growth_bad.def $(GROWTH_WORK)/missing.log > $(GROWTH_WORK)/cell_growth_missing.log 2>&1; \
	status=$$?; cat $(GROWTH_WORK)/cell_growth_missing.log; \
	if [ $$status -ne 1 ] || ! grep -q '^FAIL cell_growth: .*missing.log' $(GROWTH_WORK)/cell_growth_missing.log; then \
	  echo "check-cell-growth: cell_growth.py passed a missing log"; exit 1; fi
	@$(PYTHON) scripts/cell_growth.py --netlist tests/cases/cell_growth_bad.v --final-limit 3 \
	  --stage placement tests/cases/cell_growth_over.def > $(GROWTH_WORK)/cell_growth_over.log 2>&1; \
	status=$$?; cat $(GROWTH_WORK)/cell_growth_over.log; \
	if [ $$status -ne 1 ] || ! grep -q '^FAIL cell_growth: 4 cells at placement .* over the limit of 3' $(GROWTH_WORK)/cell_growth_over.log; then \
	  echo "check-cell-growth: cell_growth.py passed 4 cells against a limit of 3"; exit 1; fi
	@echo "check-cell-growth: the script refused every broken input"

power-sources: layout
	$(PYTHON) scripts/power_sources.py --def $(FINAL_DEF) $(TOP_STRAPS) > $(POWER_SOURCES)

# The routed netlist, DEF and GDS hold the listed memory shapes only, and the check
# refuses a GDS with the withdrawn one
check-kit-layout: final-netlist
	$(PYTHON) scripts/check_kit.py --kit $(KIT_PLATFORM) $(FINAL_NETLIST) $(FINAL_DEF) $(FINAL_GDS)
	@$(LAYOUT_PYTHON) -c "import klayout.db as db; layout = db.Layout(); top = layout.create_cell('capon_bf'); \
	  macro = layout.create_cell('RM_IHPSG13_1P_1024x64_c2_bm_bist'); top.insert(db.CellInstArray(macro.cell_index(), db.Trans())); \
	  layout.write('$(FLOW_WORK)/withdrawn_macro.gds')"
	@$(PYTHON) scripts/check_kit.py --kit $(KIT_PLATFORM) $(FLOW_WORK)/withdrawn_macro.gds > $(FLOW_WORK)/withdrawn_macro.log 2>&1; \
	status=$$?; cat $(FLOW_WORK)/withdrawn_macro.log; \
	if [ $$status -ne 1 ] || ! grep -q 'is a RM_IHPSG13_1P_1024x64_c2_bm_bist' $(FLOW_WORK)/withdrawn_macro.log; then \
	  echo "check-kit-layout: the kit check did not refuse a GDS with the withdrawn shape (exit $$status)"; exit 1; fi

# Each check must refuse its broken input
check-layout-checks: layout parasitics
	@FLOW_DB=$(ECO_RESULTS)/6_final.odb FLOW_SPEF=$(ECO_RESULTS)/6_final.spef FLOW_CHECK_SDC=constraints/func.sdc \
	  FLOW_PLATFORM=$(FLOW_PLATFORM) FLOW_CORNER=slow FLOW_CLOCK_EDIT=tests/cases/late_macro_clock.tcl \
	  $(FLOW_BATCH) flow/clock_report.tcl > $(CLOCK_REPORT).late.log 2>&1; \
	status=$$?; grep '^FAIL' $(CLOCK_REPORT).late.log; \
	if [ $$status -eq 0 ] || ! grep -q 'after its earliest read register' $(CLOCK_REPORT).late.log; then \
	  echo "check-layout-checks: clock_report.tcl passed a late macro clock"; exit 1; fi
	@FLOW_DB=$(ECO_RESULTS)/6_final.odb FLOW_SPEF=$(ECO_RESULTS)/6_final.spef FLOW_CHECK_SDC=constraints/func.sdc \
	  FLOW_PLATFORM=$(FLOW_PLATFORM) FLOW_CORNER=fast FLOW_CLOCK_EDIT=tests/cases/early_clock_leaf.tcl \
	  $(FLOW_BATCH) flow/clock_report.tcl > $(CLOCK_REPORT).early.log 2>&1; \
	status=$$?; grep '^FAIL' $(CLOCK_REPORT).early.log; \
	if [ $$status -eq 0 ] || ! grep -q '^FAIL clk_core: skew .* over the limit of 0.15 ns at the fast corner' $(CLOCK_REPORT).early.log; then \
	  echo "check-layout-checks: clock_report.tcl passed a register clocked from the clk_core port"; exit 1; fi
	@mode=func; FLOW_PLATFORM=$(FLOW_PLATFORM) FLOW_DB=$(ECO_RESULTS)/6_final.odb FLOW_SPEF=$(FLOW_WORK)/parasitics/slow.spef \
	  FLOW_CORNER=slow FLOW_CHECK_SDC=constraints/$$mode.sdc FLOW_SLEW_EDIT=tests/cases/slow_clock_pin.tcl \
	  SLEW_DATA_BAR=$(call slew_bar,\[current_design\]) SLEW_CLOCK_BAR=$(call slew_bar,-clock_path) \
	  $(FLOW_BATCH) flow/slew_report.tcl > $(FLOW_WORK)/slew_report_bad.log 2>&1; \
	status=$$?; grep '^FAIL' $(FLOW_WORK)/slew_report_bad.log; \
	if [ $$status -eq 0 ] || ! grep -q '^  0.500 .*/CLK$$' $(FLOW_WORK)/slew_report_bad.log; then \
	  echo "check-layout-checks: slew_report.tcl passed a clock pin of 0.5 ns"; exit 1; fi
	@$(PYTHON) scripts/utilization.py --def tests/cases/layout_bad.def $(LAYOUT_LEFS) > $(FLOW_WORK)/utilization_bad.log 2>&1; \
	status=$$?; cat $(FLOW_WORK)/utilization_bad.log; \
	if [ $$status -ne 1 ] || ! grep -q '^FAIL utilization: u_unknown' $(FLOW_WORK)/utilization_bad.log; then \
	  echo "check-layout-checks: utilization.py passed tests/cases/layout_bad.def"; exit 1; fi
	@$(PYTHON) scripts/power_sources.py --def tests/cases/layout_bad.def $(TOP_STRAPS) > $(FLOW_WORK)/power_sources_bad.log 2>&1; \
	status=$$?; cat $(FLOW_WORK)/power_sources_bad.log; \
	if [ $$status -ne 1 ] || ! grep -q '^FAIL sources: VDD has no TopMetal1 strap' $(FLOW_WORK)/power_sources_bad.log; then \
	  echo "check-layout-checks: power_sources.py passed tests/cases/layout_bad.def"; exit 1; fi
	@$(LAYOUT_PYTHON) scripts/gds_pins.py --def $(FINAL_DEF) --gds $(ECO_RESULTS)/6_final.gds \
	  --map $(FLOW_PLATFORM)/sg13g2.map > $(FLOW_WORK)/gds_pins_bad.log 2>&1; \
	status=$$?; cat $(FLOW_WORK)/gds_pins_bad.log; \
	if [ $$status -ne 1 ] || ! grep -q '^FAIL pins: .* lacks some pin shapes or labels' $(FLOW_WORK)/gds_pins_bad.log; then \
	  echo "check-layout-checks: gds_pins.py passed the streamed GDS without its supply labels"; exit 1; fi
	@echo "check-layout-checks: every check refused its broken input"

check-floorplan: place
	$(PYTHON) scripts/check_floorplan.py --def $(PLACED_DEF) --config flow/config.mk --platform $(FLOW_PLATFORM)

# CI: through global placement, then the checks that must hold there
ci-place: global-place
	$(call flow_stage,global_place_def,$(FLOW_STAMPS)/global_place.key flow/write_def.tcl,$(GLOBAL_PLACED_DEF),\
	  FLOW_DB=$(FLOW_RESULTS)/3_3_place_gp.odb FLOW_DEF=$(GLOBAL_PLACED_DEF) $(FLOW_BATCH) flow/write_def.tcl)
	@for sdc in $(FLOW_MODE_SDCS); do \
	  echo "ci-place: checking $$sdc on the global placement"; \
	  FLOW_DB=$(FLOW_RESULTS)/3_3_place_gp.odb FLOW_CHECK_SDC=$$sdc FLOW_PLATFORM=$(FLOW_PLATFORM) \
	    $(FLOW_BATCH) flow/ci_checks.tcl > $(FLOW_LOGS)/ci_checks.$$(basename $$sdc .sdc).log 2>&1; \
	  status=$$?; \
	  grep -E '^(CHECK|FAIL)' $(FLOW_LOGS)/ci_checks.$$(basename $$sdc .sdc).log; \
	  if [ $$status -ne 0 ]; then echo "ci-place: $$sdc failed (exit $$status)"; exit 1; fi; \
	done
	$(PYTHON) scripts/check_floorplan.py --def $(GLOBAL_PLACED_DEF) --config flow/config.mk --platform $(FLOW_PLATFORM) --global-placement

# PICTURE
layout-picture: place
	QT_QPA_PLATFORM=offscreen FLOW_DEF=$(PLACED_DEF) FLOW_PLATFORM=$(FLOW_PLATFORM) FLOW_PICTURE=$(LAYOUT_PICTURE) \
	  openroad -no_init -exit flow/picture.tcl

# Both checks must refuse their broken inputs
check-flow-checks: global-place
	@FLOW_DB=$(FLOW_RESULTS)/3_3_place_gp.odb FLOW_CHECK_SDC=tests/cases/unmatched.sdc FLOW_PLATFORM=$(FLOW_PLATFORM) \
	  $(FLOW_BATCH) flow/ci_checks.tcl > $(FLOW_LOGS)/ci_checks.unmatched.log 2>&1; \
	status=$$?; grep -E '^FAIL' $(FLOW_LOGS)/ci_checks.unmatched.log; \
	if [ $$status -eq 0 ] || ! grep -q '^FAIL sdc: get_ports no_such_port' $(FLOW_LOGS)/ci_checks.unmatched.log; then \
	  echo "check-flow-checks: ci_checks.tcl passed tests/cases/unmatched.sdc"; exit 1; fi
	@$(PYTHON) scripts/check_floorplan.py --def tests/cases/floorplan_bad.def --config tests/cases/floorplan_bad.mk \
	  --platform $(FLOW_PLATFORM) > $(FLOW_WORK)/floorplan_bad.log 2>&1; \
	status=$$?; cat $(FLOW_WORK)/floorplan_bad.log; \
	if [ $$status -ne 1 ] || ! grep -q '^FAIL macros: ' $(FLOW_WORK)/floorplan_bad.log; then \
	  echo "check-flow-checks: check_floorplan.py passed tests/cases/floorplan_bad.def"; exit 1; fi
	@$(PYTHON) scripts/name_draw.py --draw 1 tests/cases/name_draw_register.v $(FLOW_WORK)/name_draw_bad.v \
	  > $(FLOW_WORK)/name_draw_bad.log 2>&1; \
	status=$$?; cat $(FLOW_WORK)/name_draw_bad.log; \
	if [ $$status -ne 1 ] || ! grep -q '^FAIL name_draw: anonymous register _000003_' $(FLOW_WORK)/name_draw_bad.log; then \
	  echo "check-flow-checks: name_draw.py renamed an anonymous register"; exit 1; fi
	@rm -rf $(FLOW_WORK)/draws_bad; mkdir -p $(FLOW_WORK)/draws_bad/draw_0 $(FLOW_WORK)/draws_bad/draw_1; \
	echo 8000000.0 > $(FLOW_WORK)/draws_bad/draw_0/3_3_place_gp.wire; \
	$(PYTHON) scripts/placement_draws.py --results $(FLOW_WORK)/draws_bad --draws "0 1" \
	  --table $(FLOW_WORK)/draws_bad/table.txt > $(FLOW_WORK)/draws_bad.log 2>&1; \
	status=$$?; cat $(FLOW_WORK)/draws_bad.log; \
	if [ $$status -ne 1 ] || ! grep -q '^FAIL placement_draws: draw 1: ' $(FLOW_WORK)/draws_bad.log; then \
	  echo "check-flow-checks: placement_draws.py chose among draws with one missing"; exit 1; fi
	@rm -rf $(FLOW_WORK)/trees_bad; mkdir -p $(FLOW_WORK)/trees_bad/tree_600 $(FLOW_WORK)/trees_bad/tree_750; \
	echo 1.1e-02 > $(FLOW_WORK)/trees_bad/tree_600/4_1_cts.clock_power; \
	echo 'clock power' > $(FLOW_WORK)/trees_bad/tree_750/4_1_cts.clock_power; \
	$(PYTHON) scripts/tree_choice.py --results $(FLOW_WORK)/trees_bad --distances "600 750" \
	  --table $(FLOW_WORK)/trees_bad/table.txt > $(FLOW_WORK)/trees_bad.log 2>&1; \
	status=$$?; cat $(FLOW_WORK)/trees_bad.log; \
	if [ $$status -ne 1 ] || ! grep -q '^FAIL tree_choice: tree at 750 um: ' $(FLOW_WORK)/trees_bad.log; then \
	  echo "check-flow-checks: tree_choice.py chose among trees with one unreadable"; exit 1; fi
	@echo "check-flow-checks: the five checks refused their broken inputs"
