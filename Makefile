# asrc: synthesis, layout and hand-off views

include tools/flow.mk

BUILD ?= build/flow
THREADS ?= 6
LANES ?= 4
MODE ?= f48
LAYOUT_MODE ?= flow

PLATFORM_DIR = $(FLOW_HOME)/platforms/sky130hd
KIT = $(PDK_ROOT)/sky130A/libs.ref
SRAMS = sky130_sram_2kbyte_1rw1r_32x512_8 sky130_sram_1kbyte_1rw1r_32x256_8
SLOW_LIB = $(KIT)/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
FAST_LIB = $(KIT)/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ff_n40C_1v95.lib
SRAM_LIBS = $(foreach sram,$(SRAMS),$(KIT)/sky130_sram_macros/lib/$(sram)_TT_1p8V_25C.lib)
TECH_LEF = $(PLATFORM_DIR)/lef/sky130_fd_sc_hd.tlef
CELL_LEFS = $(PLATFORM_DIR)/lef/sky130_fd_sc_hd_merged.lef $(foreach sram,$(SRAMS),$(KIT)/sky130_sram_macros/lef/$(sram).lef)
PLATFORM_DONT_USE = sky130_fd_sc_hd__probe_p_8 sky130_fd_sc_hd__probec_p_8 sky130_fd_sc_hd__lpflow_*

RTL_FILES = $(shell test -f design.json && python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
SDC = constraints/asrc.sdc

NETLIST = $(BUILD)/synth/asrc.v
RESULTS = $(ORFS_RESULTS)
REPORTS = $(BUILD)/reports/sky130hd/asrc/base
MACROS = $(BUILD)/macros
SRAM_RUNTIME_LIBS = $(foreach sram,$(SRAMS),$(MACROS)/$(sram)_TT_1p8V_25C.lib)

.PHONY: all synth lanes floorplan place cts grt route eco final views outline def picture timing triage check-floorplan \
	check-floorplan-case clean signoff

all: views

# Synthesis
synth: $(NETLIST)

$(NETLIST): $(RTL_FILES) $(SDC) $(wildcard design.json) tools/synth.tcl
	$(call synthesize,$(LANES),$@)

# Cell counts at both lane counts
lanes: $(BUILD)/synth_lanes2/asrc.v $(NETLIST)
	$(call cell_count,$(BUILD)/synth/synth.log $(BUILD)/synth_lanes2/synth.log)

$(BUILD)/synth_lanes2/asrc.v: $(RTL_FILES) $(SDC) $(wildcard design.json) tools/synth.tcl
	$(call synthesize,2,$@)

# Outline and macro placement, regenerated from the netlist on request only
outline: $(NETLIST)
	python3 flow/floorplan.py --netlist $(NETLIST) --liberty $(SLOW_LIB) \
	  --coefficient-lef $(KIT)/sky130_sram_macros/lef/sky130_sram_2kbyte_1rw1r_32x512_8.lef \
	  --history-lef $(KIT)/sky130_sram_macros/lef/sky130_sram_1kbyte_1rw1r_32x256_8.lef \
	  --outline flow/outline.mk --macros flow/macro_placement.tcl --limits signoff/asrc.limits.toml

# Run-time copies of the SRAM views. The Liberty loses the 0.04 ns slew limit on
# address and mask pins, which no cell meets (the constraints set one instead), and
# every input pin of the LEF gets a gate area, so that antenna repair sees it.
MACRO_VIEWS = $(foreach sram,$(SRAMS),$(MACROS)/$(sram).lef $(MACROS)/$(sram)_TT_1p8V_25C.lib)

$(MACROS)/%.lef: $(KIT)/sky130_sram_macros/lef/%.lef
	mkdir -p $(MACROS)
	sed '/DIRECTION INPUT ;/a\      ANTENNAGATEAREA 0.06 ;' $< > $@

$(MACROS)/%.lib: $(KIT)/sky130_sram_macros/lib/%.lib
	mkdir -p $(MACROS)
	sed '/max_transition *: *0.04 *;/d' $< > $@

# The netlist and constraints go in where the flow's own synthesis would leave them
$(RESULTS)/1_2_yosys.v: $(NETLIST) $(SDC)
	mkdir -p $(RESULTS)
	cp $(NETLIST) $@
	cp $(SDC) $(RESULTS)/1_2_yosys.sdc
	rm -f $(RESULTS)/1_synth.odb $(RESULTS)/1_synth.sdc

# Each stage starts again when its own scripts or settings change
FLOORPLAN_INPUTS = flow/config.mk flow/outline.mk flow/macro_placement.tcl flow/pins.tcl flow/pdn.tcl \
	flow/regions.tcl flow/scan_swap.tcl flow/scan_clocks.tcl
PLACE_INPUTS = flow/scan_stitch.tcl flow/tie_padding.tcl
CTS_INPUTS = flow/clock_tree.tcl flow/post_cts.tcl flow/clock_trim.tcl
ROUTE_INPUTS = flow/global_route.tcl flow/antennas.tcl

$(BUILD)/stamps/floorplan: $(FLOORPLAN_INPUTS)
	rm -f $(RESULTS)/2_1_floorplan.odb
	mkdir -p $(dir $@) && touch $@

$(BUILD)/stamps/place: $(PLACE_INPUTS) $(BUILD)/stamps/floorplan
	rm -f $(RESULTS)/3_1_place_gp_skip_io.odb
	touch $@

$(BUILD)/stamps/cts: $(CTS_INPUTS) $(BUILD)/stamps/place
	rm -f $(RESULTS)/4_1_cts.odb
	touch $@

$(BUILD)/stamps/route: $(ROUTE_INPUTS) $(BUILD)/stamps/cts
	rm -f $(RESULTS)/5_1_grt.odb
	touch $@

# Layout stages
floorplan: $(MACRO_VIEWS) $(RESULTS)/1_2_yosys.v $(BUILD)/stamps/floorplan
	$(FLOW_MAKE) floorplan

place: floorplan $(BUILD)/stamps/place
	$(FLOW_MAKE) place

cts: place $(BUILD)/stamps/cts
	$(FLOW_MAKE) cts

route: cts $(BUILD)/stamps/route
	$(FLOW_MAKE) route

# ECO on the routed database, ahead of fill and the final reports. It times every
# sign-off mode at once on parasitics extracted with sign-off's rules, sizes the
# root of the dsp tree to the modulator's clock, repairs design rules and hold with
# a margin, and routes the changed nets again.
RCX_RULES_DIR = $(PDK_ROOT)/sky130A/libs.tech/openlane
RCX_MAX_RULES = $(RCX_RULES_DIR)/rules.openrcx.sky130A.max.calibre
RCX_MIN_RULES = $(RCX_RULES_DIR)/rules.openrcx.sky130A.min.calibre
FILL_CELLS = sky130_fd_sc_hd__fill_1 sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_4 sky130_fd_sc_hd__fill_8
ECO_HOLD_MARGIN ?= 0.05
ECO_SLEW_MARGIN ?= 10
ECO_CLOCK_TARGET ?= 3.3

eco: route
	$(MAKE) --no-print-directory $(RESULTS)/5_4_eco.odb

$(RESULTS)/5_4_eco.odb: $(RESULTS)/5_3_fillcell.odb flow/eco.tcl flow/clock_trim.tcl $(SDC) $(SRAM_RUNTIME_LIBS)
	$(call eco,$<,$@)
	cp $@ $(RESULTS)/5_route.odb

final: eco
	$(FLOW_MAKE) finish

# Global routing alone, to judge congestion before detailed routing
grt: cts $(BUILD)/stamps/route
	$(FLOW_MAKE) $(RESULTS)/5_1_grt.odb

# Hand-off views: GDS, LEF, Liberty a corner at a time, netlist, SPEF by corner and
# SDC by mode
VIEWS = $(BUILD)/views

# The timing views are written in f48 from constraints without the ports' driving
# cells, which name the slow library and would be counted into every arc of the view.
# Each corner's view is written in a session of its own, since with several corners
# loaded the fast view would take the slow clock-to-output.
views: final
	rm -rf $(VIEWS)
	mkdir -p $(VIEWS)
	$(call view,$(RESULTS)/6_final.odb,)
	$(call view,$(RESULTS)/6_final.odb,f48)
	$(call view,$(RESULTS)/6_final.odb,f44)
	$(call view,$(RESULTS)/6_final.odb,shift)
	cp $(RESULTS)/6_final.odb $(RESULTS)/7_views.odb
	cp $(VIEWS)/asrc_slow.spef $(RESULTS)/7_views.spef
	grep -v set_driving_cell $(VIEWS)/asrc_f48.sdc > $(RESULTS)/7_views.sdc
	$(FLOW_MAKE) do-generate_abstract ABSTRACT_SOURCE=7_views CORNERS=slow
	$(FLOW_MAKE) do-generate_abstract ABSTRACT_SOURCE=7_views CORNERS=typ
	$(FLOW_MAKE) do-generate_abstract ABSTRACT_SOURCE=7_views CORNERS=fast
	$(call gds_pins,$(RESULTS)/6_final.gds,$(VIEWS)/asrc.gds)
	cp $(RESULTS)/asrc.lef $(VIEWS)/asrc.lef
	cp $(RESULTS)/asrc_slow.lib $(RESULTS)/asrc_typ.lib $(RESULTS)/asrc_fast.lib $(VIEWS)/
	cp $(RESULTS)/6_final.v $(VIEWS)/asrc.v

# DEF of a stage (STAGE=3_place by default), for pictures and checks
STAGE ?= 3_place
def: $(RESULTS)/$(STAGE).def

$(RESULTS)/%.def: $(RESULTS)/%.odb
	$(call write_def,$<,$(abspath $@))

picture: runs/layout.png

runs/layout.png: $(RESULTS)/$(STAGE).def flow/picture.tcl
	$(call picture,$<,$@)

# Timing in each functional mode, and the worst paths grouped by unit
timing: $(REPORTS)/timing_f48.txt $(REPORTS)/timing_f44.txt

$(REPORTS)/timing_%.txt: $(RESULTS)/$(STAGE).odb flow/report_timing.tcl $(SRAM_RUNTIME_LIBS)
	$(call report_timing,$<,$*,$@)

triage: timing
	python3 scripts/triage_paths.py $(REPORTS)/timing_f48.txt $(REPORTS)/timing_f44.txt

# Floorplan and scan targets held against the placed design, and seen to fail on
# a floorplan with a quarter-turned macro
check-floorplan: $(RESULTS)/3_place.def $(RESULTS)/2_floorplan.def
	python3 scripts/check_floorplan.py --def $(RESULTS)/3_place.def --floorplan $(RESULTS)/2_floorplan.def

check-floorplan-case:
	mkdir -p $(BUILD)
	! python3 scripts/check_floorplan.py --def tests/cases/quarter_turned_macro.def > $(BUILD)/quarter_turned_macro.txt
	grep "FAIL macro .* quarter turn" $(BUILD)/quarter_turned_macro.txt

clean:
	rm -rf $(BUILD)

# Whole sign-off of the final layout, then the project's own checks: the
# requirement 7 table and the modulator port on sign-off's own parasitics, the
# scan shift through every chain, the requirement 6 mux simulation and the
# four-state reset check
SIGNOFF_OUT = build/signoff/asrc

signoff: views
	signoff run signoff/asrc.toml --out $(SIGNOFF_OUT)
	$(MAKE) --no-print-directory -k -f tools/checks.mk checks CHECK_SPEF=$(SIGNOFF_OUT)/parasitics/ss_100C_1v60.spef
	$(MAKE) --no-print-directory -f tools/mux.mk mux-sim-scan-in-reset mux-sim-review
	$(MAKE) --no-print-directory -f tools/sim.mk xcheck

# Checks of every landing
include tools/ci.mk

ci: ci-all
