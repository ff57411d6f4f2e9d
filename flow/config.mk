# Binner flow settings

export DESIGN_NAME = binner
export DESIGN_NICKNAME = binner
export PLATFORM = ihp-sg13g2

export BINNER_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
BINNER_FLOW = $(BINNER_ROOT)/flow
BINNER_BUILD ?= $(BINNER_ROOT)/build/flow
BINNER_RTL ?= $(sort $(wildcard $(BINNER_ROOT)/rtl/*.sv))

# Outline revision: base, or revb with the north strip given up
export BINNER_REVISION ?= base

# SRAM views, with the run-time copies of their abstracts
include $(BINNER_FLOW)/srams.mk
export ADDITIONAL_LEFS = $(SRAM_LEFS)
export ADDITIONAL_GDS = $(foreach master,$(SRAM_MASTERS),$(SRAM_VIEWS)/gds/$(master).gds)
export ADDITIONAL_SLOW_LIBS = $(foreach master,$(SRAM_MASTERS),$(SRAM_VIEWS)/lib/$(master)_slow_1p08V_125C.lib)
export ADDITIONAL_FAST_LIBS = $(foreach master,$(SRAM_MASTERS),$(SRAM_VIEWS)/lib/$(master)_fast_1p32V_m55C.lib)
export ADDITIONAL_TYP_LIBS = $(foreach master,$(SRAM_MASTERS),$(SRAM_VIEWS)/lib/$(master)_typ_1p20V_25C.lib)
export ADDITIONAL_LIBS = $(ADDITIONAL_SLOW_LIBS)

# Timing corners
export CORNERS = slow fast
export LIB_FILES = $(SLOW_LIB_FILES)
export SDC_FILE = $(BINNER_ROOT)/constraints/binner_flow.sdc
export BINNER_SDC = $(SDC_FILE)

# Wire parasitics of the estimates, in place of the platform's
export LAYER_PARASITICS_FILE = $(BINNER_FLOW)/set_rc.tcl

# Synthesis
export SYNTH_HDL_FRONTEND = slang
export VERILOG_FILES = $(BINNER_RTL)
export VERILOG_INCLUDE_DIRS = $(BINNER_ROOT)/rtl
export ABC_AREA = 1
export ABC_CLOCK_PERIOD_IN_PS = 8510
export SYNTH_HIERARCHICAL = 0
export SYNTH_CANONICALIZE_TCL = $(BINNER_FLOW)/synth_units.tcl
export BINNER_UNITS = u_ingress u_edge_table u_entry_sort u_merge *u_clip_lane u_piece_sort u_strip_emitter u_memory_test u_status

# Scan netlist, written once and placed by both revisions
BINNER_SCAN = $(BINNER_BUILD)/scan
ifneq ($(BINNER_USE_SCAN),0)
export SYNTH_NETLIST_FILES = $(BINNER_SCAN)/binner_scan.v
endif

# Floorplan
-include $(BINNER_BUILD)/$(BINNER_REVISION)/outline.mk
export MACRO_PLACEMENT_TCL = $(BINNER_FLOW)/floorplan.tcl
export MACRO_PLACE_HALO = 10 10
export MAKE_TRACKS = $(BINNER_FLOW)/tracks.tcl
export PDN_TCL = $(BINNER_FLOW)/pdn.tcl
export REMOVE_ABC_BUFFERS = 1
export MAX_ROUTING_LAYER = Metal5

# Placement
export PLACE_DENSITY = 0.60
export GPL_TIMING_DRIVEN = 1
export PRE_GLOBAL_PLACE_TCL = $(BINNER_FLOW)/place_registers.tcl
export POST_GLOBAL_PLACE_TCL = $(BINNER_FLOW)/connect_supplies.tcl
export POST_RESIZE_TCL = $(BINNER_FLOW)/connect_supplies.tcl

# Clock tree
# The SRAMs leave the register tree and get a branch of their own after it,
# clocked ahead of their registers (design review R10), with the lead trimmed
# to BINNER_MACRO_LEAD. Leaves stay within the library's fanout limit of 8.
# Each clock net gets a root buffer in each channel before the tree, and the
# register tree is balanced at both corners after it.
export CTS_CLUSTER_SIZE = 8
export CTS_BUF_DISTANCE = 200
export PRE_CTS_TCL = $(BINNER_FLOW)/pre_cts.tcl
export BINNER_MACRO_LEAD = 0.88
# Register arrival windows (ns, slow and fast corner) for the balance after
# the tree, below the 250 ps skew target to leave room for routing
export BINNER_CLOCK_WINDOW = 0.12 0.14
export HOLD_SLACK_MARGIN = 0.03
# Repair after the tree and at global route aims 0.1 ns past zero: the
# global-route estimate is 0.17 ns optimistic on average over route-8's worst
# 100 endpoints, most of them behind long buses (Global-route estimate
# against extraction)
export SETUP_SLACK_MARGIN = 0.1
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(BINNER_FLOW)/post_cts.tcl

# Routing
export FASTROUTE_TCL = $(BINNER_FLOW)/fastroute.tcl
export PRE_GLOBAL_ROUTE_TCL = $(BINNER_FLOW)/pre_global_route.tcl

# Finishing: fill cells without decaps
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2
