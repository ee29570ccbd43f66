# Flow settings for asrc on sky130hd

FLOW_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
PROJECT_DIR ?= $(abspath $(FLOW_DIR)/..)
# Run-time copies of the SRAM views, made by the project's Makefile
MACRO_VIEWS ?= $(PROJECT_DIR)/build/flow/macros

export PLATFORM = sky130hd
export DESIGN_NAME = asrc
export DESIGN_NICKNAME = asrc

# Constraints, in the mode that SIGNOFF_MODE names: flow is f48 with scan_en left free.
# Synthesis runs ahead of the flow.
export SDC_FILE = $(PROJECT_DIR)/constraints/asrc.sdc
export FLOW_SDC = $(SDC_FILE)
export SIGNOFF_MODE ?= flow

# Libraries and macros
SRAMS = sky130_sram_2kbyte_1rw1r_32x512_8 sky130_sram_1kbyte_1rw1r_32x256_8
CELL_LIBS = $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
SRAM_VIEWS = $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros

export ADDITIONAL_LEFS = $(foreach sram,$(SRAMS),$(MACRO_VIEWS)/$(sram).lef)
export ADDITIONAL_GDS = $(foreach sram,$(SRAMS),$(SRAM_VIEWS)/gds/$(sram).gds)
export ADDITIONAL_LIBS = $(foreach sram,$(SRAMS),$(MACRO_VIEWS)/$(sram)_TT_1p8V_25C.lib)

# The SRAMs have a typical view only, so it serves both corners
export CORNERS = slow fast
export SLOW_LIB_FILES = $(CELL_LIBS)/sky130_fd_sc_hd__ss_100C_1v60.lib $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(CELL_LIBS)/sky130_fd_sc_hd__ff_n40C_1v95.lib $(ADDITIONAL_LIBS)
# The typical corner serves the hand-off views alone
export TYP_LIB_FILES = $(CELL_LIBS)/sky130_fd_sc_hd__tt_025C_1v80.lib $(ADDITIONAL_LIBS)

# Scan flops and lockup latches come from the scan scripts alone
export DONT_USE_CELLS += sky130_fd_sc_hd__sdf* sky130_fd_sc_hd__sedf* sky130_fd_sc_hd__dlxtn*

# Floorplan
include $(FLOW_DIR)/outline.mk
export MACRO_PLACEMENT_TCL = $(FLOW_DIR)/macro_placement.tcl
export MACRO_PLACE_HALO = 2 2
export POST_TAPCELL_TCL = $(FLOW_DIR)/regions.tcl
export IO_CONSTRAINTS = $(FLOW_DIR)/pins.tcl
export PDN_TCL = $(FLOW_DIR)/pdn.tcl
export POST_FLOORPLAN_TCL = $(FLOW_DIR)/scan_swap.tcl
export MIN_ROUTING_LAYER = met1
export MAX_ROUTING_LAYER = met4
export MIN_CLK_ROUTING_LAYER = met3

# Placement
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(FLOW_DIR)/scan_stitch.tcl
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)/post_global_place.tcl
export PLACE_DENSITY = 0.35
export GPL_ROUTABILITY_DRIVEN = 1
export PRE_DETAIL_PLACE_TCL = $(FLOW_DIR)/tie_padding.tcl
export TNS_END_PERCENT = 100

# Clock tree and repair. flow/clock_tree.tcl builds the dsp tree and the tree
# builder the others; flow/post_cts.tcl pads the dsp tree's early groups up to
# CTS_TARGET_LATENCY on placement estimates, which lie about 0.1 ns below
# sign-off's extraction.
export PRE_CTS_TCL = $(FLOW_DIR)/clock_tree.tcl
export CTS_TARGET_LATENCY = 3.0
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(FLOW_DIR)/post_cts.tcl
export HOLD_SLACK_MARGIN = 0.1
# Setup gets no margin here: 0.2 ns added 15 tracks of global-route overflow at
# the lane band's corners (runs gates_2 to gates_4 of the run record "Power recovery of release 2.0").
# The repair after global routing and the ECO keep one instead.
export SETUP_SLACK_MARGIN = 0.0

# Design rules keep a margin, since sign-off extracts with other rules than the flow
export SLEW_MARGIN = 10
export CAP_MARGIN = 10

# Routing
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/global_route.tcl
export POST_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/antennas.tcl

# The final reports extract with the rules that sign-off uses for the slow corner
export RCX_RULES = $(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.max.calibre

# Metrics reports time paths from inputs that select a clock, which never end
export SKIP_REPORT_METRICS = 1
