export DESIGN_NAME = capon_bf
export PLATFORM = ihp-sg13g2

export PROJECT_ROOT ?= $(abspath $(dir $(DESIGN_CONFIG))..)
export FLOW_DIR = $(PROJECT_ROOT)/flow
export PLATFORM_DIR ?= $(PROJECT_ROOT)/build/kit/ihp-sg13g2

# The SDC is read again after the clock tree, when the flow has already unset SDC_FILE
export SDC_FILE ?= $(PROJECT_ROOT)/constraints/flow.sdc
export FLOW_SDC = $(SDC_FILE)

# LIBRARIES AND CORNERS
SRAM_MASTERS = RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_64x64_c2_bm_bist

export ADDITIONAL_LEFS = $(foreach m,$(SRAM_MASTERS),$(PLATFORM_DIR)/lef/$(m).lef)
export ADDITIONAL_GDS = $(foreach m,$(SRAM_MASTERS),$(PLATFORM_DIR)/gds/$(m).gds)

export CORNERS = slow fast
export SLOW_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
                        $(foreach m,$(SRAM_MASTERS),$(PLATFORM_DIR)/lib/$(m)_slow_1p08V_125C.lib)
export FAST_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
                        $(foreach m,$(SRAM_MASTERS),$(PLATFORM_DIR)/lib/$(m)_fast_1p32V_m55C.lib)
export TYP_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
                       $(foreach m,$(SRAM_MASTERS),$(PLATFORM_DIR)/lib/$(m)_typ_1p20V_25C.lib)
export LIB_FILES = $(TYP_LIB_FILES)

# FLOORPLAN
# Outline fixed at RTL freeze 2.0. The planned start is cells after the scan swap
# plus macros, over the core, in percent.
export DIE_AREA = 0 0 2540.16 1814.40
export CORE_AREA = 10.08 11.34 2530.08 1803.06
export FLOORPLAN_UTILIZATION = 56
export DIE_ASPECT_RATIO = 1.4
export PRE_FLOORPLAN_TCL = $(FLOW_DIR)/floorplan.tcl
# Ties are split in floorplan.tcl
export SKIP_REPAIR_TIE_FANOUT = 1
export POST_FLOORPLAN_TCL = $(FLOW_DIR)/scan_swap.tcl
export IO_CONSTRAINTS = $(FLOW_DIR)/pins.tcl
export MAKE_TRACKS = $(FLOW_DIR)/tracks.tcl
export FASTROUTE_TCL = $(FLOW_DIR)/fastroute.tcl
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5
export PDN_TCL = $(FLOW_DIR)/pdn.tcl

# PLACEMENT
export PLACE_DENSITY = 0.60
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
# Timing-driven placement only weights nets. The buffers of its repair passes
# were laid at overflows of 0.3 and 0.18 and then pulled apart, so that run 27
# kept 13,567 of them, many as chains of inv_1 with 1 ns slews on the read data.
export GPL_KEEP_OVERFLOW = 0
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)/global_place_release.tcl
# Placement draws: orders of the anonymous cells' names, each floorplanned and placed
# apart; the one with the least wire is taken (flow/flow.mk)
export PLACEMENT_DRAWS = 0 1 2 3 4 5
export SCAN_CHAINS = 12
# Reset and scan enable trees, built before the repair buffers the rest. The
# repair then holds every net that meets its limits less the margins, since in
# run 25 it buffered 957 nets that missed none.
export PRE_RESIZE_TCL = $(FLOW_DIR)/pre_resize.tcl
# The repair after placement keeps a tenth of each slew bar in hand (0.77 ns of
# the data bar of 0.85 ns), for the wire that routing adds to the estimates.
export SLEW_MARGIN = 10
# Setup repair on the placed design, before the clock tree
export POST_RESIZE_TCL = $(FLOW_DIR)/post_resize.tcl

# CLOCK TREE
# Read from the tree of release 1.0 (make clock-report): 12 to 16 levels on
# clk_core, a trunk that branches in two at each level, inverters and buf_1 or
# buf_2 cells up to level 8, and 3,658 leaf cells for 10,256 sinks (2.8 a leaf),
# since the sinks behind each clock gate are clustered apart and 60 um clusters
# seldom fill. The tree is built of buffers of 4, 8 and 16 alone: buf_4 drives
# the leaves (8 sinks of about 3 fF and 100 um of wire), buf_16 the root, and no
# weak cell or inverter pair adds levels above the leaves. Clusters may span
# 100 um, where 60 um of extra leaf wire costs a few ps of skew.
export CTS_CLUSTER_SIZE = 8
export CTS_CLUSTER_DIAMETER = 100
# Without a buffer distance the builder left trunk wires of up to 1,300 um
# (0.27 pF) above the leaves, whose far ends missed the 0.2 ns clock slew bar
# on global routes. At 300 um the tree grew to 14 to 16 levels and a mean
# insertion of 2.37 ns; 600 um kept 9 to 13 levels. The builder now holds its
# own slew limit (tools/), and at 600 um the trunk from the clk_core pin on the
# south edge to the top banks took three repeaters of fanout 1 and the bank
# registers 12 levels (run 56), so the distance only bounds the trunk's wires.
# The builder's tree changes form with small changes of its input: on one
# placement, distances of 600, 675, 825 and 900 um gave 9 to 12 levels, and 750,
# 1050 and 1200 um a form with 13 levels and a tenth more clock network power
# (runs/tree_choice.rst). The tree is therefore built at each distance below, and
# the one whose clock network draws least goes on (flow/flow.mk).
export CTS_BUF_DISTANCES = 600 750 900
export CTS_BUF_LIST = sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16
export PRE_CTS_TCL = $(FLOW_DIR)/pre_cts.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(FLOW_DIR)/post_cts.tcl
# The flow's extraction and timing agree with sign-off's to 0.002 ns
# (runs/parasitics.rst), so the margins only cover the wires that the repairs
# themselves change before the next extraction.
export HOLD_SLACK_MARGIN = 0.05
export SETUP_SLACK_MARGIN = 0.1

# ROUTING AND FINISH
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/pre_route.tcl
export POST_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/post_global_route.tcl
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8
